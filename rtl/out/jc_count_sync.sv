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
  logic             src_up;

  jc_sync_bits #(.WIDTH(WIDTH)) sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(count_gray), .q(gray_sync)
  );

  // GRAY TO BINARY IN TWO REGISTERED STEPS
  // Bit i of the count is the parity of Gray bits i and up. Left as one
  // expression, synthesis shares it as a ripple through all bits (15 LUTs in
  // a row at 16 bits, the worst path of both output clocks in the placed
  // image). Here the first step registers, for each bit, the parity of the
  // Gray bits from i to the top of its group of four, and the parity of each
  // whole group; the second takes bit i from its own term and the parities of
  // the groups above it. Each step is at most a few LUTs deep.
  localparam int NIBBLES = (WIDTH + 3) / 4;
  logic [WIDTH-1:0]   part_q;
  logic [NIBBLES-1:0] nibble_q;
  logic [WIDTH-1:0]   binary;
  logic [WIDTH-1:0]   binary_q;

  logic [WIDTH-1:0]   part;
  logic [NIBBLES-1:0] nibble;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      part[i] = 1'b0;
      for (int j = i; j < WIDTH && j < (i / 4) * 4 + 4; j++) part[i] = part[i] ^ gray_sync[j];
    end
    for (int n = 0; n < NIBBLES; n++) begin
      nibble[n] = 1'b0;
      for (int j = 4 * n; j < WIDTH && j < 4 * n + 4; j++) nibble[n] = nibble[n] ^ gray_sync[j];
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      part_q   <= '0;
      nibble_q <= '0;
    end else begin
      part_q   <= part;
      nibble_q <= nibble;
    end

  always_comb
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = part_q[i];
      for (int n = i / 4 + 1; n < NIBBLES; n++) binary[i] = binary[i] ^ nibble_q[n];
    end

  // SOURCE RESET
  // The source's reset clears the count in several bits at once, and a sample
  // can catch that half done. src_live is cleared by the same reset, so it
  // reaches src_up no later than such a sample reaches gray_sync. A sample
  // takes two cycles from gray_sync to binary_q, and src_up_q, one cycle
  // behind src_up, gates dst_count in the cycle after it: each sample is
  // checked against src_up one cycle after it was in gray_sync, as before the
  // conversion had two steps. Such a sample never gets to dst_count, which
  // shows 0 while the source is in reset.
  logic src_live;
  logic src_up_q;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) src_live <= 1'b0;
    else            src_live <= 1'b1;

  jc_sync_bits #(.WIDTH(1)) sync_live (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_live), .q(src_up)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      src_up_q  <= 1'b0;
      binary_q  <= '0;
      dst_count <= '0;
    end else begin
      src_up_q  <= src_up;
      binary_q  <= binary;
      dst_count <= src_up_q ? binary_q : '0;
    end

endmodule
