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
  // Distributed RAM: the read is asynchronous (the first word is shown while
  // the FIFO is not empty). Where the reader only registers the word,
  // synthesis would otherwise merge that register into the read port and
  // move the storage into block RAM, which the floorplan does not hold.
  (* ram_style = "distributed" *)
  logic [WIDTH-1:0] mem [2**AW];

  // POINTERS
  // Each side keeps its pointer plus one ready, and registers its flag from
  // the next pointer. No adder or flag compare then sits between a flag and
  // the pointer it moves.
  logic [AW:0] wr_bin, wr_inc, wr_gray, wr_gray_inc, rd_gray_w, rd_bin_w, rd_gray_full;
  logic [AW-1:0] rd_addr;
  logic [AW:0] rd_inc, rd_gray, rd_gray_inc, wr_gray_r;
  logic        wr_push;
  logic        rd_pop;
  logic        full_reg;
  logic        empty_reg;

  function automatic logic [AW:0] gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  // WRITE SIDE
  // The full flag is set in reset and compared in Gray code against the
  // synchronized read pointer with its two top bits inverted, so a push
  // depends on one flop and no pointer conversion sits before the compare.
  // The output wr_full also covers the reset itself, for its users.
  // In the routed image at ca86b8e seed 6 the link FIFO's flag, through the
  // reset gate, the push and the converted pointer, missed link_clk by
  // 1.42 ns. After a reset the flag falls one cycle after the release.
  assign rd_gray_full = rd_gray_w ^ {2'b11, {(AW-1){1'b0}}};
  assign wr_push      = wr_en && !full_reg;

  always_ff @(posedge wr_clk or negedge wr_ok_n)
    if (!wr_ok_n) begin
      wr_bin      <= '0;
      wr_inc      <= (AW+1)'(1);
      wr_gray     <= '0;
      wr_gray_inc <= gray((AW+1)'(1));
      full_reg    <= 1'b1;
    end else begin
      if (wr_push) begin
        wr_bin      <= wr_inc;
        wr_inc      <= wr_inc + (AW+1)'(1);
        wr_gray     <= wr_gray_inc;
        wr_gray_inc <= gray(wr_inc + (AW+1)'(1));
      end
      full_reg <= wr_push ? (wr_gray_inc == rd_gray_full) : (wr_gray == rd_gray_full);
    end

  always_ff @(posedge wr_clk)
    if (wr_push) mem[wr_bin[AW-1:0]] <= wr_data;

  jc_sync_bits #(.WIDTH(AW+1)) sync_rd (
    .clk(wr_clk), .rst_n(wr_ok_n), .d(rd_gray), .q(rd_gray_w)
  );

  // Each bit is its own reduction, to avoid a ripple through all bits.
  always_comb
    for (int i = 0; i <= AW; i++) rd_bin_w[i] = ^(rd_gray_w >> i);

  assign wr_level = wr_bin - rd_bin_w;
  assign wr_full  = !wr_ok_n || full_reg;

  // READ SIDE
  assign rd_pop = rd_en && !rd_empty;

  always_ff @(posedge rd_clk or negedge rd_ok_n)
    if (!rd_ok_n) begin
      rd_addr     <= '0;
      rd_inc      <= (AW+1)'(1);
      rd_gray     <= '0;
      rd_gray_inc <= gray((AW+1)'(1));
      empty_reg   <= 1'b1;
    end else begin
      if (rd_pop) begin
        rd_addr     <= rd_inc[AW-1:0];
        rd_inc      <= rd_inc + (AW+1)'(1);
        rd_gray     <= rd_gray_inc;
        rd_gray_inc <= gray(rd_inc + (AW+1)'(1));
      end
      empty_reg <= rd_pop ? (rd_gray_inc == wr_gray_r) : (rd_gray == wr_gray_r);
    end

  jc_sync_bits #(.WIDTH(AW+1)) sync_wr (
    .clk(rd_clk), .rst_n(rd_ok_n), .d(wr_gray), .q(wr_gray_r)
  );

  assign rd_empty = !rd_ok_n || empty_reg;
  assign rd_data  = mem[rd_addr];

`ifndef SYNTHESIS
  // RESET RULE
  // Sampling the reset on the clock here is only a check, not a second use of
  // the reset as data.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge wr_clk)
    if (!wr_ok_n) assert (wr_full) else $error("jc_afifo: write side open while in reset");

  always_ff @(posedge rd_clk)
    if (!rd_ok_n) assert (rd_empty) else $error("jc_afifo: read side open while in reset");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
