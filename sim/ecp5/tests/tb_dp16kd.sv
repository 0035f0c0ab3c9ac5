// Random reads and writes of the DP16KD model in the modes synthesis uses, against an array.
`timescale 1ns / 1ps
module tb_dp16kd;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // WIDE
  // 36-bit pseudo dual port with a synchronous read reset, rows 0 and 1023
  // set by INITVAL.
  localparam [319:0] FIRST = {16{2'b00, 18'h2A5A5}} ^ 320'h1;
  localparam [319:0] LAST  = {16{2'b00, 18'h15A5A}};

  logic [35:0] wide_wdata;
  logic [8:0]  wide_waddr;
  logic [3:0]  wide_be;
  logic [8:0]  wide_raddr;
  logic        wide_ren;
  logic        wide_rst;
  logic [35:0] wide_rdata;

  DP16KD #(
    .DATA_WIDTH_A (36),
    .DATA_WIDTH_B (36),
    .RESETMODE    ("SYNC"),
    .INITVAL_00   (FIRST),
    .INITVAL_3F   (LAST)
  ) wide (
    .DIA17(wide_wdata[17]), .DIA16(wide_wdata[16]), .DIA15(wide_wdata[15]), .DIA14(wide_wdata[14]),
    .DIA13(wide_wdata[13]), .DIA12(wide_wdata[12]), .DIA11(wide_wdata[11]), .DIA10(wide_wdata[10]),
    .DIA9(wide_wdata[9]), .DIA8(wide_wdata[8]), .DIA7(wide_wdata[7]), .DIA6(wide_wdata[6]), .DIA5(wide_wdata[5]),
    .DIA4(wide_wdata[4]), .DIA3(wide_wdata[3]), .DIA2(wide_wdata[2]), .DIA1(wide_wdata[1]), .DIA0(wide_wdata[0]),
    .DIB17(wide_wdata[35]), .DIB16(wide_wdata[34]), .DIB15(wide_wdata[33]), .DIB14(wide_wdata[32]),
    .DIB13(wide_wdata[31]), .DIB12(wide_wdata[30]), .DIB11(wide_wdata[29]), .DIB10(wide_wdata[28]),
    .DIB9(wide_wdata[27]), .DIB8(wide_wdata[26]), .DIB7(wide_wdata[25]), .DIB6(wide_wdata[24]),
    .DIB5(wide_wdata[23]), .DIB4(wide_wdata[22]), .DIB3(wide_wdata[21]), .DIB2(wide_wdata[20]),
    .DIB1(wide_wdata[19]), .DIB0(wide_wdata[18]),
    .ADA13(wide_waddr[8]), .ADA12(wide_waddr[7]), .ADA11(wide_waddr[6]), .ADA10(wide_waddr[5]),
    .ADA9(wide_waddr[4]), .ADA8(wide_waddr[3]), .ADA7(wide_waddr[2]), .ADA6(wide_waddr[1]), .ADA5(wide_waddr[0]),
    .ADA4(1'b0), .ADA3(wide_be[3]), .ADA2(wide_be[2]), .ADA1(wide_be[1]), .ADA0(wide_be[0]),
    .ADB13(wide_raddr[8]), .ADB12(wide_raddr[7]), .ADB11(wide_raddr[6]), .ADB10(wide_raddr[5]),
    .ADB9(wide_raddr[4]), .ADB8(wide_raddr[3]), .ADB7(wide_raddr[2]), .ADB6(wide_raddr[1]), .ADB5(wide_raddr[0]),
    .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEA(1'b1), .OCEA(1'b0), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(wide_ren), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(wide_rst), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(wide_rdata[17]), .DOA16(wide_rdata[16]), .DOA15(wide_rdata[15]), .DOA14(wide_rdata[14]),
    .DOA13(wide_rdata[13]), .DOA12(wide_rdata[12]), .DOA11(wide_rdata[11]), .DOA10(wide_rdata[10]),
    .DOA9(wide_rdata[9]), .DOA8(wide_rdata[8]), .DOA7(wide_rdata[7]), .DOA6(wide_rdata[6]), .DOA5(wide_rdata[5]),
    .DOA4(wide_rdata[4]), .DOA3(wide_rdata[3]), .DOA2(wide_rdata[2]), .DOA1(wide_rdata[1]), .DOA0(wide_rdata[0]),
    .DOB17(wide_rdata[35]), .DOB16(wide_rdata[34]), .DOB15(wide_rdata[33]), .DOB14(wide_rdata[32]),
    .DOB13(wide_rdata[31]), .DOB12(wide_rdata[30]), .DOB11(wide_rdata[29]), .DOB10(wide_rdata[28]),
    .DOB9(wide_rdata[27]), .DOB8(wide_rdata[26]), .DOB7(wide_rdata[25]), .DOB6(wide_rdata[24]),
    .DOB5(wide_rdata[23]), .DOB4(wide_rdata[22]), .DOB3(wide_rdata[21]), .DOB2(wide_rdata[20]),
    .DOB1(wide_rdata[19]), .DOB0(wide_rdata[18])
  );

  // NARROW
  // 18-bit true dual port with byte enables, A reading before a write, B
  // writing through, and an asynchronous read reset.
  logic [17:0] narrow_wdata [2];
  logic [9:0]  narrow_addr  [2];
  logic [1:0]  narrow_be    [2];
  logic [1:0]  narrow_we;
  logic [1:0]  narrow_ce;
  logic        narrow_rst;
  logic [17:0] narrow_rdata [2];

  DP16KD #(
    .DATA_WIDTH_A (18),
    .DATA_WIDTH_B (18),
    .RESETMODE    ("ASYNC"),
    .WRITEMODE_A  ("READBEFOREWRITE"),
    .WRITEMODE_B  ("WRITETHROUGH")
  ) narrow (
    .DIA17(narrow_wdata[0][17]), .DIA16(narrow_wdata[0][16]), .DIA15(narrow_wdata[0][15]),
    .DIA14(narrow_wdata[0][14]), .DIA13(narrow_wdata[0][13]), .DIA12(narrow_wdata[0][12]),
    .DIA11(narrow_wdata[0][11]), .DIA10(narrow_wdata[0][10]), .DIA9(narrow_wdata[0][9]), .DIA8(narrow_wdata[0][8]),
    .DIA7(narrow_wdata[0][7]), .DIA6(narrow_wdata[0][6]), .DIA5(narrow_wdata[0][5]), .DIA4(narrow_wdata[0][4]),
    .DIA3(narrow_wdata[0][3]), .DIA2(narrow_wdata[0][2]), .DIA1(narrow_wdata[0][1]), .DIA0(narrow_wdata[0][0]),
    .DIB17(narrow_wdata[1][17]), .DIB16(narrow_wdata[1][16]), .DIB15(narrow_wdata[1][15]),
    .DIB14(narrow_wdata[1][14]), .DIB13(narrow_wdata[1][13]), .DIB12(narrow_wdata[1][12]),
    .DIB11(narrow_wdata[1][11]), .DIB10(narrow_wdata[1][10]), .DIB9(narrow_wdata[1][9]), .DIB8(narrow_wdata[1][8]),
    .DIB7(narrow_wdata[1][7]), .DIB6(narrow_wdata[1][6]), .DIB5(narrow_wdata[1][5]), .DIB4(narrow_wdata[1][4]),
    .DIB3(narrow_wdata[1][3]), .DIB2(narrow_wdata[1][2]), .DIB1(narrow_wdata[1][1]), .DIB0(narrow_wdata[1][0]),
    .ADA13(narrow_addr[0][9]), .ADA12(narrow_addr[0][8]), .ADA11(narrow_addr[0][7]), .ADA10(narrow_addr[0][6]),
    .ADA9(narrow_addr[0][5]), .ADA8(narrow_addr[0][4]), .ADA7(narrow_addr[0][3]), .ADA6(narrow_addr[0][2]),
    .ADA5(narrow_addr[0][1]), .ADA4(narrow_addr[0][0]), .ADA3(1'b0), .ADA2(1'b0),
    .ADA1(narrow_be[0][1]), .ADA0(narrow_be[0][0]),
    .ADB13(narrow_addr[1][9]), .ADB12(narrow_addr[1][8]), .ADB11(narrow_addr[1][7]), .ADB10(narrow_addr[1][6]),
    .ADB9(narrow_addr[1][5]), .ADB8(narrow_addr[1][4]), .ADB7(narrow_addr[1][3]), .ADB6(narrow_addr[1][2]),
    .ADB5(narrow_addr[1][1]), .ADB4(narrow_addr[1][0]), .ADB3(1'b0), .ADB2(1'b0),
    .ADB1(narrow_be[1][1]), .ADB0(narrow_be[1][0]),
    .CEA(narrow_ce[0]), .OCEA(1'b1), .CLKA(clk), .WEA(narrow_we[0]), .RSTA(narrow_rst),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(narrow_ce[1]), .OCEB(1'b1), .CLKB(clk), .WEB(narrow_we[1]), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(narrow_rdata[0][17]), .DOA16(narrow_rdata[0][16]), .DOA15(narrow_rdata[0][15]),
    .DOA14(narrow_rdata[0][14]), .DOA13(narrow_rdata[0][13]), .DOA12(narrow_rdata[0][12]),
    .DOA11(narrow_rdata[0][11]), .DOA10(narrow_rdata[0][10]), .DOA9(narrow_rdata[0][9]), .DOA8(narrow_rdata[0][8]),
    .DOA7(narrow_rdata[0][7]), .DOA6(narrow_rdata[0][6]), .DOA5(narrow_rdata[0][5]), .DOA4(narrow_rdata[0][4]),
    .DOA3(narrow_rdata[0][3]), .DOA2(narrow_rdata[0][2]), .DOA1(narrow_rdata[0][1]), .DOA0(narrow_rdata[0][0]),
    .DOB17(narrow_rdata[1][17]), .DOB16(narrow_rdata[1][16]), .DOB15(narrow_rdata[1][15]),
    .DOB14(narrow_rdata[1][14]), .DOB13(narrow_rdata[1][13]), .DOB12(narrow_rdata[1][12]),
    .DOB11(narrow_rdata[1][11]), .DOB10(narrow_rdata[1][10]), .DOB9(narrow_rdata[1][9]), .DOB8(narrow_rdata[1][8]),
    .DOB7(narrow_rdata[1][7]), .DOB6(narrow_rdata[1][6]), .DOB5(narrow_rdata[1][5]), .DOB4(narrow_rdata[1][4]),
    .DOB3(narrow_rdata[1][3]), .DOB2(narrow_rdata[1][2]), .DOB1(narrow_rdata[1][1]), .DOB0(narrow_rdata[1][0])
  );

  // REFERENCE
  logic [17:0] wide_rows   [1024];
  logic [17:0] narrow_rows [1024];
  logic [35:0] wide_want;
  logic [17:0] narrow_want [2];

  function automatic logic [17:0] merge(input logic [17:0] old, input logic [17:0] data, input logic [1:0] be);
    merge = old;
    if (be[0]) merge[8:0]  = data[8:0];
    if (be[1]) merge[17:9] = data[17:9];
  endfunction

  int errors = 0;
  int checked = 0;

  task automatic compare(input string what, input logic [35:0] got, input logic [35:0] want);
    checked++;
    if (got !== want) begin
      if (errors < 5) $display("FAIL %s at %0t: got %h, want %h", what, $time, got, want);
      errors++;
    end
  endtask

  initial begin
    for (int r = 0; r < 1024; r++) begin
      wide_rows[r]   = 18'd0;
      narrow_rows[r] = 18'd0;
    end
    for (int k = 0; k < 16; k++) begin
      wide_rows[k]        = FIRST[20*k +: 18];
      wide_rows[1008 + k] = LAST[20*k +: 18];
    end
    wide_want      = '0;
    narrow_want[0] = '0;
    narrow_want[1] = '0;
    wide_ren   = 1'b0;
    wide_rst   = 1'b0;
    wide_be    = '0;
    narrow_we  = '0;
    narrow_ce  = '0;
    narrow_rst = 1'b0;

    // INITIAL CONTENTS
    for (int a = 0; a < 512; a += 511) begin
      @(negedge clk);
      wide_raddr = 9'(a);
      wide_ren   = 1'b1;
      @(posedge clk);
      #1 compare("initial row pair", wide_rdata, {wide_rows[2*a + 1], wide_rows[2*a]});
    end

    // RANDOM TRAFFIC
    // Addresses are drawn from 16 rows, so reads often find recent writes.
    for (int n = 0; n < 6000; n++) begin
      @(negedge clk);
      wide_wdata = {$urandom, $urandom};
      wide_waddr = 9'($urandom_range(7));
      wide_be    = 4'($urandom);
      wide_raddr = 9'($urandom_range(7));
      wide_ren   = $urandom_range(3) != 0;
      wide_rst   = $urandom_range(15) == 0;
      for (int p = 0; p < 2; p++) begin
        narrow_wdata[p] = 18'($urandom);
        narrow_addr[p]  = 10'($urandom_range(15));
        narrow_be[p]    = 2'($urandom);
        narrow_we[p]    = $urandom_range(1);
        narrow_ce[p]    = $urandom_range(3) != 0;
      end
      if (narrow_addr[1] == narrow_addr[0]) narrow_addr[1] = narrow_addr[0] ^ 10'd1;

      // A write and a read of the same wide row pair in one cycle is left
      // out, because the cell does not define what the read returns.
      if (wide_waddr == wide_raddr && wide_ren) wide_raddr = wide_waddr ^ 9'd1;

      if (wide_rst)     wide_want = '0;
      else if (wide_ren) wide_want = {wide_rows[2*wide_raddr + 1], wide_rows[2*wide_raddr]};
      for (int p = 0; p < 2; p++)
        if (narrow_ce[p]) begin
          if (!narrow_we[p])   narrow_want[p] = narrow_rows[narrow_addr[p]];
          else if (p == 0)     narrow_want[p] = narrow_rows[narrow_addr[p]];
          else                 narrow_want[p] = merge(narrow_rows[narrow_addr[p]], narrow_wdata[p], narrow_be[p]);
        end

      @(posedge clk);
      if (wide_be[0]) wide_rows[2*wide_waddr][8:0]      = wide_wdata[8:0];
      if (wide_be[1]) wide_rows[2*wide_waddr][17:9]     = wide_wdata[17:9];
      if (wide_be[2]) wide_rows[2*wide_waddr + 1][8:0]  = wide_wdata[26:18];
      if (wide_be[3]) wide_rows[2*wide_waddr + 1][17:9] = wide_wdata[35:27];
      for (int p = 0; p < 2; p++)
        if (narrow_ce[p] && narrow_we[p])
          narrow_rows[narrow_addr[p]] = merge(narrow_rows[narrow_addr[p]], narrow_wdata[p], narrow_be[p]);

      #1;
      compare("wide read", wide_rdata, wide_want);
      compare("narrow port A", 36'(narrow_rdata[0]), 36'(narrow_want[0]));
      compare("narrow port B", 36'(narrow_rdata[1]), 36'(narrow_want[1]));

      // The asynchronous reset clears port A at once, between clock edges.
      if (n % 500 == 250) begin
        #1 narrow_rst = 1'b1;
        #1 compare("narrow asynchronous reset", 36'(narrow_rdata[0]), 36'd0);
        narrow_rst     = 1'b0;
        narrow_want[0] = '0;
      end
    end

    if (errors == 0) $display("PASS tb_dp16kd, %0d reads compared", checked);
    else $display("FAIL tb_dp16kd, %0d of %0d reads wrong", errors, checked);
    $finish;
  end

endmodule
