// Left shift with clamping, or right shift with halves rounded up.
module jc_rls_shift
  import jc_rls_pkg::*;
(
  input  logic signed [XW-2:0] value,    // 37 bits
  input  logic signed [7:0]    amount,   // left when positive
  output logic signed [XW-1:0] result    // clamped to 38 bits
);

  // LEFT
  // The shift overflows when it is larger than the redundant sign bits of
  // the 38-bit value.
  logic signed [XW-1:0] ext;
  logic [5:0]           spare;
  logic signed [XW-1:0] left;
  logic                 over;

  assign ext = {value[XW-2], value};

  always_comb begin
    spare = 6'd0;
    for (int i = XW-2; i >= 0; i--)
      if (ext[i] == ext[XW-1] && spare == 6'(XW-2-i))
        spare = 6'(XW-1-i);
  end

  always_comb begin
    over = amount > $signed({2'b0, spare});
    left = ext <<< amount[5:0];
    if (over)
      left = value[XW-2] ? {1'b1, {(XW-1){1'b0}}} : {1'b0, {(XW-1){1'b1}}};
  end

  // RIGHT
  // round(v, r) is ((v >> (r-1)) + 1) >> 1 with floor shifts.
  logic [6:0]           down;
  logic signed [XW-1:0] floor_part;
  logic signed [XW:0]   bumped;

  always_comb begin
    down = 7'(-amount) - 7'd1;
    if (down > 7'd40)
      down = 7'd40;
    floor_part = ext >>> down;
    bumped = {floor_part[XW-1], floor_part} + 1'b1;
  end

  assign result = (amount >= 0) ? left : XW'(bumped >>> 1);

endmodule
