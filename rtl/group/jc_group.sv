// Window buffers and scheduling for four chains, with a port to a shared correlator.
module jc_group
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

  output logic            corr_pending,
  input  logic            corr_free,
  output logic            corr_take,
  output logic [2:0]      corr_index,      // {chain, half}
  input  logic            corr_finish,
  input  corr_result_t    corr_result,
  input  logic            corr_rd_request,
  input  logic [1:0]      corr_rd_chain,
  input  logic [8:0]      corr_rd_ref_addr,
  input  logic [8:0]      corr_rd_fb_addr,
  output logic            corr_rd_grant,   // read data two cycles later on rd_ref, rd_fb

  /* verilator lint_off UNUSEDSIGNAL */
  input  group_cfg_t      cfg,             // timeout only, the share unit takes cfg.corr
  /* verilator lint_on UNUSEDSIGNAL */
  output group_stat_t     stat
);

  // INPUT REGISTER
  // Kept per group: synthesis otherwise merges the eight groups' copies into
  // one, and every bit then fans out across the die to 32 block RAMs.
  dfr_bus_t bus;

  (* keep *) always_ff @(posedge est_clk or negedge est_rst_n) begin
    if (!est_rst_n) begin
      bus <= '0;
    end else begin
      bus <= dfr;
    end
  end

  // SCHEDULER
  logic         write_active;
  logic [2:0]   write_index;

  jc_group_sched #(.GROUP(GROUP)) u_sched (
    .clk(est_clk), .rst_n(est_rst_n),
    .dfr(bus), .timeout(cfg.timeout),
    .write_active, .write_index,
    .corr_pending, .corr_free,
    .corr_take, .corr_index, .corr_finish, .corr_result,
    .job, .job_valid, .job_ready, .job_done,
    .stat
  );

  // CORRELATOR READS
  // The correlator reads only in cycles without an estimator read, so both
  // share one set of output registers.
  assign corr_rd_grant = corr_rd_request && !rd_en;

  // WINDOW RAMS
  // One RAM per stream holds the four chains, addressed by {chain, half, row}.
  // Writes and reads each serve one chain a cycle, and the correlator never
  // reads in a cycle with rd_en, so one address multiplexer serves both.
  logic        write_enable, read_enable;
  logic [10:0] write_address, ref_address, fb_address;
  logic [47:0] ref_data, fb_data;

  assign write_enable  = write_active && bus.row_valid;
  assign write_address = {write_index, bus.row};
  assign read_enable   = rd_en || corr_rd_grant;
  assign ref_address   = rd_en ? {rd_chain, rd_ref_addr} : {corr_rd_chain, corr_rd_ref_addr};
  assign fb_address    = rd_en ? {rd_chain, rd_fb_addr} : {corr_rd_chain, corr_rd_fb_addr};

  jc_group_ram u_ref (
    .clk(est_clk),
    .write_enable, .write_address, .write_data(bus.ref_row),
    .read_enable, .read_address(ref_address), .read_data(ref_data)
  );

  jc_group_ram u_fb (
    .clk(est_clk),
    .write_enable, .write_address, .write_data(bus.fb_row),
    .read_enable, .read_address(fb_address), .read_data(fb_data)
  );

  // READ DATA
  // The RAM output is cleared in a cycle after no read, so zero follows it.
  always_ff @(posedge est_clk) begin
    rd_ref <= ref_data;
    rd_fb  <= fb_data;
  end

endmodule
