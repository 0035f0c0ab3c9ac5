// Behavioural model of the ECP5 DP16KD block RAM for simulation.
`timescale 1ns / 1ps
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter DIA17MUX = "DIA17", parameter DIA16MUX = "DIA16", parameter DIA15MUX = "DIA15", parameter DIA14MUX = "DIA14",
  parameter DIA13MUX = "DIA13", parameter DIA12MUX = "DIA12", parameter DIA11MUX = "DIA11", parameter DIA10MUX = "DIA10",
  parameter DIA9MUX = "DIA9", parameter DIA8MUX = "DIA8", parameter DIA7MUX = "DIA7", parameter DIA6MUX = "DIA6",
  parameter DIA5MUX = "DIA5", parameter DIA4MUX = "DIA4", parameter DIA3MUX = "DIA3", parameter DIA2MUX = "DIA2",
  parameter DIA1MUX = "DIA1", parameter DIA0MUX = "DIA0", parameter ADA13MUX = "ADA13", parameter ADA12MUX = "ADA12",
  parameter ADA11MUX = "ADA11", parameter ADA10MUX = "ADA10", parameter ADA9MUX = "ADA9", parameter ADA8MUX = "ADA8",
  parameter ADA7MUX = "ADA7", parameter ADA6MUX = "ADA6", parameter ADA5MUX = "ADA5", parameter ADA4MUX = "ADA4",
  parameter ADA3MUX = "ADA3", parameter ADA2MUX = "ADA2", parameter ADA1MUX = "ADA1", parameter ADA0MUX = "ADA0",
  parameter CEAMUX = "CEA", parameter OCEAMUX = "OCEA", parameter CLKAMUX = "CLKA", parameter WEAMUX = "WEA",
  parameter RSTAMUX = "RSTA", parameter CSA2MUX = "CSA2", parameter CSA1MUX = "CSA1", parameter CSA0MUX = "CSA0",
  parameter DOA17MUX = "DOA17", parameter DOA16MUX = "DOA16", parameter DOA15MUX = "DOA15", parameter DOA14MUX = "DOA14",
  parameter DOA13MUX = "DOA13", parameter DOA12MUX = "DOA12", parameter DOA11MUX = "DOA11", parameter DOA10MUX = "DOA10",
  parameter DOA9MUX = "DOA9", parameter DOA8MUX = "DOA8", parameter DOA7MUX = "DOA7", parameter DOA6MUX = "DOA6",
  parameter DOA5MUX = "DOA5", parameter DOA4MUX = "DOA4", parameter DOA3MUX = "DOA3", parameter DOA2MUX = "DOA2",
  parameter DOA1MUX = "DOA1", parameter DOA0MUX = "DOA0", parameter DIB17MUX = "DIB17", parameter DIB16MUX = "DIB16",
  parameter DIB15MUX = "DIB15", parameter DIB14MUX = "DIB14", parameter DIB13MUX = "DIB13", parameter DIB12MUX = "DIB12",
  parameter DIB11MUX = "DIB11", parameter DIB10MUX = "DIB10", parameter DIB9MUX = "DIB9", parameter DIB8MUX = "DIB8",
  parameter DIB7MUX = "DIB7", parameter DIB6MUX = "DIB6", parameter DIB5MUX = "DIB5", parameter DIB4MUX = "DIB4",
  parameter DIB3MUX = "DIB3", parameter DIB2MUX = "DIB2", parameter DIB1MUX = "DIB1", parameter DIB0MUX = "DIB0",
  parameter ADB13MUX = "ADB13", parameter ADB12MUX = "ADB12", parameter ADB11MUX = "ADB11", parameter ADB10MUX = "ADB10",
  parameter ADB9MUX = "ADB9", parameter ADB8MUX = "ADB8", parameter ADB7MUX = "ADB7", parameter ADB6MUX = "ADB6",
  parameter ADB5MUX = "ADB5", parameter ADB4MUX = "ADB4", parameter ADB3MUX = "ADB3", parameter ADB2MUX = "ADB2",
  parameter ADB1MUX = "ADB1", parameter ADB0MUX = "ADB0", parameter CEBMUX = "CEB", parameter OCEBMUX = "OCEB",
  parameter CLKBMUX = "CLKB", parameter WEBMUX = "WEB", parameter RSTBMUX = "RSTB", parameter CSB2MUX = "CSB2",
  parameter CSB1MUX = "CSB1", parameter CSB0MUX = "CSB0", parameter DOB17MUX = "DOB17", parameter DOB16MUX = "DOB16",
  parameter DOB15MUX = "DOB15", parameter DOB14MUX = "DOB14", parameter DOB13MUX = "DOB13", parameter DOB12MUX = "DOB12",
  parameter DOB11MUX = "DOB11", parameter DOB10MUX = "DOB10", parameter DOB9MUX = "DOB9", parameter DOB8MUX = "DOB8",
  parameter DOB7MUX = "DOB7", parameter DOB6MUX = "DOB6", parameter DOB5MUX = "DOB5", parameter DOB4MUX = "DOB4",
  parameter DOB3MUX = "DOB3", parameter DOB2MUX = "DOB2", parameter DOB1MUX = "DOB1", parameter DOB0MUX = "DOB0",
  parameter WID = 0,
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Only what synthesis makes of the design is modelled: ports of 9 or 18
  // bits, or the 36-bit pseudo dual port with A writing and B reading, no
  // output register, chip select decode 0b000, and every control pin used as
  // it is except an inverted clock. Anything else stops the simulation.
  initial
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) ||
          ((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18))) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        (RESETMODE != "SYNC" && RESETMODE != "ASYNC") ||
        CEAMUX != "CEA" || WEAMUX != "WEA" || RSTAMUX != "RSTA" || CEBMUX != "CEB" || WEBMUX != "WEB" ||
        RSTBMUX != "RSTB" || (CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD model: unsupported parameters");

  // ARRAY
  // 1,024 rows of 18 bits. Each INITVAL word holds 16 rows, one in every
  // 20 bits.
  localparam [64*320-1:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] rows [0:1023];

  initial
    for (int r = 0; r < 1024; r++) rows[r] = INITIAL[r / 16 * 320 + r % 16 * 20 +: 18];

  // PINS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
                     DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
                     DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clka = CLKA ^ (CLKAMUX == "INV");
  wire        clkb = CLKB ^ (CLKBMUX == "INV");
  wire        sela = !(CSA2 | CSA1 | CSA0);
  wire        selb = !(CSB2 | CSB1 | CSB0);
  wire        rsta_async = RESETMODE == "ASYNC" && RSTA;
  wire        rstb_async = RESETMODE == "ASYNC" && RSTB;
  reg  [17:0] doa = 18'd0;
  reg  [17:0] dob = 18'd0;
  reg  [17:0] dob_low = 18'd0;    // DOA of the 36-bit read

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = DATA_WIDTH_B == 36 ? dob_low : doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = dob;

  // WRITE MERGE
  // A port of 18 bits takes byte enables on AD1 and AD0, a port of 9 bits
  // writes the half row that AD3 selects.
  function automatic [17:0] merge(input integer width, input [13:0] address, input [17:0] old, input [17:0] data);
    merge = old;
    if (width == 18) begin
      if (address[0]) merge[8:0]  = data[8:0];
      if (address[1]) merge[17:9] = data[17:9];
    end else if (address[3]) merge[17:9] = data[8:0];
    else                      merge[8:0]  = data[8:0];
  endfunction

  function automatic [17:0] pick(input integer width, input [13:0] address, input [17:0] row);
    if (width == 18)      pick = row;
    else if (address[3]) pick = {9'd0, row[17:9]};
    else                  pick = {9'd0, row[8:0]};
  endfunction

  function automatic [9:0] row_of(input integer width, input [13:0] address);
    row_of = width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  // PORT A
  // In the 36-bit mode A only writes, two rows at once, with byte enables on
  // AD3 to AD0 for DIB[17:9], DIB[8:0], DIA[17:9] and DIA[8:0].
  always @(posedge clka or posedge rsta_async)
    if (DATA_WIDTH_A == 36) begin
      if (CEA && WEA && sela) begin
        if (ada[0]) rows[row_of(36, ada)][8:0]      <= dia[8:0];
        if (ada[1]) rows[row_of(36, ada)][17:9]     <= dia[17:9];
        if (ada[2]) rows[row_of(36, ada) + 1][8:0]  <= dib[8:0];
        if (ada[3]) rows[row_of(36, ada) + 1][17:9] <= dib[17:9];
      end
    end else if (RSTA) begin
      doa <= 18'd0;
    end else if (CEA && sela) begin
      if (WEA) begin
        rows[row_of(18, ada)] <= merge(DATA_WIDTH_A, ada, rows[row_of(18, ada)], dia);
        if (WRITEMODE_A == "WRITETHROUGH")
          doa <= pick(DATA_WIDTH_A, ada, merge(DATA_WIDTH_A, ada, rows[row_of(18, ada)], dia));
        else if (WRITEMODE_A == "READBEFOREWRITE")
          doa <= pick(DATA_WIDTH_A, ada, rows[row_of(18, ada)]);
      end else begin
        doa <= pick(DATA_WIDTH_A, ada, rows[row_of(18, ada)]);
      end
    end

  // PORT B
  // In the 36-bit mode B only reads, the lower row on DOA and the upper on
  // DOB.
  always @(posedge clkb or posedge rstb_async)
    if (RSTB) begin
      dob     <= 18'd0;
      dob_low <= 18'd0;
    end else if (CEB && selb) begin
      if (DATA_WIDTH_B == 36) begin
        dob_low <= rows[row_of(36, adb)];
        dob     <= rows[row_of(36, adb) + 1];
      end else if (WEB) begin
        rows[row_of(18, adb)] <= merge(DATA_WIDTH_B, adb, rows[row_of(18, adb)], dib);
        if (WRITEMODE_B == "WRITETHROUGH")
          dob <= pick(DATA_WIDTH_B, adb, merge(DATA_WIDTH_B, adb, rows[row_of(18, adb)], dib));
        else if (WRITEMODE_B == "READBEFOREWRITE")
          dob <= pick(DATA_WIDTH_B, adb, rows[row_of(18, adb)]);
      end else begin
        dob <= pick(DATA_WIDTH_B, adb, rows[row_of(18, adb)]);
      end
    end

endmodule
