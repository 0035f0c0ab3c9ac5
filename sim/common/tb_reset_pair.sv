// Self-checking testbench of the reset pair and the one-clock reset crossing under random resets.
`timescale 1ns / 1ps
module tb_reset_pair;

  localparam int EVENTS      = 4000;
  localparam int FAR_EDGES   = 3;     // other end's reset to this end's, in this end's edges
  localparam int LIVE_BOUND  = 400;   // ns from both own resets ending to both ends running

  logic a_clk = 1'b0;
  logic b_clk = 1'b0;
  logic a_arst_n = 1'b0;
  logic b_arst_n = 1'b0;
  logic a_rst_n, b_rst_n, single_rst_n;

  always #8.14  a_clk = !a_clk;       // 61.44 MHz
  always #5.425 b_clk = !b_clk;       // 92.16 MHz

  // DUT
  jc_reset_pair dut (
    .a_clk, .a_arst_n, .a_rst_n,
    .b_clk, .b_arst_n, .b_rst_n
  );

  jc_reset_cross single (.clk(b_clk), .arst_n(b_arst_n), .far_arst_n(a_arst_n), .rst_n(single_rst_n));

  // ERROR LOG
  int errors [string];

  function automatic void fail(string tag, string text);
    if (!errors.exists(tag)) errors[tag] = 0;
    if (errors[tag] < 5) $display("FAIL %s at %0t: %s", tag, $time, text);
    errors[tag]++;
  endfunction

  // EDGE COUNTS
  int a_edges = 0, b_edges = 0;
  realtime a_edge_time = 0, b_edge_time = 0;

  always @(posedge a_clk) begin a_edges++; a_edge_time = $realtime; end
  always @(posedge b_clk) begin b_edges++; b_edge_time = $realtime; end

  // OWN RESET AT ONCE
  always @(negedge a_arst_n) #0.01 if (a_rst_n) fail("own_a", "a end still running in its own reset");
  always @(negedge b_arst_n) #0.01 if (b_rst_n) fail("own_b", "b end still running in its own reset");
  always @(negedge b_arst_n) #0.01 if (single_rst_n) fail("own_cross", "crossing still running in its own reset");

  // OTHER END'S RESET WITHIN THREE EDGES
  bit wait_a = 1'b0, wait_b = 1'b0, wait_single = 1'b0;
  int start_a = 0, start_b = 0;

  always @(negedge a_arst_n) begin
    start_b     = b_edges;
    wait_b      = b_rst_n;
    wait_single = single_rst_n;
  end

  always @(negedge b_arst_n) begin
    start_a = a_edges;
    wait_a  = a_rst_n;
  end

  always @(negedge a_rst_n) wait_a = 1'b0;
  always @(negedge b_rst_n) wait_b = 1'b0;
  always @(negedge single_rst_n) wait_single = 1'b0;

  always @(posedge a_clk) #0.01
    if (wait_a && a_edges - start_a >= FAR_EDGES) begin
      fail("far_a", "a end not reset within three edges of b's reset");
      wait_a = 1'b0;
    end

  always @(posedge b_clk) #0.01 begin
    if (wait_b && b_edges - start_b >= FAR_EDGES) begin
      fail("far_b", "b end not reset within three edges of a's reset");
      wait_b = 1'b0;
    end
    if (wait_single && b_edges - start_b >= FAR_EDGES) begin
      fail("far_single", "crossing not reset within three edges of a's reset");
      wait_single = 1'b0;
    end
  end

  // OTHER END'S RESET AT OWN EDGES
  // A fall that is not the end's own reset must come with one of its edges.
  always @(negedge a_rst_n) if (a_arst_n && $realtime != a_edge_time) fail("edge_a", "a end reset between its edges");
  always @(negedge b_rst_n) if (b_arst_n && $realtime != b_edge_time) fail("edge_b", "b end reset between its edges");
  always @(negedge single_rst_n)
    if (b_arst_n && $realtime != b_edge_time) fail("edge_cross", "crossing reset between its edges");

  // RELEASE ORDER
  // After either own reset, neither end runs again before both have been in
  // reset.
  bit pending = 1'b0;
  bit seen_a = 1'b0, seen_b = 1'b0;

  always @(negedge a_arst_n or negedge b_arst_n) begin
    pending = 1'b1;
    seen_a  = !a_rst_n;
    seen_b  = !b_rst_n;
  end

  always @(negedge a_rst_n) seen_a = 1'b1;
  always @(negedge b_rst_n) seen_b = 1'b1;

  always @(posedge a_rst_n or posedge b_rst_n) begin
    if (pending && !(seen_a && seen_b))
      fail("order", $sformatf("an end runs before both were reset (a seen %0d, b seen %0d)", seen_a, seen_b));
    if (a_rst_n && b_rst_n) pending = 1'b0;
  end

  // STIMULUS
  // Short and long own resets on either side, alone or overlapping, with
  // quiet gaps long enough for both ends to run again.
  int releases = 0;

  task automatic pulse(ref logic arst_n, input real width);
    arst_n = 1'b0;
    #(width);
    arst_n = 1'b1;
  endtask

  initial begin
    real gap, width;
    int  kind;
    #100;
    a_arst_n = 1'b1;
    b_arst_n = 1'b1;
    for (int i = 0; i < EVENTS; i++) begin
      gap   = 20.0 + $urandom_range(0, 4000) / 10.0;
      width = 0.5 + $urandom_range(0, 600) / 10.0;
      kind  = $urandom_range(0, 2);
      #(gap);
      if (kind == 0) pulse(a_arst_n, width);
      else if (kind == 1) pulse(b_arst_n, width);
      else fork
        pulse(a_arst_n, width);
        begin #($urandom_range(0, 200) / 10.0); pulse(b_arst_n, width); end
      join
      #(LIVE_BOUND);
      if (!(a_rst_n && b_rst_n && single_rst_n)) fail("live", "an end still in reset after both own resets ended");
      else releases++;
    end
    $display("%0d reset events, %0d followed by both ends running", EVENTS, releases);
    if (errors.num() == 0) $display("PASS");
    else $display("FAIL %0d checks", errors.num());
    $finish;
  end

endmodule
