// UDP streamer of estimates and raw windows, from the estimator clock to RGMII.
module jc_udp_tx
  import jc_pkg::*;
  import jc_out_pkg::*;
#(
  parameter int FLUSH_CYCLES = 9216,   // 100 us of est_clk
  parameter bit FABRIC_DDR   = 1'b0
) (
  input  logic       est_clk,
  input  logic       est_rst_n,
  input  dfr_bus_t   dfr,
  input  est_rec_t   rec,
  input  logic       rec_valid,

  input  logic       eth_clk,
  input  logic       eth_clk90,
  input  logic       eth_rst_n,
  input  udp_cfg_t   cfg,
  output udp_stat_t  stat,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // STREAM SETTINGS INTO EST_CLK
  logic       est_enable;
  logic       raw_enable;
  logic [4:0] raw_chain;

  jc_settings_bus #(.WIDTH(7)) settings (
    .src_clk(eth_clk), .src_rst_n(eth_rst_n),
    .src_data({cfg.est_enable, cfg.raw_enable, cfg.raw_chain}),
    .dst_clk(est_clk), .dst_rst_n(est_rst_n),
    .dst_data({est_enable, raw_enable, raw_chain})
  );

  // ESTIMATE PACKETS
  udp_est_desc_t est_desc_in;
  udp_est_desc_t est_desc_out;
  logic          est_push;
  logic          est_full;
  logic          est_empty;
  logic          est_pop;
  logic          est_write;
  logic [8:0]    est_write_addr;
  logic [63:0]   est_write_data;
  logic [8:0]    est_read_addr;
  logic [63:0]   est_read_data;
  logic          rec_drop;
  logic          est_drop;

  jc_udp_est_pack #(.FLUSH_CYCLES(FLUSH_CYCLES)) est_pack (
    .clk(est_clk), .rst_n(est_rst_n), .enable(est_enable),
    .rec(rec), .rec_valid(rec_valid),
    .desc(est_desc_in), .desc_push(est_push), .desc_full(est_full),
    .ram_write(est_write), .ram_addr(est_write_addr), .ram_data(est_write_data),
    .rec_drop(rec_drop), .packet_drop(est_drop)
  );

  jc_dc_ram #(.WIDTH(64), .AW(9)) est_ram (
    .wr_clk(est_clk), .wr_en(est_write), .wr_addr(est_write_addr), .wr_data(est_write_data),
    .rd_clk(eth_clk), .rd_addr(est_read_addr), .rd_data(est_read_data)
  );

  jc_afifo #(.WIDTH($bits(udp_est_desc_t)), .AW($clog2(UDP_EST_SLOTS))) est_queue (
    .wr_clk(est_clk), .wr_rst_n(est_rst_n), .wr_en(est_push), .wr_data(est_desc_in),
    .wr_full(est_full), .wr_level(),
    .rd_clk(eth_clk), .rd_rst_n(eth_rst_n), .rd_en(est_pop),
    .rd_data(est_desc_out), .rd_empty(est_empty)
  );

  // RAW WINDOW PACKETS
  udp_raw_desc_t raw_desc_in;
  udp_raw_desc_t raw_desc_out;
  logic          raw_push;
  logic          raw_full;
  logic          raw_empty;
  logic          raw_pop;
  logic          raw_write;
  logic [8:0]    raw_write_addr;
  logic [95:0]   raw_write_data;
  logic [8:0]    raw_read_addr;
  logic [95:0]   raw_read_data;
  logic          raw_drop;

  jc_udp_raw_copy raw_copy (
    .clk(est_clk), .rst_n(est_rst_n), .enable(raw_enable), .chain(raw_chain),
    .dfr(dfr),
    .desc(raw_desc_in), .desc_push(raw_push), .desc_full(raw_full),
    .ram_write(raw_write), .ram_addr(raw_write_addr), .ram_data(raw_write_data),
    .window_drop(raw_drop)
  );

  jc_dc_ram #(.WIDTH(96), .AW(9)) raw_ram (
    .wr_clk(est_clk), .wr_en(raw_write), .wr_addr(raw_write_addr), .wr_data(raw_write_data),
    .rd_clk(eth_clk), .rd_addr(raw_read_addr), .rd_data(raw_read_data)
  );

  jc_afifo #(.WIDTH($bits(udp_raw_desc_t)), .AW($clog2(UDP_RAW_SLOTS))) raw_queue (
    .wr_clk(est_clk), .wr_rst_n(est_rst_n), .wr_en(raw_push), .wr_data(raw_desc_in),
    .wr_full(raw_full), .wr_level(),
    .rd_clk(eth_clk), .rd_rst_n(eth_rst_n), .rd_en(raw_pop),
    .rd_data(raw_desc_out), .rd_empty(raw_empty)
  );

  // BUFFER FLUSH
  // A reset of est_clk alone frees every slot, so the frame on the wire is
  // cut rather than sent from a slot that is being refilled. The est reset
  // reaches only the first stage, so the framing stops at an eth_clk edge two
  // or three edges after it. The est side refills a slot only from a record
  // or window that arrives after its reset, which takes microseconds.
  logic flush_n;

  jc_reset_cross flush_sync (.clk(eth_clk), .arst_n(eth_rst_n), .far_arst_n(est_rst_n), .rst_n(flush_n));

  // FRAMING
  logic [7:0] tx_byte;
  logic       tx_en;

  jc_udp_sender sender (
    .clk(eth_clk), .rst_n(eth_rst_n), .flush_n(flush_n),
    .addresses({cfg.src_mac, cfg.dst_mac, cfg.src_ip, cfg.dst_ip,
                cfg.src_port, cfg.est_port, cfg.raw_port}),
    .est_desc(est_desc_out), .est_empty(est_empty), .est_pop(est_pop),
    .raw_desc(raw_desc_out), .raw_empty(raw_empty), .raw_pop(raw_pop),
    .est_addr(est_read_addr), .est_q(est_read_data),
    .raw_addr(raw_read_addr), .raw_q(raw_read_data),
    .tx_byte(tx_byte), .tx_en(tx_en),
    .active(stat.active), .est_sent(stat.est_sent), .raw_sent(stat.raw_sent)
  );

  // DROP COUNTS
  jc_count_sync #(.WIDTH(16)) rec_drops (
    .src_clk(est_clk), .src_rst_n(est_rst_n), .src_event(rec_drop),
    .dst_clk(eth_clk), .dst_rst_n(eth_rst_n), .dst_count(stat.rec_dropped)
  );

  jc_count_sync #(.WIDTH(16)) est_drops (
    .src_clk(est_clk), .src_rst_n(est_rst_n), .src_event(est_drop),
    .dst_clk(eth_clk), .dst_rst_n(eth_rst_n), .dst_count(stat.est_dropped)
  );

  jc_count_sync #(.WIDTH(16)) raw_drops (
    .src_clk(est_clk), .src_rst_n(est_rst_n), .src_event(raw_drop),
    .dst_clk(eth_clk), .dst_rst_n(eth_rst_n), .dst_count(stat.raw_dropped)
  );

  // RGMII CELLS
  // TXC comes from the 90 degree clock, so it rises 2 ns into each data half.
  jc_out_ddr #(.FABRIC(FABRIC_DDR)) txc_ddr (
    .clk(eth_clk90), .rst(1'b0), .d0(1'b1), .d1(1'b0), .q(rgmii_txc)
  );

  jc_out_ddr #(.FABRIC(FABRIC_DDR)) ctl_ddr (
    .clk(eth_clk), .rst(1'b0), .d0(tx_en), .d1(tx_en), .q(rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : g_txd
    jc_out_ddr #(.FABRIC(FABRIC_DDR)) txd_ddr (
      .clk(eth_clk), .rst(1'b0), .d0(tx_byte[i]), .d1(tx_byte[i+4]), .q(rgmii_txd[i])
    );
  end

endmodule
