// One group with a share unit of its own, for the group testbenches.
module jc_group_solo
  import jc_pkg::*;
  import jc_group_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic            est_clk,
  input  logic            est_rst_n,

  input  dfr_bus_t        dfr,

  output est_job_t        job,
  output logic            job_valid,
  input  logic            job_ready,
  input  logic            job_done,

  input  logic            rd_en,
  input  logic [1:0]      rd_chain,
  input  logic [8:0]      rd_ref_addr,
  input  logic [8:0]      rd_fb_addr,
  output logic [47:0]     rd_ref,
  output logic [47:0]     rd_fb,

  input  logic [3:0][7:0] lag,

  input  group_cfg_t      cfg,
  output group_stat_t     stat
);

  // GROUP
  logic         corr_pending, corr_free, corr_take, corr_finish;
  logic [2:0]   corr_index;
  corr_result_t corr_result;
  logic         corr_rd_request, corr_rd_grant;
  logic [1:0]   corr_rd_chain;
  logic [8:0]   corr_rd_ref_addr, corr_rd_fb_addr;

  jc_group #(.GROUP(GROUP)) group (
    .est_clk, .est_rst_n, .dfr,
    .job, .job_valid, .job_ready, .job_done,
    .rd_en, .rd_chain, .rd_ref_addr, .rd_fb_addr, .rd_ref, .rd_fb,
    .corr_pending, .corr_free, .corr_take, .corr_index, .corr_finish, .corr_result,
    .corr_rd_request, .corr_rd_chain, .corr_rd_ref_addr, .corr_rd_fb_addr, .corr_rd_grant,
    .cfg, .stat
  );

  // SHARE UNIT, SIDE 1 IDLE
  logic [1:0] free, finish, rd_request;

  jc_group_share share (
    .clk(est_clk), .rst_n(est_rst_n),
    .cfg({cfg.corr, cfg.corr}), .lag({32'd0, lag}),
    .pending({1'b0, corr_pending}), .free,
    .take({1'b0, corr_take}), .take_index({3'd0, corr_index}),
    .finish, .result(corr_result),
    .rd_request, .rd_chain(corr_rd_chain), .rd_ref_addr(corr_rd_ref_addr), .rd_fb_addr(corr_rd_fb_addr),
    .rd_grant({1'b0, corr_rd_grant}), .rd_ref({48'd0, rd_ref}),
    .rd_fb_signs({4'd0, rd_fb[47], rd_fb[35], rd_fb[23], rd_fb[11]})
  );

  assign corr_free       = free[0];
  assign corr_finish     = finish[0];
  assign corr_rd_request = rd_request[0];

  logic unused_side;
  assign unused_side = ^{free[1], finish[1], rd_request[1]};

endmodule
