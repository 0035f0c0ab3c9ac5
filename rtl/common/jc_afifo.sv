// Dual-clock FIFO with Gray-coded pointers.
module jc_afifo #(
  parameter int WIDTH = 32,
  parameter int AW    = 4        // depth is 2**AW
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,      // also high while either side is in reset
  output logic [AW:0]      wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,      // first word, valid while not empty
  output logic             rd_empty      // also high while either side is in reset
);

  // RESETS
  // Either side's reset clears both pointers, so the FIFO is flushed from both
  // ends and accepts nothing until both resets have been released.
  logic both_n;
  logic wr_ok_n;
  logic rd_ok_n;

  assign both_n = wr_rst_n & rd_rst_n;

  jc_reset_sync wr_rs (.clk(wr_clk), .arst_n(both_n), .rst_n(wr_ok_n));
  jc_reset_sync rd_rs (.clk(rd_clk), .arst_n(both_n), .rst_n(rd_ok_n));

  // STORAGE
  logic [WIDTH-1:0] mem [2**AW];

  // POINTERS
  logic [AW:0] wr_bin, wr_gray, rd_gray_w, rd_bin_w;
  logic [AW:0] wr_bin_next;
  logic [AW:0] rd_bin, rd_gray, wr_gray_r, rd_bin_next;

  // WRITE SIDE
  // The incremented pointer is formed ahead and loaded through the enable, so
  // full reaches the pointer without passing the adder. The RAM write is
  // registered, and the pointer seen by the read side is delayed to match, so
  // full never drives the RAM's write enable.
  logic             wr_take;
  logic             wr_pending;
  logic [AW-1:0]    wr_addr_q;
  logic [WIDTH-1:0] wr_data_q;
  logic [AW:0]      wr_gray_pub;

  assign wr_take     = wr_en && !wr_full;
  assign wr_bin_next = wr_bin + (AW+1)'(1);

  always_ff @(posedge wr_clk or negedge wr_ok_n)
    if (!wr_ok_n) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      wr_gray_pub <= '0;
      wr_pending  <= 1'b0;
    end else begin
      if (wr_take) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      wr_gray_pub <= wr_gray;
      wr_pending  <= wr_take;
    end

  always_ff @(posedge wr_clk) begin
    wr_addr_q <= wr_bin[AW-1:0];
    wr_data_q <= wr_data;
    if (wr_pending) mem[wr_addr_q] <= wr_data_q;
  end

  jc_sync_bits #(.WIDTH(AW+1)) sync_rd (
    .clk(wr_clk), .rst_n(wr_ok_n), .d(rd_gray), .q(rd_gray_w)
  );

  always_comb begin
    rd_bin_w[AW] = rd_gray_w[AW];
    for (int i = AW-1; i >= 0; i--) rd_bin_w[i] = rd_bin_w[i+1] ^ rd_gray_w[i];
  end

  assign wr_level = wr_bin - rd_bin_w;
  // Full is taken from the Gray pointers directly, which keeps the binary
  // conversion and subtraction out of the write pointer's own loop.
  assign wr_full  = !wr_ok_n || (wr_gray == {~rd_gray_w[AW:AW-1], rd_gray_w[AW-2:0]});

  // READ SIDE
  assign rd_bin_next = rd_bin + (AW+1)'(1);

  always_ff @(posedge rd_clk or negedge rd_ok_n)
    if (!rd_ok_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end

  jc_sync_bits #(.WIDTH(AW+1)) sync_wr (
    .clk(rd_clk), .rst_n(rd_ok_n), .d(wr_gray_pub), .q(wr_gray_r)
  );

  assign rd_empty = !rd_ok_n || (wr_gray_r == rd_gray);
  assign rd_data  = mem[rd_bin[AW-1:0]];

endmodule
