// Four-state run of one group: no unknown job or status bit after reset.
`timescale 1ns / 1ps
module tb_group_x;

  localparam int GROUP = 2;

  logic         est_clk = 1'b0;
  logic         est_rst_n = 1'b0;
  logic [159:0] dfr = '0;
  logic         job_ready = 1'b0;
  logic         job_done = 1'b0;
  wire  [65:0]  job;
  wire          job_valid;
  wire  [47:0]  rd_ref, rd_fb;
  wire  [16:0]  stat;

  // timeout 3,687, energy_min 16,384, peak_min 128, margin_shift 3, rho1_max 58, rho2_tol 13
  localparam logic [61:0] CFG = {16'd3687, 22'd16384, 10'd128, 2'd3, 6'd58, 6'd13};

  always #5 est_clk = !est_clk;

  jc_group_solo dut (
    .est_clk, .est_rst_n, .dfr, .job, .job_valid, .job_ready, .job_done,
    .rd_en(1'b0), .rd_chain(2'd0), .rd_ref_addr(9'd0), .rd_fb_addr(9'd0), .rd_ref, .rd_fb,
    .lag({8'sd20, -8'sd5, 8'sd3, 8'sd0}), .cfg(CFG), .stat
  );

  // CHECK
  int errors = 0;
  int samples = 0;
  int jobs = 0;

  always @(negedge est_clk) begin
    if (est_rst_n) begin
      samples++;
      if ($isunknown({job_valid, job, stat})) begin
        $display("FAIL unknown output at %0t: valid %b job %b stat %b", $time, job_valid, job, stat);
        errors++;
        if (errors == 10) begin
          $display("FAIL: stopped after %0d errors", errors);
          $finish;
        end
      end
    end
  end

  // BUS
  task automatic bus_cycle(input logic start, row_valid, done, ok, input logic [4:0] chain,
                           input logic [15:0] event_id, input logic [7:0] row);
    logic [159:0] word;
    word = '0;
    word[159] = start;
    word[158] = row_valid;
    word[157] = done;
    word[156] = ok;
    word[126:111] = event_id;
    word[108:104] = chain;
    word[103:96] = row;
    word[95:48] = {$urandom, $urandom};
    word[47:0] = {$urandom, $urandom};
    @(posedge est_clk);
    dfr <= word;
  endtask

  task automatic frame(input logic [4:0] chain, input logic [15:0] event_id);
    bus_cycle(1'b1, 1'b0, 1'b0, 1'b0, chain, event_id, 8'd0);
    for (int r = 0; r < 256; r++) bus_cycle(1'b0, 1'b1, 1'b0, 1'b0, chain, event_id, 8'(r));
    bus_cycle(1'b0, 1'b0, 1'b1, 1'b1, chain, event_id, 8'd0);
    repeat (8) bus_cycle(1'b0, 1'b0, 1'b0, 1'b0, chain, event_id, 8'd0);
  endtask

  // ESTIMATOR
  always @(posedge est_clk) begin
    job_done <= 1'b0;
    if (job_valid && job_ready) begin
      jobs++;
      job_ready <= 1'b0;
      fork
        begin
          repeat (200) @(posedge est_clk);
          job_done <= 1'b1;
          job_ready <= 1'b1;
        end
      join_none
    end
  end

  initial begin
    repeat (5) @(posedge est_clk);
    est_rst_n <= 1'b1;
    job_ready <= 1'b1;
    repeat (100) @(posedge est_clk);

    for (int e = 0; e < 2; e++)
      for (int chain = 0; chain < 32; chain++) frame(5'(chain), 16'(40 + e));
    repeat (20000) @(posedge est_clk);

    if (samples == 0) begin
      $display("FAIL no samples");
      errors++;
    end
    if (jobs != 2) begin
      $display("FAIL %0d jobs, expected 2", jobs);
      errors++;
    end
    $display("%s: %0d samples, %0d jobs, %0d errors", errors ? "FAIL" : "PASS", samples, jobs, errors);
    $finish;
  end

endmodule
