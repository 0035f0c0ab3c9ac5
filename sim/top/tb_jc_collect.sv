// Self-checking testbench of the record collector with random stalls and a reset in mid-traffic.
`timescale 1ns / 1ps
module tb_jc_collect;

  import jc_pkg::*;

  localparam int RECORDS = 200;   // records per stream

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.425 clk = !clk;

  // DUT
  est_rec_t    [GROUPS-1:0] rec_in;
  logic        [GROUPS-1:0] rec_in_valid;
  logic        [GROUPS-1:0] rec_in_ready;
  est_rec_t                 rec;
  logic                     rec_valid;
  correction_t              cor;
  logic                     cor_valid;

  jc_collect dut (.clk, .rst_n, .rec_in, .rec_in_valid, .rec_in_ready, .rec, .rec_valid, .cor,
                  .cor_valid);

  // PRODUCERS
  // Stream g sends records with event numbers 0, 1, 2 and so on. A record
  // stays on the bus until it is taken.
  int errors = 0;
  int sent [GROUPS];
  int wait_cycles [GROUPS];
  int worst_wait = 0;

  function automatic est_rec_t make_record(int g, int n);
    est_rec_t r;
    r                 = est_rec_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    r.chain           = 5'(4 * g + (n % 4));
    r.event_id        = 16'(n);
    r.flags.no_window = ($urandom % 8) == 0;
    return r;
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rec_in_valid[g] && rec_in_ready[g]) begin
        sent[g]++;
        rec_in_valid[g] <= 1'b0;
        wait_cycles[g]  <= 0;
        if (sent[g] < RECORDS && ($urandom % 4) != 0) begin
          rec_in[g]       <= make_record(g, sent[g]);
          rec_in_valid[g] <= 1'b1;
        end
      end else if (!rec_in_valid[g] && sent[g] < RECORDS && ($urandom % 3) == 0) begin
        rec_in[g]       <= make_record(g, sent[g]);
        rec_in_valid[g] <= 1'b1;
      end else if (!rst_n) begin
        wait_cycles[g] <= 0;
      end else if (rec_in_valid[g]) begin
        wait_cycles[g] <= wait_cycles[g] + 1;
        if (wait_cycles[g] + 1 > worst_wait) worst_wait = wait_cycles[g] + 1;
      end
    end
  end

  // CHECKS
  // The merged stream keeps each stream's order. The collector registers its
  // output, so a record taken in cycle n appears in cycle n + 1.
  est_rec_t taken;
  logic     taken_valid = 1'b0;
  int       received [GROUPS];
  int       corrections = 0;
  int       expected_corrections = 0;

  always_ff @(posedge clk) begin
    taken_valid <= 1'b0;
    for (int g = 0; g < GROUPS; g++)
      if (rec_in_valid[g] && rec_in_ready[g]) begin
        taken       <= rec_in[g];
        taken_valid <= 1'b1;
      end

    if (!rst_n && rec_in_ready != 0) begin
      $display("FAIL ready %b during reset", rec_in_ready);
      errors++;
    end
    if ($countones(rec_in_ready) > 1) begin
      $display("FAIL two streams granted: %b", rec_in_ready);
      errors++;
    end
    if ((rec_in_ready & ~rec_in_valid) != 0) begin
      $display("FAIL ready without valid: %b", rec_in_ready);
      errors++;
    end

    if (rec_valid !== taken_valid) begin
      $display("FAIL rec_valid %b, expected %b", rec_valid, taken_valid);
      errors++;
    end else if (rec_valid) begin
      if (rec !== taken) begin
        $display("FAIL merged record differs from the one taken");
        errors++;
      end
      if (rec.event_id != 16'(received[rec.chain / 4])) begin
        $display("FAIL stream %0d event %0d, expected %0d", rec.chain / 4, rec.event_id,
                 received[rec.chain / 4]);
        errors++;
      end
      received[rec.chain / 4]++;
      if (!taken.flags.no_window) expected_corrections++;
      if (cor_valid !== !taken.flags.no_window) begin
        $display("FAIL cor_valid %b for no_window %b", cor_valid, taken.flags.no_window);
        errors++;
      end
      if (cor_valid && (cor.chain != taken.chain || cor.carrier != taken.carrier ||
                        cor.held != taken.flags.held || cor.event_id != taken.event_id ||
                        cor.gain != taken.cor_gain || cor.phase != taken.cor_phase ||
                        cor.delay != taken.cor_delay)) begin
        $display("FAIL correction fields differ from record of chain %0d", taken.chain);
        errors++;
      end
    end else if (cor_valid) begin
      $display("FAIL cor_valid without a record");
      errors++;
    end
    if (cor_valid) corrections++;
  end

  // SEQUENCE
  initial begin
    rec_in       = '0;
    rec_in_valid = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sent[g]        = 0;
      received[g]    = 0;
      wait_cycles[g] = 0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // reset in mid-traffic, held records must survive it
    repeat (300) @(posedge clk);
    rst_n <= 1'b0;
    repeat (7) @(posedge clk);
    rst_n <= 1'b1;

    // first cycle after the reset ends
    @(posedge clk);
    #1;
    if (rec_in_valid != 0 && rec_in_ready == 0) begin
      $display("FAIL no grant in the first cycle after reset");
      errors++;
    end

    wait (rec_in_valid == 0 && sent.sum() == GROUPS * RECORDS);
    repeat (3) @(posedge clk);

    for (int g = 0; g < GROUPS; g++)
      if (received[g] != RECORDS) begin
        $display("FAIL stream %0d delivered %0d of %0d", g, received[g], RECORDS);
        errors++;
      end
    if (corrections != expected_corrections) begin
      $display("FAIL %0d corrections, expected %0d", corrections, expected_corrections);
      errors++;
    end
    // the grant is registered, so a stream can wait one cycle more than
    // there are streams
    if (worst_wait > GROUPS + 1) begin
      $display("FAIL a stream waited %0d cycles", worst_wait);
      errors++;
    end

    $display("%0d records, %0d corrections, longest wait %0d cycles", GROUPS * RECORDS,
             corrections, worst_wait);
    if (errors == 0) $display("PASS tb_jc_collect");
    else $fatal(1, "tb_jc_collect failed, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_jc_collect timed out");
  end

endmodule
