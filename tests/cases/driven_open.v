// Check case for scripts/check_driven.py: q is driven by a flip-flop, open
// by nothing once synthesis removes its unread register, tie by a constant.
module driven_case (input logic clk, input logic d, output logic q, output logic open_bit, output logic tie);
  logic unread;
  always_ff @(posedge clk) q <= d;
  assign tie = 1'b0;
  assign open_bit = unread;
endmodule

// The same without the open output, which the check must pass.
module driven_clean (input logic clk, input logic d, output logic q, output logic tie);
  always_ff @(posedge clk) q <= d;
  assign tie = 1'b0;
endmodule
