// Stand-in link receiver that never delivers a frame.
module jc_link_rx
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic        link_clk_in,
  input  logic        link_frame,
  input  logic [9:0]  link_data,
  input  logic        link_arst_n,

  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        est_clk,
  input  logic        est_rst_n,

  input  link_cfg_t   cfg,
  output link_stat_t  stat,
  output dfr_bus_t    dfr,
  output logic        link_up
);

  logic unused;
  assign unused = ^{link_clk_in, link_frame, link_data, link_arst_n, ctl_clk, ctl_rst_n,
                    est_clk, est_rst_n, cfg};

  assign stat    = '0;
  assign dfr     = '0;
  assign link_up = 1'b0;

endmodule
