// Left shift with clamping, or right shift with halves rounded up.
module jc_rls_shift
  import jc_rls_pkg::*;
(
  input  step_t             value,    // 37 bits
  input  logic signed [7:0] amount,   // left when positive
  output shifted_t          result    // clamped to 38 bits
);

  // LEFT
  // The shift overflows when it is larger than the redundant sign bits of
  // the 38-bit value, 37 minus the length of its ones' complement magnitude.
  shifted_t   ext;
  logic [35:0] magnitude;
  logic [5:0] length;
  shifted_t   left;

  assign ext       = {value[36], value};
  assign magnitude = value[36] ? ~value[35:0] : value[35:0];

  always_comb begin
    length = '0;
    for (int i = 0; i < 36; i++)
      if (magnitude[i])
        length = 6'(i + 1);
  end

  always_comb begin
    left = ext <<< amount[5:0];
    if (amount > 8'(7'd37 - 7'(length)))
      left = value[36] ? {1'b1, {(XW-1){1'b0}}} : {1'b0, {(XW-1){1'b1}}};
  end

  // RIGHT
  // round(v, r) is ((v >> (r-1)) + 1) >> 1 with floor shifts.
  logic [5:0]       down;
  shifted_t         floor_part;
  logic signed [XW:0] bumped;

  always_comb begin
    logic [7:0] r;
    r = -amount - 8'sd1;
    down = (r > 8'd40) ? 6'd40 : r[5:0];
    floor_part = ext >>> down;
    bumped = {floor_part[XW-1], floor_part} + 1'b1;
  end

  assign result = (amount >= 0) ? left : shifted_t'(bumped >>> 1);

endmodule
