// Left shift with clamping, or right shift with halves rounded up, in two stages.
module jc_rls_shift
  import jc_rls_pkg::*;
(
  input  logic              clk,
  input  step_t             value,    // 37 bits
  input  logic signed [7:0] amount,   // left when positive, registered
  output shifted_t          result    // clamped to 38 bits, one cycle later
);

  // FIRST STAGE
  // Shift by the multiple of 8 and find whether a left shift overflows, which
  // is when it is larger than the redundant sign bits of the 38-bit value.
  shifted_t    ext;
  logic [35:0] magnitude;
  logic [5:0]  length;
  logic [5:0]  down;

  assign ext       = {value[36], value};
  assign magnitude = value[36] ? ~value[35:0] : value[35:0];

  always_comb begin
    logic [7:0] r;
    length = '0;
    for (int i = 0; i < 36; i++)
      if (magnitude[i])
        length = 6'(i + 1);
    r = -amount - 8'sd1;
    down = (r > 8'd40) ? 6'd40 : r[5:0];
  end

  shifted_t   coarse;
  logic [2:0] fine;
  logic       left;
  logic       over;
  logic       negative;

  always_ff @(posedge clk) begin
    left     <= amount >= 0;
    negative <= value[36];
    over     <= amount > 8'(7'd37 - 7'(length));
    if (amount >= 0) begin
      coarse <= ext <<< {amount[5:3], 3'b000};
      fine   <= amount[2:0];
    end else begin
      coarse <= ext >>> {down[5:3], 3'b000};
      fine   <= down[2:0];
    end
  end

  // SECOND STAGE
  // round(v, r) is ((v >> (r-1)) + 1) >> 1 with floor shifts.
  logic signed [XW:0] bumped;

  always_comb begin
    shifted_t floor_part;
    floor_part = coarse >>> fine;
    bumped = {floor_part[XW-1], floor_part} + 1'b1;
    if (left)
      result = over ? (negative ? {1'b1, {(XW-1){1'b0}}} : {1'b0, {(XW-1){1'b1}}})
                    : shifted_t'(coarse <<< fine);
    else
      result = shifted_t'(bumped >>> 1);
  end

endmodule
