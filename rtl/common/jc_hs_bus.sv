// Quasi-static bus crossing with a four-phase request and acknowledge.
module jc_hs_bus #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,   // take src_data, ignored while busy
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update   // one cycle, dst_data has just changed
);

  // The held bus is sampled in dst_clk only after the request has passed two
  // flops, so it is stable for at least two dst_clk periods at the sample.
  // The routed bus delay is checked against that bound.

  logic [WIDTH-1:0] hold;
  logic             req;
  logic             ack_s;
  logic             req_d;
  logic             ack;

  // The held bus follows src_data while the crossing is idle, so its load
  // enable depends on src_busy alone. It is often placed at the
  // destination, far from the logic that makes src_load.
  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      hold <= '0;
      req  <= 1'b0;
    end else begin
      if (!src_busy) hold <= src_data;

      if (!src_busy && src_load) req <= 1'b1;
      else if (req && ack_s)     req <= 1'b0;
    end

  assign src_busy = req | ack_s;

  jc_sync_bits #(.WIDTH(1)) sync_ack (
    .clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_s)
  );

  jc_sync_bits #(.WIDTH(1)) sync_req (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(req), .q(req_d)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      ack        <= 1'b0;
      dst_data   <= '0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_d && !ack) begin
        dst_data   <= hold;
        dst_update <= 1'b1;
        ack        <= 1'b1;
      end else if (!req_d) begin
        ack        <= 1'b0;
      end
    end

endmodule
