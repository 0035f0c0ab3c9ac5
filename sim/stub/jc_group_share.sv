// Stand-in correlator share unit that grants nothing and never reads.
module jc_group_share
  import jc_group_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  corr_cfg_t  [1:0]       cfg,
  input  logic       [1:0][3:0][7:0] lag,
  input  logic       [1:0]       pending,
  output logic       [1:0]       free,
  input  logic       [1:0]       take,
  input  logic       [1:0][2:0]  take_index,
  output logic       [1:0]       finish,
  output corr_result_t           result,
  output logic       [1:0]       rd_request,
  output logic       [1:0]       rd_chain,
  output logic       [8:0]       rd_ref_addr,
  output logic       [8:0]       rd_fb_addr,
  input  logic       [1:0]       rd_grant,
  input  logic       [1:0][47:0] rd_ref,
  input  logic       [1:0][3:0]  rd_fb_signs
);

  logic unused;
  assign unused = ^{clk, rst_n, cfg, lag, pending, take, take_index, rd_grant, rd_ref, rd_fb_signs};

  assign free        = '0;
  assign finish      = '0;
  assign result      = '0;
  assign rd_request  = '0;
  assign rd_chain    = '0;
  assign rd_ref_addr = '0;
  assign rd_fb_addr  = '0;

endmodule
