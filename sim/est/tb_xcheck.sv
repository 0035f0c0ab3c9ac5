// Four-state check that jc_rls drives no unknown control output after reset.
module tb_xcheck;
  import jc_pkg::*;
  import jc_est_pkg::*;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            job_ready, job_done, rd_en, cfg_req, rec_valid;
  logic [1:0]      rd_chain;
  logic [8:0]      rd_ref_addr, rd_fb_addr;
  logic [3:0][7:0] lag;
  logic [4:0]      cfg_chain;
  est_rec_t        rec;
  est_stat_t       stat;
  integer          unknown = 0;

  // Default settings, field by field
  localparam logic [36:0] SETTINGS = {5'd14, 6'd0, 6'h3F, 6'd16, 2'd2, 2'd3, 10'd614};

  jc_rls #(.GROUP(0)) dut (
    .est_clk(clk), .est_rst_n(rst_n), .job('0), .job_valid(1'b0), .job_ready, .job_done,
    .rd_en, .rd_chain, .rd_ref_addr, .rd_fb_addr, .rd_ref(48'd0), .rd_fb(48'd0), .lag,
    .cfg_req, .cfg_chain, .cfg_ack(1'b0), .cfg_row('0), .rec, .rec_valid, .rec_ready(1'b1),
    .cfg(SETTINGS), .stat
  );

  always #5 clk = ~clk;

  // Each output is tested alone, because Icarus misreads $isunknown of a
  // concatenation that holds packed arrays.
  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) begin
      @(posedge clk);
      #1;
      if ($isunknown(job_ready) || $isunknown(job_done) || $isunknown(rd_en) || $isunknown(cfg_req)
          || $isunknown(rec_valid) || $isunknown(lag) || $isunknown(stat))
        unknown = unknown + 1;
`ifdef PLANT_RECORD
      if ($isunknown(rec))
        unknown = unknown + 1;
`endif
    end
    if (unknown != 0)
      $display("FAIL %0d unknown control outputs in 200 cycles after reset", unknown);
    else
      $display("PASS no unknown control output in 200 cycles after reset");
    $finish;
  end

endmodule
