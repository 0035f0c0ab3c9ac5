// ECP5 input cells of the link: edge clock, divider, lane delays and 4:1 gearing.
module jc_link_io
  import jc_link_pkg::*;
(
  input  logic                        link_clk_in,
  input  logic                        link_frame,
  input  logic [9:0]                  link_data,

  input  logic                        eclk_stop,
  input  logic                        cdiv_rst,
  input  logic                        iddr_rst,
  input  logic                        delay_loadn,
  input  logic                        delay_direction,
  input  logic [LINK_LANES-1:0]       delay_move,

  output logic                        link_clk,
  output logic [LINK_LANES-1:0][3:0]  nibble        // Q0 is first in time
);

  // EDGE CLOCK AND DIVIDER
  logic eclk;

  ECLKSYNCB eclk_sync (
    .ECLKI (link_clk_in),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) clock_divider (
    .CLKI    (eclk),
    .RST     (cdiv_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clk)
  );

  // LANES
  logic [LINK_LANES-1:0] pad;
  logic [LINK_LANES-1:0] delayed;

  assign pad = {link_frame, link_data};

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (pad[l]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[l]),
      .DIRECTION (delay_direction),
      .Z         (delayed[l]),
      .CFLAG     ()
    );

    IDDRX2F gearing (
      .D       (delayed[l]),
      .SCLK    (link_clk),
      .ECLK    (eclk),
      .RST     (iddr_rst),
      .ALIGNWD (1'b0),
      .Q0      (nibble[l][0]),
      .Q1      (nibble[l][1]),
      .Q2      (nibble[l][2]),
      .Q3      (nibble[l][3])
    );
  end

endmodule
