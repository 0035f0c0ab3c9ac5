// Stand-in control unit: SPI silent, PHY held in reset, units at their defaults, interrupt on a clock fault.
module jc_ctl
  import jc_pkg::*;
  import jc_clocks_pkg::*;
  import jc_link_pkg::*;
  import jc_group_pkg::*;
  import jc_est_pkg::*;
  import jc_out_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          ctl_clk,
  input  logic                          ctl_rst_n,
  input  logic                          est_clk,
  input  logic                          est_rst_n,
  input  logic                          cor_clk,
  input  logic                          cor_rst_n,
  input  logic                          eth_clk,
  input  logic                          eth_rst_n,
  input  logic                          link_rst_n,      // asynchronous level
  output logic                          est_soft_reset,  // ctl_clk, held by register
  output logic                          cor_soft_reset,
  output logic                          eth_soft_reset,

  // SPI AND INTERRUPT
  input  logic                          spi_sck,
  input  logic                          spi_cs_n,
  input  logic                          spi_mosi,
  output logic                          spi_miso,
  output logic                          spi_miso_oe,
  output logic                          irq_drive,

  // MDIO AND PHY
  output logic                          mdc,
  output logic                          mdio_out,
  output logic                          mdio_oe,
  input  logic                          mdio_in,
  output logic                          phy_reset_n,
  input  logic                          phy_int_n,

  // CLOCK HEALTH
  input  logic                          ref_pll_locked,  // asynchronous level
  input  logic                          eth_pll_locked,  // asynchronous level
  input  clocks_stat_t                  clocks_stat,     // ctl_clk

  // LINK, ctl_clk
  output link_cfg_t                     link_cfg,
  input  link_stat_t                    link_stat,
  input  dfr_bus_t                      dfr,

  // GROUPS AND ESTIMATORS, est_clk
  output group_cfg_t                    group_cfg,
  input  group_stat_t [GROUPS-1:0]      group_stat,
  output est_cfg_t                      est_cfg,
  input  est_stat_t   [GROUPS-1:0]      est_stat,
  input  logic        [GROUPS-1:0]      job_start,
  input  logic        [GROUPS-1:0]      job_done,
  input  logic        [GROUPS-1:0]      cfg_req,
  input  logic        [GROUPS-1:0][4:0] cfg_chain,
  output logic        [GROUPS-1:0]      cfg_ack,
  output cfg_row_t                      cfg_row,

  // ESTIMATE RECORDS, est_clk
  input  est_rec_t                      rec,
  input  logic                          rec_valid,

  // UDP STREAMER, eth_clk
  output udp_cfg_t                      udp_cfg,
  input  udp_stat_t                     udp_stat,

  // CORRECTION TRANSMITTER AND TDD, cor_clk
  input  logic                          radio_frame,
  output logic [30:0]                   tdd,
  output cor_cfg_t                      cor_cfg,
  input  cor_stat_t                     cor_stat,
  output logic                          cor_late
);

  // INTERRUPT
  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) irq_drive <= 1'b0;
    else            irq_drive <= clocks_stat.ref_lost || !clocks_stat.eth_locked;

  logic unused;
  assign unused = ^{est_clk, est_rst_n, cor_clk, cor_rst_n, eth_clk, eth_rst_n, link_rst_n,
                    ref_pll_locked, eth_pll_locked, clocks_stat.ref_locked, clocks_stat.est_reset,
                    clocks_stat.cor_reset, clocks_stat.eth_reset, spi_sck, spi_cs_n, spi_mosi, mdio_in, phy_int_n, link_stat, dfr,
                    group_stat, est_stat, job_start, job_done, cfg_req, cfg_chain, rec, rec_valid,
                    udp_stat, radio_frame, cor_stat};

  assign est_soft_reset = 1'b0;
  assign cor_soft_reset = 1'b0;
  assign eth_soft_reset = 1'b0;
  assign tdd            = '0;
  assign cor_late       = 1'b0;
  assign spi_miso    = 1'b0;
  assign spi_miso_oe = 1'b0;
  assign mdc         = 1'b0;
  assign mdio_out    = 1'b0;
  assign mdio_oe     = 1'b0;
  assign phy_reset_n = 1'b0;
  assign link_cfg    = LINK_CFG_DEFAULT;
  assign group_cfg   = GROUP_CFG_DEFAULT;
  assign est_cfg     = EST_CFG_DEFAULT;
  assign cfg_ack     = '0;
  assign cfg_row     = '0;
  assign udp_cfg     = UDP_CFG_DEFAULT;
  assign cor_cfg     = COR_CFG_DEFAULT;

endmodule
