// Reference copies of the group and its share unit run beside the bound instances, every output compared.
module jc_group_lockstep
  import jc_pkg::*;
  import jc_group_pkg::*;
#(
  parameter int GROUP = 0
) (
  input logic         est_clk,
  input logic         est_rst_n,

  input dfr_bus_t     dfr,

  input est_job_t     job,
  input logic         job_valid,
  input logic         job_ready,
  input logic         job_done,

  input logic         rd_en,
  input logic [1:0]   rd_chain,
  input logic [8:0]   rd_ref_addr,
  input logic [8:0]   rd_fb_addr,
  input logic [47:0]  rd_ref,
  input logic [47:0]  rd_fb,

  input logic         corr_pending,
  input logic         corr_free,
  input logic         corr_take,
  input logic [2:0]   corr_index,
  input logic         corr_finish,
  input corr_result_t corr_result,
  input logic         corr_rd_request,
  input logic [1:0]   corr_rd_chain,
  input logic [8:0]   corr_rd_ref_addr,
  input logic [8:0]   corr_rd_fb_addr,
  input logic         corr_rd_grant,

  input group_cfg_t   cfg,
  input group_stat_t  stat
);

  // REFERENCE OUTPUTS
  est_job_t    job_ref;
  logic        job_valid_ref;
  logic [47:0] rd_ref_ref, rd_fb_ref;
  logic        corr_pending_ref, corr_take_ref, corr_rd_grant_ref;
  logic [2:0]  corr_index_ref;
  group_stat_t stat_ref;

  jc_group_ref #(.GROUP(GROUP)) reference (
    .est_clk, .est_rst_n, .dfr, .job_ready, .job_done,
    .rd_en, .rd_chain, .rd_ref_addr, .rd_fb_addr,
    .corr_free, .corr_finish, .corr_result,
    .corr_rd_request, .corr_rd_chain, .corr_rd_ref_addr, .corr_rd_fb_addr, .cfg,
    .job           (job_ref),
    .job_valid     (job_valid_ref),
    .rd_ref        (rd_ref_ref),
    .rd_fb         (rd_fb_ref),
    .corr_pending  (corr_pending_ref),
    .corr_take     (corr_take_ref),
    .corr_index    (corr_index_ref),
    .corr_rd_grant (corr_rd_grant_ref),
    .stat          (stat_ref)
  );

  // COMPARISON
  // Both copies start from the same power-up values, so every output must
  // agree from the first edge on, in reset too.
  longint unsigned cycle = 0;

  task automatic differ(input string name, input logic [255:0] got, input logic [255:0] want);
    $error("lockstep: group %0d %s differs in cycle %0d: %0h, reference %0h", GROUP, name, cycle, got, want);
  endtask

  always_ff @(posedge est_clk) begin
    cycle <= cycle + 1;
    if (job !== job_ref)                     differ("job", 256'(job), 256'(job_ref));
    if (job_valid !== job_valid_ref)         differ("job_valid", 256'(job_valid), 256'(job_valid_ref));
    if (rd_ref !== rd_ref_ref)               differ("rd_ref", 256'(rd_ref), 256'(rd_ref_ref));
    if (rd_fb !== rd_fb_ref)                 differ("rd_fb", 256'(rd_fb), 256'(rd_fb_ref));
    if (corr_pending !== corr_pending_ref)   differ("corr_pending", 256'(corr_pending), 256'(corr_pending_ref));
    if (corr_take !== corr_take_ref)         differ("corr_take", 256'(corr_take), 256'(corr_take_ref));
    if (corr_index !== corr_index_ref)       differ("corr_index", 256'(corr_index), 256'(corr_index_ref));
    if (corr_rd_grant !== corr_rd_grant_ref) differ("corr_rd_grant", 256'(corr_rd_grant), 256'(corr_rd_grant_ref));
    if (stat !== stat_ref)                   differ("stat", 256'(stat), 256'(stat_ref));
  end

  initial
    $display("lockstep: reference bound beside group %0d", GROUP);

endmodule

module jc_group_share_lockstep
  import jc_group_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,

  input corr_cfg_t  [1:0]       cfg,
  input logic       [1:0][3:0][7:0] lag,

  input logic       [1:0]       pending,
  input logic       [1:0]       free,
  input logic       [1:0]       take,
  input logic       [1:0][2:0]  take_index,
  input logic       [1:0]       finish,
  input corr_result_t           result,

  input logic       [1:0]       rd_request,
  input logic       [1:0]       rd_chain,
  input logic       [8:0]       rd_ref_addr,
  input logic       [8:0]       rd_fb_addr,
  input logic       [1:0]       rd_grant,
  input logic       [1:0][47:0] rd_ref,
  input logic       [1:0][3:0]  rd_fb_signs
);

  // REFERENCE OUTPUTS
  logic [1:0]   free_ref, finish_ref, rd_request_ref, rd_chain_ref;
  corr_result_t result_ref;
  logic [8:0]   rd_ref_addr_ref, rd_fb_addr_ref;

  jc_group_share_ref reference (
    .clk, .rst_n, .cfg, .lag, .pending, .take, .take_index, .rd_grant, .rd_ref, .rd_fb_signs,
    .free        (free_ref),
    .finish      (finish_ref),
    .result      (result_ref),
    .rd_request  (rd_request_ref),
    .rd_chain    (rd_chain_ref),
    .rd_ref_addr (rd_ref_addr_ref),
    .rd_fb_addr  (rd_fb_addr_ref)
  );

  // COMPARISON
  longint unsigned cycle = 0;

  task automatic differ(input string name, input logic [31:0] got, input logic [31:0] want);
    $error("lockstep: share %m %s differs in cycle %0d: %0h, reference %0h", name, cycle, got, want);
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (free !== free_ref)               differ("free", 32'(free), 32'(free_ref));
    if (finish !== finish_ref)           differ("finish", 32'(finish), 32'(finish_ref));
    if (result !== result_ref)           differ("result", 32'(result), 32'(result_ref));
    if (rd_request !== rd_request_ref)   differ("rd_request", 32'(rd_request), 32'(rd_request_ref));
    if (rd_chain !== rd_chain_ref)       differ("rd_chain", 32'(rd_chain), 32'(rd_chain_ref));
    if (rd_ref_addr !== rd_ref_addr_ref) differ("rd_ref_addr", 32'(rd_ref_addr), 32'(rd_ref_addr_ref));
    if (rd_fb_addr !== rd_fb_addr_ref)   differ("rd_fb_addr", 32'(rd_fb_addr), 32'(rd_fb_addr_ref));
  end

  initial
    $display("lockstep: reference bound beside share unit %m");

endmodule

bind jc_group jc_group_lockstep #(.GROUP(GROUP)) lockstep (.*);
bind jc_group_share jc_group_share_lockstep lockstep (.*);
