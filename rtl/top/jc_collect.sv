// Round-robin merge of the eight estimate record streams.
module jc_collect
  import jc_pkg::*;
(
  input  logic                     clk,         // est_clk
  input  logic                     rst_n,

  input  est_rec_t    [GROUPS-1:0] rec_in,
  input  logic        [GROUPS-1:0] rec_in_valid,
  output logic        [GROUPS-1:0] rec_in_ready,

  output est_rec_t                 rec,         // to the UDP streamer and the history
  output logic                     rec_valid,
  output correction_t              cor,         // to the correction transmitter
  output logic                     cor_valid
);

  // ARBITER
  // The search starts one past the last grant, so each waiting stream is
  // served within eight cycles.
  logic [$clog2(GROUPS)-1:0] last;
  logic [$clog2(GROUPS)-1:0] pick;
  logic                      found;

  always_comb begin
    pick  = last;
    found = 1'b0;
    for (int step = 1; step <= GROUPS; step++) begin
      logic [$clog2(GROUPS)-1:0] candidate;
      candidate = last + ($clog2(GROUPS))'(step);
      if (!found && rec_in_valid[candidate]) begin
        pick  = candidate;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    rec_in_ready = '0;
    if (rst_n && found) rec_in_ready[pick] = 1'b1;
  end

  // OUTPUT REGISTERS
  // A record for a chain with no window in the event carries no fresh
  // estimate, so it goes to the streamer and the history but not to the
  // correction transmitter, which keeps repeating the held value.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last      <= '0;
      rec_valid <= 1'b0;
      cor_valid <= 1'b0;
    end else begin
      rec_valid <= found;
      cor_valid <= found && !rec_in[pick].flags.no_window;
      if (found) last <= pick;
    end

  always_ff @(posedge clk)
    if (found) begin
      rec           <= rec_in[pick];
      cor.chain     <= rec_in[pick].chain;
      cor.carrier   <= rec_in[pick].carrier;
      cor.held      <= rec_in[pick].flags.held;
      cor.event_id  <= rec_in[pick].event_id;
      cor.gain      <= rec_in[pick].cor_gain;
      cor.phase     <= rec_in[pick].cor_phase;
      cor.delay     <= rec_in[pick].cor_delay;
    end

endmodule
