// Behavioural model of the ECP5 MULT18X18D multiplier for simulation.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  // Only what the design uses is modelled: signed operands, input registers
  // on CLK0 with CE0 and RST0, no pipeline or output register, no shift
  // chains. Anything else stops the simulation.
  initial
    if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
        (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
        REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" ||
        REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_INPUTA_RST != "RST0" ||
        REG_INPUTB_RST != "RST0" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D model: unsupported parameters");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  reg  [17:0] a_q, b_q;
  reg         signed_a_q, signed_b_q;

  always @(posedge CLK0)
    if (RST0) begin
      a_q        <= 18'd0;
      b_q        <= 18'd0;
      signed_a_q <= 1'b0;
      signed_b_q <= 1'b0;
    end else if (CE0) begin
      a_q        <= a;
      b_q        <= b;
      signed_a_q <= SIGNEDA;
      signed_b_q <= SIGNEDB;
    end

  wire [17:0] a_use = (REG_INPUTA_CLK == "CLK0") ? a_q : a;
  wire [17:0] b_use = (REG_INPUTB_CLK == "CLK0") ? b_q : b;
  wire        a_signed = (REG_INPUTA_CLK == "CLK0") ? signed_a_q : SIGNEDA;
  wire        b_signed = (REG_INPUTB_CLK == "CLK0") ? signed_b_q : SIGNEDB;
  wire signed [36:0] a_ext = {{19{a_signed & a_use[17]}}, a_use};
  wire signed [36:0] b_ext = {{19{b_signed & b_use[17]}}, b_use};
  wire signed [36:0] full  = a_ext * b_ext;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = full[35:0];

endmodule
