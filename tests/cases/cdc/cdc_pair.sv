// Two domains joined by the project's FIFO, a bit synchronizer and a held-bus
// handshake, and optionally by a crossing through logic or a reset of one
// domain into the other's running logic.
module cdc_pair #(
  parameter bit BAD_LOGIC = 0,
  parameter bit BAD_RESET = 0
) (
  input  logic       a_clk, b_clk, a_arst_n, b_arst_n,
  input  logic       wr_en, rd_en, flag, load,
  input  logic [7:0] d,
  output logic [7:0] q,
  output logic [3:0] held_b,
  output logic [3:0] count_b,
  output logic       full, empty, flag_b, busy, update
);

  // DOMAIN RESETS
  logic a_rst_n, b_rst_n;

  jc_reset_sync a_rs (.clk(a_clk), .arst_n(a_arst_n), .rst_n(a_rst_n));
  jc_reset_sync b_rs (.clk(b_clk), .arst_n(b_arst_n), .rst_n(b_rst_n));

  // FIFO
  logic [7:0] rd_word;

  jc_afifo #(.WIDTH(8), .AW(4)) fifo (
    .wr_clk(a_clk), .wr_rst_n(a_rst_n), .wr_en, .wr_data(d), .wr_full(full), .wr_level(),
    .rd_clk(b_clk), .rd_rst_n(b_rst_n), .rd_en, .rd_data(rd_word), .rd_empty(empty)
  );

  // registered read word, so the check walks back through the RAM read port
  always_ff @(posedge b_clk) q <= rd_word;

  // FLAG
  logic flag_a, flag_mix;

  always_ff @(posedge a_clk) flag_a <= flag;

  if (BAD_LOGIC) begin : g_bad
    assign flag_mix = flag_a ^ wr_en;
  end else begin : g_good
    assign flag_mix = flag_a;
  end

  jc_sync_bits #(.WIDTH(1)) sync (.clk(b_clk), .rst_n(b_rst_n), .d(flag_mix), .q(flag_b));

  // HELD BUS
  jc_hs_bus #(.WIDTH(4)) bus (
    .src_clk(a_clk), .src_rst_n(a_rst_n), .src_load(load), .src_data(d[3:0]), .src_busy(busy),
    .dst_clk(b_clk), .dst_rst_n(b_rst_n), .dst_data(held_b), .dst_update(update)
  );

  // B COUNTER
  // The bad copy clears the counter through a synchronizer that either
  // domain's reset asserts at once, as the FIFO's read side once did, while
  // count_b stays out of that reset.
  logic [3:0] count;
  logic       count_rst_n;

  if (BAD_RESET) begin : g_bad_reset
    jc_reset_sync count_rs (.clk(b_clk), .arst_n(a_rst_n & b_rst_n), .rst_n(count_rst_n));
  end else begin : g_good_reset
    assign count_rst_n = b_rst_n;
  end

  always_ff @(posedge b_clk or negedge count_rst_n)
    if (!count_rst_n) count <= '0;
    else if (rd_en)   count <= count + 4'd1;

  always_ff @(posedge b_clk) count_b <= count;

endmodule
