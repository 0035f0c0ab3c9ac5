// Left shift with clamping, or right shift with halves rounded up, in two stages.
module jc_rls_shift
  import jc_rls_pkg::*;
(
  input  logic              clk,
  input  step_t             value,    // 37 bits
  input  logic signed [7:0] amount,   // left when positive, a cycle ahead of value
  output shifted_t          result    // clamped to 38 bits, a cycle after value
);

  // Both directions are one floor shift to the right by o = -amount - 1,
  // which is ~amount, followed by (t + 1) >> 1. For a left shift t is even,
  // so the step drops only the extra bit. o = 8q + f, the first stage shifts
  // by 8q either way and the second to the right by f.
  localparam int SW1 = 46;

  // AMOUNT
  // The amount is decoded in the cycle before the value arrives, so that the
  // first stage starts from registered selects. The limits are bit tests,
  // huge is amount >= 39 and far is offset >= 40.
  // The coarse step is kept as a direction and a count of bytes, so the
  // first stage needs no negation.
  logic signed [7:0] offset;
  logic              huge_next, far_next;
  logic signed [3:0] coarse_next;
  logic              left;      // coarse step to the left
  logic [2:0]        bytes;     // its length, 0 to 5
  logic [2:0]        fine_amount;
  logic              huge;      // left by 39 or more

  always_comb begin
    offset    = ~amount;
    huge_next = !amount[7] && (amount[6] || (amount[5] && (amount[4] || amount[3] || &amount[2:0])));
    far_next  = !offset[7] && (offset[6] || (offset[5] && (offset[4] || offset[3])));
    if (huge_next)
      offset = -8'sd39;
    else if (far_next)
      offset = 8'sd39;
    coarse_next = 4'(offset >>> 3);
  end

  always_ff @(posedge clk) begin
    huge        <= huge_next;
    left        <= coarse_next[3];
    bytes       <= coarse_next[3] ? 3'(-coarse_next) : 3'(coarse_next);
    fine_amount <= offset[2:0];
  end

  // FIRST STAGE
  logic signed [SW1-1:0] ext;
  logic [5:0]            keeps;     // keeps[k]: top 8k+1 bits of ext equal

  always_comb begin
    ext = SW1'(value);
    for (int k = 0; k < 6; k++) begin
      keeps[k] = 1'b1;
      for (int b = SW1 - 1 - 8 * k; b < SW1 - 1; b++)
        if (ext[b] != ext[SW1-1])
          keeps[k] = 1'b0;
    end
  end

  logic signed [SW1-1:0] coarse;
  logic [2:0]            fine;
  logic                  lost;
  logic                  negative;

  always_ff @(posedge clk) begin
    negative <= value[36];
    fine     <= fine_amount;
    if (huge)
      lost <= value != '0;
    else if (left)
      lost <= !keeps[bytes];
    else
      lost <= 1'b0;
    if (left)
      coarse <= ext <<< (8 * int'(bytes));
    else
      coarse <= ext >>> (8 * int'(bytes));
  end

  // SECOND STAGE
  // The value fits when the bits from 38 + fine up are all equal.
  logic signed [38:0]    floor_part;
  logic [7:0]            equal_from;   // equal_from[f]: coarse[45:38+f] equal
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0]    bumped;       // the result is bits 38 to 1
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic equal;
    equal = 1'b1;
    equal_from[7] = 1'b1;
    for (int f = 6; f >= 0; f--) begin
      equal = equal && coarse[38+f] == coarse[SW1-1];
      equal_from[f] = equal;
    end
    floor_part = 39'(coarse >>> fine);
    bumped = floor_part + 39'sd1;
    if (lost || !equal_from[fine])
      result = negative ? {1'b1, {(XW-1){1'b0}}} : {1'b0, {(XW-1){1'b1}}};
    else
      result = bumped[38:1];
  end

endmodule
