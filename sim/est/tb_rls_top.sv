// Group estimator with an extraction unit of its own, for the smoke test.
module tb_rls_top
  import jc_pkg::*;
  import jc_est_pkg::*;
  import jc_rls_pkg::*;
#(
  parameter SEED_FILE = "rtl/est/jc_rls_seed.hex",
  parameter ROM_FILE  = "rtl/est/jc_extract_rom.hex",
  parameter bit SHARED_CORE = 1'b0    // the core outside the group, on its core ports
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

  input  est_cfg_t              cfg,
  output est_stat_t             stat
);

  logic        ext_req_valid, ext_req_ack, ext_res_valid;
  logic [1:0]  ext_req_chain, ext_res_chain;
  ext_req_t    ext_req;
  ext_result_t ext_res;
  logic        unit_valid, unit_ack, unit_res_valid;
  ext_req_t    unit_req;
  logic [2:0]     core_phase;
  slot_t          core_slot;
  csample_t [2:0] core_u;
  csample_t       core_y;
  pstate_t        tail_p;
  taps_t          tail_taps;
  spectrum_t      tail_spectrum;

  jc_rls #(.GROUP(0), .SEED_FILE(SEED_FILE), .SHARED_CORE(SHARED_CORE)) group (
    .est_clk, .est_rst_n, .job, .job_valid, .job_ready, .job_done,
    .rd_en, .rd_chain, .rd_ref_addr, .rd_fb_addr, .rd_ref, .rd_fb, .lag,
    .cfg_req, .cfg_chain, .cfg_ack, .cfg_row,
    .rec, .rec_valid, .rec_ready,
    .ext_req_valid, .ext_req, .ext_req_chain, .ext_req_ack, .ext_res_valid, .ext_res, .ext_res_chain,
    .cfg, .stat,
    .slot_phase         (core_phase),
    .core_slot,
    .core_u,
    .core_y,
    .core_tail_p        (tail_p),
    .core_tail_taps     (tail_taps),
    .core_tail_spectrum (tail_spectrum)
  );

  if (SHARED_CORE) begin : g_core
    jc_rls_core #(.SEED_FILE(SEED_FILE)) core (
      .clk           (est_clk),
      .phase         (core_phase),
      .slot          (core_slot),
      .u             (core_u),
      .y             (core_y),
      .lambda_shift  (cfg.lambda_shift),
      .p_bound_log2  (cfg.p_bound_log2),
      .tail_p,
      .tail_taps,
      .tail_spectrum
    );
  end else begin : g_no_core
    assign tail_p        = '0;
    assign tail_taps     = '0;
    assign tail_spectrum = '0;
  end

  jc_extract_queue #(.REQUESTERS(1)) extract_queue (
    .clk            (est_clk),
    .rst_n          (est_rst_n),
    .req_valid      (ext_req_valid),
    .req            (ext_req),
    .req_chain      (ext_req_chain),
    .req_ack        (ext_req_ack),
    .unit_valid,
    .unit_req,
    .unit_ack,
    .unit_res_valid,
    .res_valid      (ext_res_valid),
    .res_chain      (ext_res_chain)
  );

  jc_extract #(.REQUESTERS(1), .ROM_FILE(ROM_FILE)) extraction (
    .clk       (est_clk),
    .rst_n     (est_rst_n),
    .req_valid (unit_valid),
    .req       (unit_req),
    .req_ack   (unit_ack),
    .res_valid (unit_res_valid),
    .res       (ext_res)
  );

endmodule
