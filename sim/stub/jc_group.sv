// Stand-in chain group that offers no job and reads as zero.
module jc_group
  import jc_pkg::*;
  import jc_group_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                  est_clk,
  input  logic                  est_rst_n,
  input  dfr_bus_t              dfr,

  output est_job_t              job,
  output logic                  job_valid,
  input  logic                  job_ready,
  input  logic                  job_done,

  input  logic                  rd_en,
  input  logic [1:0]            rd_chain,
  input  logic [8:0]            rd_ref_addr,
  input  logic [8:0]            rd_fb_addr,
  output logic [47:0]           rd_ref,
  output logic [47:0]           rd_fb,

  output logic                  corr_pending,
  input  logic                  corr_free,
  output logic                  corr_take,
  output logic [2:0]            corr_index,
  input  logic                  corr_finish,
  input  corr_result_t          corr_result,
  input  logic                  corr_rd_request,
  input  logic [1:0]            corr_rd_chain,
  input  logic [8:0]            corr_rd_ref_addr,
  input  logic [8:0]            corr_rd_fb_addr,
  output logic                  corr_rd_grant,

  input  group_cfg_t            cfg,
  output group_stat_t           stat
);

  logic unused;
  assign unused = ^{est_clk, est_rst_n, dfr, job_ready, job_done, rd_en, rd_chain,
                    rd_ref_addr, rd_fb_addr, corr_free, corr_finish, corr_result, corr_rd_request,
                    corr_rd_chain, corr_rd_ref_addr, corr_rd_fb_addr, cfg, GROUP[0]};

  assign job       = '0;
  assign job_valid = 1'b0;
  assign corr_pending  = 1'b0;
  assign corr_take     = 1'b0;
  assign corr_index    = '0;
  assign corr_rd_grant = 1'b0;
  assign rd_ref    = '0;
  assign rd_fb     = '0;
  assign stat      = '0;

endmodule
