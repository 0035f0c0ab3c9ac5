// Pulse crossing through a toggle; pulses must be at least four destination cycles apart.
module jc_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_last;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)     src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;

  jc_sync_bits #(.WIDTH(1)) sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_toggle), .q(dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) dst_last <= 1'b0;
    else            dst_last <= dst_toggle;

  assign dst_pulse = dst_toggle ^ dst_last;

endmodule
