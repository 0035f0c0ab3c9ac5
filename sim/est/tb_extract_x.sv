// Four-state run of the extraction unit on vectors from the model.
`timescale 1ns / 1ps
module tb_extract_x;

  localparam int REQ_BITS = 332;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   req_valid = '0;
  logic [2655:0] req;
  logic [7:0]   req_ack;
  logic [7:0]   res_valid;
  logic [61:0]  res;

  jc_extract dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req       (req),
    .req_ack   (req_ack),
    .res_valid (res_valid),
    .res       (res)
  );

  always #5 clk = !clk;

  // CHECKS
  int errors = 0;
  logic in_reset;

  always @(negedge clk)
    if (!in_reset && ($isunknown(req_ack) || $isunknown(res_valid))) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t: req_ack %b res_valid %b", $time, req_ack, res_valid);
    end

  task automatic offer(input int g, input logic [REQ_BITS-1:0] value, input bit known);
    req = 'x;
    req[g*REQ_BITS +: REQ_BITS] = known ? value : 'x;
    req_valid = 8'(1) << g;
  endtask

  // VECTORS
  int file, count, got, k, g, cycles;
  longint h[6], w, cr, ci;
  int lag, valid, gain, phase, delay, fraction, fault;
  logic [REQ_BITS-1:0] value;
  logic [61:0] wanted;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors file");
      $finish;
    end
    if (!$value$plusargs("fault=%d", fault))
      fault = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end

    // RESET
    // Lowered after time zero, so that the asynchronous reset sees an edge.
    in_reset = 1'b1;
    req = 'x;
    #2 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (5) @(negedge clk);

    count = 0;
    while (!$feof(file)) begin
      got = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", h[0], h[1], h[2], h[3], h[4], h[5],
                    w, cr, ci, lag, valid, gain, phase, delay, fraction);
      if (got != 15) begin
        if (got > 0) begin
          $display("ERROR vector %0d: %0d fields", count, got);
          errors++;
        end
        break;
      end
      if (count == fault)
        gain = gain + 1;
      value = {32'(h[0]), 32'(h[1]), 32'(h[2]), 32'(h[3]), 32'(h[4]), 32'(h[5]),
               44'(w), 44'(cr), 44'(ci), 8'(lag)};
      wanted = {1'(valid), 16'(gain), 16'(phase), 16'(delay), 13'(fraction)};
      g = count % 8;

      // OFFER
      // Odd vectors offer as an estimator's ring does: req_valid for two
      // cycles, with the state known only in the second. The acknowledgement
      // is registered and names the offer of the cycle before it.
      cycles = 0;
      forever begin
        if (count % 2) begin
          offer(g, value, 1'b0);
          #4;
          if (req_ack !== 8'h00) begin
            errors++;
            $display("ERROR vector %0d: req_ack %b before the offer", count, req_ack);
          end
          @(negedge clk);
          offer(g, value, 1'b1);
          #4;
          if (req_ack !== 8'h00) begin
            errors++;
            $display("ERROR vector %0d: req_ack %b after the first cycle of the offer", count, req_ack);
          end
          @(negedge clk);
          req_valid = '0;
          req = 'x;
          #4;
          if (req_ack !== 8'h00) begin
            if (req_ack !== 8'(1) << g) begin
              errors++;
              $display("ERROR vector %0d: req_ack %b", count, req_ack);
            end
            @(negedge clk);
            break;
          end
          @(negedge clk);
          repeat (4) @(negedge clk);
        end else begin
          offer(g, value, 1'b1);
          #4;
          if (req_ack !== 8'h00) begin
            if (req_ack !== 8'(1) << g || cycles == 0) begin
              errors++;
              $display("ERROR vector %0d: req_ack %b in cycle %0d of the offer", count, req_ack, cycles);
            end
            @(negedge clk);
            break;
          end
          @(negedge clk);
        end
        cycles++;
        if (cycles > 100) begin
          $display("FAIL vector %0d never taken", count);
          $finish;
        end
      end
      req_valid = '0;
      req = 'x;

      // RESULT
      cycles = 0;
      while (res_valid === 8'h00 && cycles < 400) begin
        #4;
        if (res_valid !== 8'h00)
          break;
        @(negedge clk);
        cycles++;
      end
      if (cycles >= 400 || res_valid !== 8'(1) << g || res !== wanted) begin
        errors++;
        if (errors < 20)
          $display("ERROR vector %0d requester %0d: res_valid %b res %h expected %h", count, g, res_valid, res,
                   wanted);
      end
      @(negedge clk);
      count++;
    end

    if (count == 0) begin
      $display("ERROR no vectors read");
      errors++;
    end
    $display("%s: %0d vectors, %0d errors", errors ? "FAIL" : "PASS", count, errors);
    $finish;
  end

endmodule
