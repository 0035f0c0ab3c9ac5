// Register pairs on one clock, two of them with one end clocked through a chain of LUTs.
module hold_skew #(
  parameter int unsigned STAGES = 6
) (
  input  logic       clk,
  input  logic [2:0] d,
  output logic [2:0] q
);

  // CLOCK THROUGH LOGIC
  // Each stage is an instantiated LUT4 buffer, which synthesis keeps, so the
  // router has to join the stages through general wires.
  logic [STAGES:0] clk_chain;

  assign clk_chain[0] = clk;
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    LUT4 #(.INIT(16'haaaa)) buffer (
      .A(clk_chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[i + 1])
    );
  end

  // REGISTER PAIRS
  // Pair 0 is timed on the root clock alone. Pair 1 launches on the root
  // clock into a register on the delayed clock, whose edge comes after the
  // new data, so its hold fails. Pair 2 launches on the delayed clock into
  // the root clock, which costs setup margin and not hold.
  logic [1:0] launch;
  logic       launch_late;

  always_ff @(posedge clk) launch <= d[1:0];
  always_ff @(posedge clk_chain[STAGES]) launch_late <= d[2];

  always_ff @(posedge clk) q[0] <= launch[0];
  always_ff @(posedge clk_chain[STAGES]) q[1] <= launch[1];
  always_ff @(posedge clk) q[2] <= launch_late;

endmodule
