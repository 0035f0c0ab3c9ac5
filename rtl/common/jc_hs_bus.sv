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
  logic             hold_open;
  logic             req;
  logic             ack_s;
  logic             req_d;
  logic             ack;

  // The held bus follows src_data while no request is raised. Its load
  // enable is hold_open, a register kept as the inverse of req, so no logic
  // sits between a flop and the enable: the held bus is often placed at the
  // destination, far from the logic that makes src_load, and in the routed
  // image at 0733b10 the shared busy gate, placed between the two, missed
  // cor_clk by 0.902 ns on seed 1. The bus may change once the request has
  // fallen while the acknowledge is still high: the destination takes the
  // bus only on req_d && !ack, ack stays high until req_d has fallen, and a
  // new request waits for ack_s to fall, so the bus taken is always the one
  // held at the rise of the request.
  //
  // The held bus has no reset: the destination takes it only after a
  // request, and the edge that raises a request also loads the bus. In the
  // placed image at 3446326 the source reset into the held bus, placed at
  // the destination, was among the worst cor_clk paths (7.85 ns in the
  // placement walk on seed 3).
  //
  // A source reset can drop a request that the destination still takes in
  // its next two or three cycles. The held bus is therefore frozen while the
  // source is in reset, and reopens one cycle after the release, with the
  // source busy until then.
  always_ff @(posedge src_clk)
    if (hold_open) hold <= src_data;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      hold_open <= 1'b0;
      req       <= 1'b0;
    end else begin
      if (!src_busy && src_load) begin
        req       <= 1'b1;
        hold_open <= 1'b0;
      end else if (req && ack_s) begin
        req       <= 1'b0;
        hold_open <= 1'b1;
      end else if (!req) begin
        hold_open <= 1'b1;
      end
    end

  assign src_busy = !hold_open | ack_s;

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

`ifndef SYNTHESIS
  // hold_open is a copy of !req kept as a register of its own, low for one
  // more cycle after a reset. Sampling the reset on the clock here is only a
  // check.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge src_clk)
    if (src_rst_n) assert (!(hold_open && req)) else $error("jc_hs_bus: held bus open under a request");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
