// Dual-clock FIFO with Gray-coded pointers.
module jc_afifo #(
  parameter int WIDTH = 32,
  parameter int AW    = 4        // depth is 2**AW
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,      // also high in reset and while this side is flushed
  output logic [AW:0]      wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,      // first word, valid while not empty
  output logic             rd_empty      // also high in reset and while this side is flushed
);

  // RESETS
  // The other side's reset reaches only the first stage of a side's flush
  // chain, so each side flushes at its own clock edges. A side that was reset
  // holds the other in its flush until it has seen it flushed, and the write
  // side opens only after it has seen the read side running. The read side
  // takes its own reset at once. The write side takes even its own reset
  // through the chain, so the storage's write address and enable never change
  // between clock edges while the read side may still be showing a word.
  logic wr_clear_n, rd_clear_n;     // first stage clears, one from each domain
  logic wr_release, rd_release;     // own reset answered by a flush of the other side
  logic wr_peer_run, rd_peer_run;   // other side out of its flush, synchronized
  logic wr_ok_n;

  // Both chains start flushed, as the device's flops do after configuration.
  // The write chain has no reset after its first stage.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic wr_first  = 1'b0;
  (* async_reg = "true" *) logic wr_second = 1'b0;
  (* async_reg = "true" *) logic rd_first  = 1'b0;
  (* async_reg = "true" *) logic rd_second = 1'b0;
  logic wr_run    = 1'b0;           // write side out of its flush
  logic wr_live   = 1'b0;
  logic rd_ok_n   = 1'b0;           // read side out of reset and flush
  logic rd_live   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign wr_clear_n = wr_rst_n & rd_rst_n & rd_release;
  assign rd_clear_n = wr_rst_n & wr_release;

  always_ff @(posedge wr_clk or negedge wr_clear_n)
    if (!wr_clear_n) wr_first <= 1'b0;
    else             wr_first <= wr_release && wr_peer_run;

  // The live copies carry the flush levels as data, so no net is both a
  // reset and a data input.
  always_ff @(posedge wr_clk)
    {wr_run, wr_live, wr_second} <= {wr_second, wr_second, wr_first};

  always_ff @(posedge rd_clk or negedge rd_clear_n)
    if (!rd_clear_n) rd_first <= 1'b0;
    else             rd_first <= rd_release;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) {rd_ok_n, rd_live, rd_second} <= '0;
    else           {rd_ok_n, rd_live, rd_second} <= {rd_second, rd_second, rd_first};

  assign wr_ok_n = wr_rst_n & wr_run;

  // FLUSH HANDSHAKE
  jc_sync_bits #(.WIDTH(1), .INIT(1'b1)) sync_rd_run (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_live), .q(wr_peer_run)
  );

  jc_sync_bits #(.WIDTH(1), .INIT(1'b1)) sync_wr_run (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_live), .q(rd_peer_run)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)                       wr_release <= 1'b0;
    else if (!wr_peer_run && !wr_live)  wr_release <= 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)                       rd_release <= 1'b0;
    else if (!rd_peer_run && !rd_live)  rd_release <= 1'b1;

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
  logic [AW:0] rd_inc, rd_gray, rd_gray_inc, wr_gray_s, wr_gray_r;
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

  always_ff @(posedge wr_clk or negedge wr_run)
    if (!wr_run) begin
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
    .clk(wr_clk), .rst_n(wr_run), .d(rd_gray), .q(rd_gray_w)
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
    .clk(rd_clk), .rst_n(rd_ok_n), .d(wr_gray), .q(wr_gray_s)
  );

  // A third stage keeps the write pointer a cycle behind the flush chain, so
  // a push disturbed by the write side's reset is never shown before the
  // read side has flushed.
  always_ff @(posedge rd_clk or negedge rd_ok_n)
    if (!rd_ok_n) wr_gray_r <= '0;
    else          wr_gray_r <= wr_gray_s;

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

  // RELEASE ORDER
  // Each push is tagged with the number of write side flushes so far, or
  // with -1 if the write side's own reset was already asserted. The read side
  // takes that number when it leaves its flush and may pop only words that
  // carry it. Each side leaves its flush with both pointers at zero.
  /* verilator lint_off PROCASSINIT */
  int   wr_flushes = 0;
  int   rd_epoch = 0;
  int   slot_epoch [2**AW];
  logic wr_ran = 1'b0;
  logic rd_ran = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge wr_clk) begin
    wr_ran <= wr_run;
    if (wr_ran && !wr_run) wr_flushes <= wr_flushes + 1;
    if (wr_push) slot_epoch[wr_bin[AW-1:0]] <= wr_rst_n ? wr_flushes : -1;
    if (wr_run && !wr_ran)
      assert (wr_gray == '0 && rd_gray == '0) else $error("jc_afifo: write side left its flush with a pointer set");
  end

  always_ff @(posedge rd_clk) begin
    rd_ran <= rd_ok_n;
    if (rd_ok_n && !rd_ran) begin
      rd_epoch <= wr_flushes;
      assert (rd_gray == '0 && wr_gray == '0) else $error("jc_afifo: read side left its flush with a pointer set");
    end
    if (rd_pop)
      assert (slot_epoch[rd_addr] == rd_epoch)
      else $error("jc_afifo: read a word pushed in a reset or across a flush (tag %0d, expected %0d)",
                  slot_epoch[rd_addr], rd_epoch);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
