// Unit test of the IDDRX2F model: 4:1 gearing at 600 Mb/s, oldest bit in Q0.
`timescale 1ns / 1ps
module tb_iddrx2f;

  integer errors = 0;

  // CLOCKS
  // 300 MHz on the 1 ps grid. The divider starts on a known edge, so the word
  // boundary is fixed.
  reg eclk = 1'b0;
  reg rst  = 1'b1;
  wire sclk;

  always #1.667 eclk = !eclk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  // DATA
  // Bit n is driven a quarter period after ECLK edge n, so it is centred on
  // the next edge. A 15-bit LFSR gives a word pattern that never repeats here.
  reg       d = 1'b0;
  reg [14:0] lfsr = 15'h1;
  reg [0:1023] sent;
  integer   sent_count = 0;

  always @(posedge eclk or negedge eclk) begin
    #0.833;
    d = lfsr[0];
    sent[sent_count] = lfsr[0];
    sent_count = sent_count + 1;
    lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
  end

  wire [3:0] q;

  IDDRX2F dut (
    .D(d), .SCLK(sclk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
    .Q0(q[0]), .Q1(q[1]), .Q2(q[2]), .Q3(q[3])
  );

  // CHECK
  // The received words, Q0 first, must be one unbroken run of the sent
  // stream.
  reg [0:1023] received;
  integer words = 0;

  always @(posedge sclk) if (!rst) begin
    #0.1;
    if (words > 2) begin
      received[4*(words-3)+:4] = {q[0], q[1], q[2], q[3]};
    end
    words = words + 1;
  end

  integer offset;
  integer count;
  integer k;
  integer i;
  reg     same;

  initial begin
    repeat (4) @(posedge eclk);
    @(negedge eclk) rst = 1'b0;
    repeat (400) @(posedge eclk);
    count  = 4 * (words - 3);
    offset = -1;
    for (k = 0; k + count <= sent_count && offset < 0; k = k + 1) begin
      same = 1'b1;
      for (i = 0; i < count; i = i + 1)
        if (received[i] !== sent[k+i]) same = 1'b0;
      if (same) offset = k;
    end
    if (offset < 0 || words < 150) begin
      $display("FAIL %0d words are not one run of the sent stream", words - 3);
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS tb_iddrx2f, %0d words, first at bit %0d", words - 3, offset);
    else $fatal(1, "tb_iddrx2f failed, %0d errors", errors);
    $finish;
  end

endmodule
