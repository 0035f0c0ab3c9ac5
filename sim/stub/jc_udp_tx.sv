// Stand-in UDP streamer with RGMII transmit idle.
module jc_udp_tx
  import jc_pkg::*;
  import jc_out_pkg::*;
(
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

  logic unused;
  assign unused = ^{est_clk, est_rst_n, dfr, rec, rec_valid, eth_clk, eth_clk90, eth_rst_n, cfg};

  assign stat         = '0;
  assign rgmii_txc    = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = '0;

endmodule
