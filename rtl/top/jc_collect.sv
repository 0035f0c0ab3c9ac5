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

  // RECORD SELECT
  // A case on the pick, because an indexed select of the packed input is
  // built as a shifter across all eight records, at three times the area.
  est_rec_t picked;

  always_comb
    case (pick)
      3'd0:    picked = rec_in[0];
      3'd1:    picked = rec_in[1];
      3'd2:    picked = rec_in[2];
      3'd3:    picked = rec_in[3];
      3'd4:    picked = rec_in[4];
      3'd5:    picked = rec_in[5];
      3'd6:    picked = rec_in[6];
      default: picked = rec_in[7];
    endcase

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
      cor_valid <= found && !picked.flags.no_window;
      if (found) last <= pick;
    end

  always_ff @(posedge clk)
    if (found) begin
      rec           <= picked;
      cor.chain     <= picked.chain;
      cor.carrier   <= picked.carrier;
      cor.held      <= picked.flags.held;
      cor.event_id  <= picked.event_id;
      cor.gain      <= picked.cor_gain;
      cor.phase     <= picked.cor_phase;
      cor.delay     <= picked.cor_delay;
    end

endmodule
