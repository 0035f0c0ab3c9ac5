// Two domains joined by the project's FIFO, a bit synchronizer and a held-bus
// handshake, and optionally by a crossing through logic.
module cdc_pair #(
  parameter bit BAD_LOGIC = 0
) (
  input  logic       a_clk, b_clk, a_rst_n, b_rst_n,
  input  logic       wr_en, rd_en, flag, load,
  input  logic [7:0] d,
  output logic [7:0] q,
  output logic [3:0] held_b,
  output logic       full, empty, flag_b, busy, update
);

  logic [7:0] rd_word;

  jc_afifo #(.WIDTH(8), .AW(4)) fifo (
    .wr_clk(a_clk), .wr_rst_n(a_rst_n), .wr_en, .wr_data(d), .wr_full(full), .wr_level(),
    .rd_clk(b_clk), .rd_rst_n(b_rst_n), .rd_en, .rd_data(rd_word), .rd_empty(empty)
  );

  // registered read word, so the check walks back through the RAM read port
  always_ff @(posedge b_clk) q <= rd_word;

  logic flag_a, flag_mix;

  always_ff @(posedge a_clk) flag_a <= flag;

  if (BAD_LOGIC) begin : g_bad
    assign flag_mix = flag_a ^ wr_en;
  end else begin : g_good
    assign flag_mix = flag_a;
  end

  jc_sync_bits #(.WIDTH(1)) sync (.clk(b_clk), .rst_n(b_rst_n), .d(flag_mix), .q(flag_b));

  jc_hs_bus #(.WIDTH(4)) bus (
    .src_clk(a_clk), .src_rst_n(a_rst_n), .src_load(load), .src_data(d[3:0]), .src_busy(busy),
    .dst_clk(b_clk), .dst_rst_n(b_rst_n), .dst_data(held_b), .dst_update(update)
  );

endmodule
