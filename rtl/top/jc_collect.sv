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
  // The grant is registered, so no path runs from one group's record valid
  // through the search to another group's ready in one cycle. A stream is
  // granted in the cycle after its valid is seen and is left out of the
  // next search while its record is taken. The search starts one past the
  // last grant, so each waiting stream is served within nine cycles.
  logic [$clog2(GROUPS)-1:0] last;
  logic [$clog2(GROUPS)-1:0] pick;
  logic                      found;
  logic [GROUPS-1:0]         grant;    // one-hot
  logic [$clog2(GROUPS)-1:0] granted;
  logic                      taken;

  always_comb begin
    pick  = last;
    found = 1'b0;
    for (int step = 1; step <= GROUPS; step++) begin
      logic [$clog2(GROUPS)-1:0] candidate;
      candidate = last + ($clog2(GROUPS))'(step);
      if (!found && rec_in_valid[candidate] && !grant[candidate]) begin
        pick  = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      grant   <= '0;
      granted <= '0;
      last    <= '0;
    end else begin
      grant <= '0;
      if (found) begin
        grant[pick] <= 1'b1;
        granted     <= pick;
        last        <= pick;
      end
    end

  assign rec_in_ready = rst_n ? grant : '0;
  assign taken        = |(rec_in_ready & rec_in_valid);

  // RECORD SELECT
  // A case on the grant, because an indexed select of the packed input is
  // built as a shifter across all eight records, at three times the area.
  est_rec_t picked;

  always_comb
    case (granted)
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
      rec_valid <= 1'b0;
      cor_valid <= 1'b0;
    end else begin
      rec_valid <= taken;
      cor_valid <= taken && !picked.flags.no_window;
    end

  always_ff @(posedge clk)
    if (taken) begin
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
