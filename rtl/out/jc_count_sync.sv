// Event counter in one clock, read as a binary count in another through Gray code.
module jc_count_sync #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_event,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_count
);

  // SOURCE COUNT
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_gray;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(src_event);

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      count      <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end

  // CROSSING
  // One Gray step per source cycle at most, so each sample is the old or the
  // new count. The routed bit spread is bounded like a FIFO pointer.
  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_q;
  logic             src_up;

  jc_sync_bits #(.WIDTH(WIDTH)) sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(count_gray), .q(gray_sync)
  );

  // Each bit is its own reduction, to avoid a ripple through all bits.
  always_comb
    for (int i = 0; i < WIDTH; i++) binary[i] = ^(gray_sync >> i);

  // SOURCE RESET
  // The source's reset clears the count in several bits at once, and a sample
  // can catch that half done. src_live is cleared by the same reset, so it
  // reaches src_up no later than such a sample reaches binary_q, and the
  // sample never gets to dst_count, which shows 0 while the source is in reset.
  logic src_live;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) src_live <= 1'b0;
    else            src_live <= 1'b1;

  jc_sync_bits #(.WIDTH(1)) sync_live (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_live), .q(src_up)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      binary_q  <= '0;
      dst_count <= '0;
    end else begin
      binary_q  <= binary;
      dst_count <= src_up ? binary_q : '0;
    end

endmodule
