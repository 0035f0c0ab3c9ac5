// Correction transmitter, from the estimator clock to the LVDS correction pairs.
module jc_cor_tx
  import jc_pkg::*;
  import jc_out_pkg::*;
#(
  parameter bit FABRIC_DDR = 1'b0
) (
  input  logic        est_clk,
  input  logic        est_rst_n,
  input  correction_t cor,
  input  logic        cor_valid,

  input  logic        cor_clk,
  input  logic        cor_rst_n,
  input  cor_cfg_t    cfg,
  output cor_stat_t   stat,

  output logic        cor_clk_out,
  output logic [1:0]  cor_data
);

  // CORRECTION QUEUE
  logic        queue_full;
  logic        queue_empty;
  logic        queue_pop;
  correction_t queue_data;

  jc_afifo #(.WIDTH($bits(correction_t)), .AW(COR_FIFO_AW)) queue (
    .wr_clk(est_clk), .wr_rst_n(est_rst_n), .wr_en(cor_valid), .wr_data(cor),
    .wr_full(queue_full), .wr_level(),
    .rd_clk(cor_clk), .rd_rst_n(cor_rst_n), .rd_en(queue_pop),
    .rd_data(queue_data), .rd_empty(queue_empty)
  );

  // DROPS
  jc_count_sync #(.WIDTH(16)) drops (
    .src_clk(est_clk), .src_rst_n(est_rst_n), .src_event(cor_valid && queue_full),
    .dst_clk(cor_clk), .dst_rst_n(cor_rst_n), .dst_count(stat.drop_count)
  );

  // FRAMER
  logic [1:0] lane;

  jc_cor_framer framer (
    .clk(cor_clk), .rst_n(cor_rst_n), .cfg(cfg),
    .queue_data(queue_data), .queue_empty(queue_empty), .queue_pop(queue_pop),
    .lane(lane),
    .sent(stat.sent), .sent_chain(stat.sent_chain), .sent_event(stat.sent_event),
    .known(stat.known), .fresh_count(stat.fresh_count), .repeat_count(stat.repeat_count)
  );

  // OUTPUT CELLS
  // The clock output is low in the first half of cor_clk and high in the
  // second, so it rises in the middle of each bit and falls as data changes.
  jc_out_ddr #(.FABRIC(FABRIC_DDR)) clock_ddr (
    .clk(cor_clk), .rst(1'b0), .d0(1'b0), .d1(1'b1), .q(cor_clk_out)
  );

  for (genvar i = 0; i < 2; i++) begin : g_lane
    jc_out_ddr #(.FABRIC(FABRIC_DDR)) lane_ddr (
      .clk(cor_clk), .rst(1'b0), .d0(lane[i]), .d1(lane[i]), .q(cor_data[i])
    );
  end

endmodule
