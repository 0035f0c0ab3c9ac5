// Two units on one clock: a source of operand registers and a sink that adds, multiplies and accumulates them.
module paths_source (
  input  logic        clk,
  input  logic [15:0] a, b,
  output logic [15:0] x, y
);

  always_ff @(posedge clk) begin
    x <= a;
    y <= b;
  end

endmodule

module paths_sink (
  input  logic        clk,
  input  logic [15:0] x, y,
  output logic [15:0] q
);

  logic [15:0] sum, acc;

  // The sum takes a carry chain and a LUT level from the source registers,
  // and the accumulator adds it again inside this unit.
  always_ff @(posedge clk) begin
    sum <= (x + y) ^ {y[7:0], x[15:8]};
    acc <= acc + sum;
  end

  assign q = acc;

endmodule

module paths_pair (
  input  logic        clk,
  input  logic [15:0] a, b,
  output logic [15:0] q
);

  logic [15:0] x, y;

  paths_source u_source (.clk, .a, .b, .x, .y);
  paths_sink   u_sink   (.clk, .x, .y, .q);

endmodule
