// Groups LOW and LOW + 4 on one shared correlator, connected as in jc_top.
module jc_group_pair
  import jc_pkg::*;
  import jc_group_pkg::*;
#(
  parameter int LOW = 0
) (
  input  logic                  est_clk,
  input  logic                  est_rst_n,

  input  dfr_bus_t              dfr,

  output est_job_t    [1:0]     job,
  output logic        [1:0]     job_valid,
  input  logic        [1:0]     job_ready,
  input  logic        [1:0]     job_done,

  input  logic        [1:0]       rd_en,
  input  logic        [1:0][1:0]  rd_chain,
  input  logic        [1:0][8:0]  rd_ref_addr,
  input  logic        [1:0][8:0]  rd_fb_addr,
  output logic        [1:0][47:0] rd_ref,
  output logic        [1:0][47:0] rd_fb,

  input  logic        [1:0][3:0][7:0] lag,

  input  group_cfg_t  [1:0]     cfg,
  output group_stat_t [1:0]     stat
);

  logic         [1:0]      corr_pending, corr_free, corr_take, corr_finish;
  logic         [1:0][2:0] corr_index;
  corr_result_t            corr_result;
  logic         [1:0]      corr_rd_request, corr_rd_grant;
  logic         [1:0]      corr_rd_chain;
  logic         [8:0]      corr_rd_ref_addr, corr_rd_fb_addr;

  // GROUPS
  for (genvar s = 0; s < 2; s++) begin : g_side
    jc_group #(.GROUP(LOW + 4 * s)) group (
      .est_clk, .est_rst_n, .dfr,
      .job(job[s]), .job_valid(job_valid[s]), .job_ready(job_ready[s]), .job_done(job_done[s]),
      .rd_en(rd_en[s]), .rd_chain(rd_chain[s]), .rd_ref_addr(rd_ref_addr[s]), .rd_fb_addr(rd_fb_addr[s]),
      .rd_ref(rd_ref[s]), .rd_fb(rd_fb[s]),
      .corr_pending(corr_pending[s]), .corr_free(corr_free[s]),
      .corr_take(corr_take[s]), .corr_index(corr_index[s]),
      .corr_finish(corr_finish[s]), .corr_result,
      .corr_rd_request(corr_rd_request[s]), .corr_rd_chain, .corr_rd_ref_addr, .corr_rd_fb_addr,
      .corr_rd_grant(corr_rd_grant[s]),
      .cfg(cfg[s]), .stat(stat[s])
    );
  end

  // SHARED CORRELATOR
  jc_group_share share (
    .clk(est_clk), .rst_n(est_rst_n),
    .cfg({cfg[1].corr, cfg[0].corr}), .lag,
    .pending(corr_pending), .free(corr_free),
    .take(corr_take), .take_index(corr_index),
    .finish(corr_finish), .result(corr_result),
    .rd_request(corr_rd_request), .rd_chain(corr_rd_chain),
    .rd_ref_addr(corr_rd_ref_addr), .rd_fb_addr(corr_rd_fb_addr),
    .rd_grant(corr_rd_grant), .rd_ref,
    .rd_fb_signs({rd_fb[1][47], rd_fb[1][35], rd_fb[1][23], rd_fb[1][11],
                  rd_fb[0][47], rd_fb[0][35], rd_fb[0][23], rd_fb[0][11]})
  );

endmodule
