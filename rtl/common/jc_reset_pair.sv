// Resets of the two ends of a crossing, each acting at its own clock edges.
module jc_reset_pair (
  input  logic a_clk,
  input  logic a_arst_n,     // side a's own reset, from a_clk flops or a pin
  output logic a_rst_n,
  input  logic b_clk,
  input  logic b_arst_n,
  output logic b_rst_n
);

  // Each side takes its own reset at once and the other side's only into the
  // first stage of its chain. A side that was reset is released only after
  // it has seen the other side in reset, and holds the other side's first
  // stage clear until then, so both ends have been flushed before either
  // runs again.
  logic a_clear_n, b_clear_n;
  logic a_peer_run, b_peer_run;   // other side out of reset, synchronized

  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic a_first  = 1'b0;
  (* async_reg = "true" *) logic a_second = 1'b0;
  (* async_reg = "true" *) logic b_first  = 1'b0;
  (* async_reg = "true" *) logic b_second = 1'b0;
  logic a_run     = 1'b0;
  logic b_run     = 1'b0;
  logic a_live    = 1'b0;         // copy of the run level for the other side
  logic b_live    = 1'b0;
  logic a_release = 1'b0;         // own reset answered by a reset of side b
  logic b_release = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The live copies carry the run levels as data, so no net is both a reset
  // and a data input.

  // SIDE A
  assign a_clear_n = a_arst_n & b_arst_n & b_release;

  always_ff @(posedge a_clk or negedge a_clear_n)
    if (!a_clear_n) a_first <= 1'b0;
    else            a_first <= a_release;

  always_ff @(posedge a_clk or negedge a_arst_n)
    if (!a_arst_n) {a_run, a_live, a_second} <= '0;
    else           {a_run, a_live, a_second} <= {a_second, a_second, a_first};

  jc_sync_bits #(.WIDTH(1), .INIT(1'b1)) sync_b_live (
    .clk(a_clk), .rst_n(a_arst_n), .d(b_live), .q(a_peer_run)
  );

  always_ff @(posedge a_clk or negedge a_arst_n)
    if (!a_arst_n)                     a_release <= 1'b0;
    else if (!a_peer_run && !a_live)  a_release <= 1'b1;

  assign a_rst_n = a_run;

  // SIDE B
  assign b_clear_n = b_arst_n & a_arst_n & a_release;

  always_ff @(posedge b_clk or negedge b_clear_n)
    if (!b_clear_n) b_first <= 1'b0;
    else            b_first <= b_release;

  always_ff @(posedge b_clk or negedge b_arst_n)
    if (!b_arst_n) {b_run, b_live, b_second} <= '0;
    else           {b_run, b_live, b_second} <= {b_second, b_second, b_first};

  jc_sync_bits #(.WIDTH(1), .INIT(1'b1)) sync_a_live (
    .clk(b_clk), .rst_n(b_arst_n), .d(a_live), .q(b_peer_run)
  );

  always_ff @(posedge b_clk or negedge b_arst_n)
    if (!b_arst_n)                     b_release <= 1'b0;
    else if (!b_peer_run && !b_live)  b_release <= 1'b1;

  assign b_rst_n = b_run;

endmodule
