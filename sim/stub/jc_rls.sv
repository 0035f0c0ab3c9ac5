// Stand-in estimator that takes no job and sends no record.
module jc_rls
  import jc_pkg::*;
  import jc_est_pkg::*;
  import jc_rls_pkg::*;
#(
  parameter int GROUP        = 0,
  parameter bit SHARED_CORE  = 1'b0,
  parameter int PHASE_OFFSET = 0
) (
  input  logic                  est_clk,
  input  logic                  est_rst_n,

  input  est_job_t              job,
  input  logic                  job_valid,
  output logic                  job_ready,
  output logic                  job_done,

  output logic                  rd_en,
  output logic [1:0]            rd_chain,
  output logic [8:0]            rd_ref_addr,
  output logic [8:0]            rd_fb_addr,
  input  logic [47:0]           rd_ref,
  input  logic [47:0]           rd_fb,
  output logic [3:0][7:0]       lag,

  output logic                  cfg_req,
  output logic [4:0]            cfg_chain,
  input  logic                  cfg_ack,
  input  cfg_row_t              cfg_row,

  output est_rec_t              rec,
  output logic                  rec_valid,
  input  logic                  rec_ready,

  output logic                  ext_req_valid,
  output ext_req_t              ext_req,
  output logic [1:0]            ext_req_chain,
  input  logic                  ext_req_ack,
  input  logic                  ext_res_valid,
  input  ext_result_t           ext_res,
  input  logic [1:0]            ext_res_chain,

  input  est_cfg_t              cfg,
  output est_stat_t             stat,

  output logic [2:0]            slot_phase,
  output slot_t                 core_slot,
  output csample_t [2:0]        core_u,
  output csample_t              core_y,
  input  pstate_t               core_tail_p,
  input  taps_t                 core_tail_taps,
  input  spectrum_t             core_tail_spectrum
);

  logic unused;
  assign unused = ^{est_clk, est_rst_n, job, job_valid, rd_ref, rd_fb, cfg_ack, cfg_row,
                    rec_ready, cfg, GROUP[0], SHARED_CORE, PHASE_OFFSET[0], core_tail_p,
                    core_tail_taps, core_tail_spectrum, ext_req_ack, ext_res_valid, ext_res, ext_res_chain};

  assign job_ready   = 1'b0;
  assign job_done    = 1'b0;
  assign rd_en       = 1'b0;
  assign rd_chain    = '0;
  assign rd_ref_addr = '0;
  assign rd_fb_addr  = '0;
  assign lag         = '0;
  assign cfg_req     = 1'b0;
  assign cfg_chain   = '0;
  assign rec         = '0;
  assign rec_valid   = 1'b0;
  assign stat        = '0;
  assign slot_phase  = '0;
  assign core_slot   = '0;
  assign core_u      = '0;
  assign core_y      = '0;
  assign ext_req_valid = 1'b0;
  assign ext_req     = '0;
  assign ext_req_chain = '0;

endmodule
