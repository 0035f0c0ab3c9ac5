// Stand-in correction transmitter with both lanes idle and the clock held low.
module jc_cor_tx
  import jc_pkg::*;
  import jc_out_pkg::*;
(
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

  logic unused;
  assign unused = ^{est_clk, est_rst_n, cor, cor_valid, cor_clk, cor_rst_n, cfg};

  assign stat        = '0;
  assign cor_clk_out = 1'b0;
  assign cor_data    = '0;

endmodule
