// Reference copy of the group estimator run beside the bound instance, every output compared.
module jc_rls_lockstep
  import jc_pkg::*;
  import jc_est_pkg::*;
  import jc_rls_pkg::*;
#(
  parameter int GROUP        = 0,
  parameter     SEED_FILE    = "rtl/est/jc_rls_seed.hex",
  parameter bit SHARED_CORE  = 1'b0,
  parameter int PHASE_OFFSET = 0
) (
  input logic               est_clk,
  input logic               est_rst_n,

  input est_job_t           job,
  input logic               job_valid,
  input logic               job_ready,
  input logic               job_done,

  input logic               rd_en,
  input logic [1:0]         rd_chain,
  input logic [8:0]         rd_ref_addr,
  input logic [8:0]         rd_fb_addr,
  input logic [47:0]        rd_ref,
  input logic [47:0]        rd_fb,
  input logic [3:0][7:0]    lag,

  input logic               cfg_req,
  input logic [4:0]         cfg_chain,
  input logic               cfg_ack,
  input cfg_row_t           cfg_row,

  input est_rec_t           rec,
  input logic               rec_valid,
  input logic               rec_ready,

  input logic               ext_req_valid,
  input ext_req_t           ext_req,
  input logic [1:0]         ext_req_chain,
  input logic               ext_req_ack,
  input logic               ext_res_valid,
  input ext_result_t        ext_res,
  input logic [1:0]         ext_res_chain,

  input est_cfg_t           cfg,
  input est_stat_t          stat,

  input logic [2:0]         slot_phase,
  input slot_t              core_slot,
  input csample_t [2:0]     core_u,
  input csample_t           core_y,
  input pstate_t            core_tail_p,
  input taps_t              core_tail_taps,
  input spectrum_t          core_tail_spectrum
);

  // REFERENCE OUTPUTS
  logic            job_ready_ref, job_done_ref;
  logic            rd_en_ref;
  logic [1:0]      rd_chain_ref;
  logic [8:0]      rd_ref_addr_ref, rd_fb_addr_ref;
  logic [3:0][7:0] lag_ref;
  logic            cfg_req_ref;
  logic [4:0]      cfg_chain_ref;
  est_rec_t        rec_ref;
  logic            rec_valid_ref;
  logic            ext_req_valid_ref;
  ext_req_t        ext_req_ref;
  logic [1:0]      ext_req_chain_ref;
  est_stat_t       stat_ref;
  logic [2:0]      slot_phase_ref;
  slot_t           core_slot_ref;
  csample_t [2:0]  core_u_ref;
  csample_t        core_y_ref;

  jc_rls_ref #(.GROUP(GROUP), .SEED_FILE(SEED_FILE), .SHARED_CORE(SHARED_CORE), .PHASE_OFFSET(PHASE_OFFSET)) reference (
    .est_clk, .est_rst_n, .job, .job_valid, .rd_ref, .rd_fb, .cfg_ack, .cfg_row, .rec_ready,
    .ext_req_ack, .ext_res_valid, .ext_res, .ext_res_chain, .cfg,
    .core_tail_p, .core_tail_taps, .core_tail_spectrum,
    .job_ready          (job_ready_ref),
    .job_done           (job_done_ref),
    .rd_en              (rd_en_ref),
    .rd_chain           (rd_chain_ref),
    .rd_ref_addr        (rd_ref_addr_ref),
    .rd_fb_addr         (rd_fb_addr_ref),
    .lag                (lag_ref),
    .cfg_req            (cfg_req_ref),
    .cfg_chain          (cfg_chain_ref),
    .rec                (rec_ref),
    .rec_valid          (rec_valid_ref),
    .ext_req_valid      (ext_req_valid_ref),
    .ext_req            (ext_req_ref),
    .ext_req_chain      (ext_req_chain_ref),
    .stat               (stat_ref),
    .slot_phase         (slot_phase_ref),
    .core_slot          (core_slot_ref),
    .core_u             (core_u_ref),
    .core_y             (core_y_ref)
  );

  // COMPARISON
  // Both copies start from the same power-up values (+verilator+rand+reset+0),
  // so every output must agree from the first edge on, in reset too.
  longint unsigned cycle = 0;

  task automatic differ(input string name, input logic [511:0] got, input logic [511:0] want);
    $error("lockstep: %s differs in cycle %0d: %0h, reference %0h", name, cycle, got, want);
  endtask

  always_ff @(posedge est_clk) begin
    cycle <= cycle + 1;
    if (job_ready != job_ready_ref)         differ("job_ready", 512'(job_ready), 512'(job_ready_ref));
    if (job_done != job_done_ref)           differ("job_done", 512'(job_done), 512'(job_done_ref));
    if (rd_en != rd_en_ref)                 differ("rd_en", 512'(rd_en), 512'(rd_en_ref));
    if (rd_chain != rd_chain_ref)           differ("rd_chain", 512'(rd_chain), 512'(rd_chain_ref));
    if (rd_ref_addr != rd_ref_addr_ref)     differ("rd_ref_addr", 512'(rd_ref_addr), 512'(rd_ref_addr_ref));
    if (rd_fb_addr != rd_fb_addr_ref)       differ("rd_fb_addr", 512'(rd_fb_addr), 512'(rd_fb_addr_ref));
    if (lag != lag_ref)                     differ("lag", 512'(lag), 512'(lag_ref));
    if (cfg_req != cfg_req_ref)             differ("cfg_req", 512'(cfg_req), 512'(cfg_req_ref));
    if (cfg_chain != cfg_chain_ref)         differ("cfg_chain", 512'(cfg_chain), 512'(cfg_chain_ref));
    if (rec != rec_ref)                     differ("rec", 512'(rec), 512'(rec_ref));
    if (rec_valid != rec_valid_ref)         differ("rec_valid", 512'(rec_valid), 512'(rec_valid_ref));
    if (ext_req_valid != ext_req_valid_ref) differ("ext_req_valid", 512'(ext_req_valid), 512'(ext_req_valid_ref));
    if (ext_req != ext_req_ref)             differ("ext_req", 512'(ext_req), 512'(ext_req_ref));
    if (ext_req_chain != ext_req_chain_ref) differ("ext_req_chain", 512'(ext_req_chain), 512'(ext_req_chain_ref));
    if (stat != stat_ref)                   differ("stat", 512'(stat), 512'(stat_ref));
    if (slot_phase != slot_phase_ref)       differ("slot_phase", 512'(slot_phase), 512'(slot_phase_ref));
    if (core_slot != core_slot_ref)         differ("core_slot", 512'(core_slot), 512'(core_slot_ref));
    if (core_u != core_u_ref)               differ("core_u", 512'(core_u), 512'(core_u_ref));
    if (core_y != core_y_ref)               differ("core_y", 512'(core_y), 512'(core_y_ref));
  end

  initial
    $display("lockstep: reference bound beside group %0d, shared core %0b", GROUP, SHARED_CORE);

endmodule

bind jc_rls jc_rls_lockstep #(
  .GROUP(GROUP), .SEED_FILE(SEED_FILE), .SHARED_CORE(SHARED_CORE), .PHASE_OFFSET(PHASE_OFFSET)
) lockstep (.*);
