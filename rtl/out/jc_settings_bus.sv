// Quasi-static settings crossing whose two ends are reset each by its own domain.
module jc_settings_bus #(
  parameter int WIDTH  = 7,
  parameter int SETTLE = 15      // src_clk cycles after src_rst_n before the first load
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  // The source reloads src_data whenever the last transfer has ended. hold has
  // no reset, so a reset of the source never changes the word that the
  // destination may be sampling. After its reset the source waits SETTLE
  // cycles, by which time a request that was raised before the reset has
  // been taken or dropped and the acknowledge is low again. It starts no
  // transfer while the destination is in reset.

  localparam int COUNT_BITS = $clog2(SETTLE + 1);

  logic [WIDTH-1:0]      hold;
  logic                  req;
  logic                  ack;
  logic                  dst_live;

  // SOURCE
  logic                  ack_s;
  logic                  dst_up;
  logic [COUNT_BITS-1:0] settle;
  logic                  ready;
  logic                  load;

  jc_sync_bits #(.WIDTH(2)) src_sync (
    .clk(src_clk), .rst_n(src_rst_n), .d({ack, dst_live}), .q({ack_s, dst_up})
  );

  assign load = !req && !ack_s && ready;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      req    <= 1'b0;
      settle <= '0;
      ready  <= 1'b0;
    end else begin
      if (settle != COUNT_BITS'(SETTLE)) settle <= settle + 1'b1;
      ready <= dst_up && settle == COUNT_BITS'(SETTLE);
      if (load)              req <= 1'b1;
      else if (req && ack_s) req <= 1'b0;
    end

  always_ff @(posedge src_clk)
    if (load) hold <= src_data;

  // DESTINATION
  logic req_d;

  jc_sync_bits #(.WIDTH(1)) dst_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(req), .q(req_d)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) dst_live <= 1'b0;
    else            dst_live <= 1'b1;

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      ack      <= 1'b0;
      dst_data <= '0;
    end else if (req_d && !ack) begin
      dst_data <= hold;
      ack      <= 1'b1;
    end else if (!req_d) begin
      ack      <= 1'b0;
    end

endmodule
