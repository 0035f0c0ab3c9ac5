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
  // The streams are polled in turn, one a cycle, and the grant is
  // registered, so no path runs from one group's record valid to another
  // group's ready in one cycle. A waiting stream is granted within eight
  // cycles, and the pointer has moved on before the next search, so a stream
  // is never granted twice in a row.
  logic [$clog2(GROUPS)-1:0] pointer;
  logic [GROUPS-1:0]         grant;    // one-hot
  logic [$clog2(GROUPS)-1:0] granted;
  logic                      taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pointer <= '0;
      grant   <= '0;
      granted <= '0;
    end else begin
      pointer <= pointer + 1'b1;
      grant   <= '0;
      if (rec_in_valid[pointer]) begin
        grant[pointer] <= 1'b1;
        granted        <= pointer;
      end
    end

  assign rec_in_ready = rst_n ? grant : '0;
  assign taken        = |(rec_in_ready & rec_in_valid);

  // RECORD MERGE
  // A wrapper drives its rec_in from a register that is zero except in the
  // cycle after its record was taken, and only one stream is taken a cycle,
  // so an OR of the eight ports gives the record without a select. Chain
  // bits 4:2 are the group, so they come from the grant.
  logic                      arriving;    // a record was taken in the last cycle
  logic [$clog2(GROUPS)-1:0] source;
  est_rec_t                  merged;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      arriving <= 1'b0;
    else
      arriving <= taken;

  always_ff @(posedge clk)
    if (taken)
      source <= granted;

  always_comb begin
    merged = '0;
    for (int g = 0; g < GROUPS; g++)
      merged = merged | rec_in[g];
    merged.chain[4:2] = source;
  end

  // OUTPUT REGISTERS
  // A record for a chain with no window in the event carries no fresh
  // estimate, so it goes to the streamer and the history but not to the
  // correction transmitter, which keeps repeating the held value.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rec_valid <= 1'b0;
      cor_valid <= 1'b0;
    end else begin
      rec_valid <= arriving;
      cor_valid <= arriving && !merged.flags.no_window;
    end

  always_ff @(posedge clk)
    if (arriving)
      rec <= merged;

  assign cor.chain    = rec.chain;
  assign cor.carrier  = rec.carrier;
  assign cor.held     = rec.flags.held;
  assign cor.event_id = rec.event_id;
  assign cor.gain     = rec.cor_gain;
  assign cor.phase    = rec.cor_phase;
  assign cor.delay    = rec.cor_delay;

endmodule
