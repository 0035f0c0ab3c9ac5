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
  // Shift by the multiple of 8. A left shift by 8k loses nothing when the
  // top 8k+1 bits of the 38-bit value are all equal.
  shifted_t   ext;
  logic [5:0] down;
  logic [4:0] keeps;   // keeps[k]: top 8k+1 bits equal

  assign ext = {value[36], value};

  always_comb begin
    logic [7:0] r;
    r = -amount - 8'sd1;
    down = (r > 8'd40) ? 6'd40 : r[5:0];
    for (int k = 0; k < 5; k++) begin
      keeps[k] = 1'b1;
      for (int b = XW - 1 - 8 * k; b < XW - 1; b++)
        if (ext[b] != ext[XW-1])
          keeps[k] = 1'b0;
    end
  end

  shifted_t   coarse;
  logic [2:0] fine;
  logic       left;
  logic       lost;
  logic       negative;

  always_ff @(posedge clk) begin
    left     <= amount >= 0;
    negative <= value[36];
    if (amount[7:6] != 2'b00 || amount[5:3] > 3'd4)
      lost <= value != '0;
    else
      lost <= !keeps[amount[5:3]];
    if (amount >= 0) begin
      coarse <= ext <<< {amount[5:3], 3'b000};
      fine   <= amount[2:0];
    end else begin
      coarse <= ext >>> {down[5:3], 3'b000};
      fine   <= down[2:0];
    end
  end

  // SECOND STAGE
  // The fine left shift loses nothing when the top fine+1 bits of the coarse
  // result are all equal. round(v, r) is ((v >> (r-1)) + 1) >> 1 with floor
  // shifts.
  logic signed [XW:0] bumped;
  logic               over;

  always_comb begin
    shifted_t floor_part;
    over = lost;
    for (int b = XW - 8; b < XW - 1; b++)
      if (b >= XW - 1 - int'(fine) && coarse[b] != coarse[XW-1])
        over = 1'b1;
    floor_part = coarse >>> fine;
    bumped = {floor_part[XW-1], floor_part} + 1'b1;
    if (left)
      result = over ? (negative ? {1'b1, {(XW-1){1'b0}}} : {1'b0, {(XW-1){1'b1}}})
                    : shifted_t'(coarse <<< fine);
    else
      result = shifted_t'(bumped >>> 1);
  end

endmodule
