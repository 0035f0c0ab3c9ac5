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
  // which is ~amount, followed by (t + 1) >> 1. The value is placed 40 bits
  // up, so the shift is o + 40 = 8 * coarse + fine with fine = o[2:0]. The
  // first stage shifts by whole bytes and the second by the rest.

  // AMOUNT
  // Left shifts by 37 or more give zero or the clamp, exactly as a left
  // shift by 37 does, and right shifts by 37 or more give zero.
  logic signed [7:0] offset;
  logic              huge, far;
  logic [3:0]        coarse_next;
  logic [3:0]        coarse;          // bytes, 0 to 10
  logic [2:0]        fine_amount;

  always_comb begin
    offset = ~amount;
    huge   = !amount[7] && (amount[6] || (amount[5] && (amount[4] || amount[3] || (amount[2] && (amount[1] || amount[0])))));
    far    = !offset[7] && (offset[6] || (offset[5] && (offset[4] || offset[3] || offset[2])));
    if (huge)
      coarse_next = 4'd0;
    else if (far)
      coarse_next = 4'd10;
    else
      coarse_next = 4'(offset[6:3] + 4'd5);
  end

  always_ff @(posedge clk) begin
    coarse      <= coarse_next;
    fine_amount <= huge ? 3'd2 : offset[2:0];
  end

  // FIRST STAGE
  // The bits above the kept 45 (value[36:5 + 8 * coarse]) must equal the
  // sign. Each term compares up to three bits with the sign, and the terms
  // are kept because ABC otherwise builds separate all-zeros and all-ones
  // trees at twice the LUTs.
  logic signed [76:0]    aligned;
  logic signed [44:0]    part;
  logic [2:0]            fine;
  logic                  lost;
  logic                  negative;
  (* keep *) logic [3:0][2:0] same;   // within value[12 + 8g:5 + 8g]

  always_comb begin
    aligned = {value, 40'b0};
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 3; i++) begin
        same[g][i] = 1'b1;
        for (int b = 5 + 8 * g + 3 * i; b < 8 + 8 * g + 3 * i && b < 13 + 8 * g && b < 36; b++)
          if (value[b] != value[36])
            same[g][i] = 1'b0;
      end
  end

  always_ff @(posedge clk) begin
    part     <= 45'(aligned >>> {coarse, 3'b0});
    fine     <= fine_amount;
    negative <= value[36];
    lost     <= 1'b0;
    for (int g = 0; g < 4; g++)
      if (coarse <= 4'(g) && !(&same[g]))
        lost <= 1'b1;
  end

  // SECOND STAGE
  // The value fits when part[44:38 + fine] all equal the sign. Bit 38 of
  // the floor is then the sign as well, so it is taken from negative.
  logic signed [40:0] by_four;
  logic signed [38:0] by_two;
  logic               high_differs, low_differs;
  logic               clamp;
  logic               pick_upper, pick_lower;
  logic               round_bit;

  always_comb begin
    by_four = 41'(part >>> (fine[2] ? 4 : 0));
    by_two  = 39'(by_four >>> (fine[1] ? 2 : 0));

    high_differs = !fine[2] && part[44:41] != {4{negative}};
    low_differs  = (fine[1:0] == 2'd0 && by_four[38] != negative) || (!fine[1] && by_four[39] != negative)
                   || (fine[1:0] != 2'd3 && by_four[40] != negative);
    clamp = lost || high_differs || low_differs;

    // The last step takes the upper bit, the lower bit, or both selects
    // set to the clamp's bit, which every bit below the sign shares.
    pick_upper = clamp ? !negative : fine[0];
    pick_lower = clamp ? !negative : !fine[0];
    round_bit  = !clamp && (fine[0] ? by_two[1] : by_two[0]);
  end

  // ROUNDING
`ifdef VERILATOR
  // The testbenches take the same sum from plain logic, as for jc_rls_add.
  logic signed [38:0] floor_part;

  always_comb begin
    floor_part[38] = negative;
    for (int k = 1; k < 38; k++)
      floor_part[k] = (pick_upper && by_two[k+1]) || (pick_lower && by_two[k]) || (pick_upper && pick_lower);
    floor_part[0] = round_bit;
    result = 38'((floor_part + 39'sd1) >>> 1);
  end
`else
  // The last step of the second stage and the clamp sit in the LUTs of the
  // carry cells. Bits 1 to 37 use (C & A) | (D & B) | (C & D) with the two
  // picks on C and D, which is zero for C = D = 0, so the generate term is
  // zero and the chain only passes the round bit up. Bit 0 adds the one
  // (propagate !A, generate A) and bit 38 passes the sign.
  logic [39:0] upper, lower, sum;
  logic [20:0] carry;

  assign carry[0] = 1'b0;

  always_comb begin
    upper    = '0;
    lower    = '0;
    upper[0] = round_bit;
    for (int k = 1; k < 38; k++) begin
      upper[k] = by_two[k+1];
      lower[k] = by_two[k];
    end
    upper[38] = negative;
  end

  for (genvar i = 0; i < 40; i += 2) begin : g_slice
    localparam logic [15:0] INIT0 = (i == 0) ? 16'h55AA : (i == 38) ? 16'hAAAA : 16'hFCA0;
    localparam logic [15:0] INIT1 = (i == 38) ? 16'h0000 : 16'hFCA0;
    localparam bit          PLAIN = i == 0 || i == 38;

    CCU2C #(
      .INIT0     (INIT0),
      .INIT1     (INIT1),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[i/2]),
      .A0   (upper[i]),
      .B0   (lower[i]),
      .C0   (PLAIN ? 1'b0 : pick_upper),
      .D0   ((i == 0) ? 1'b1 : PLAIN ? 1'b0 : pick_lower),
      .A1   (upper[i+1]),
      .B1   (lower[i+1]),
      .C1   ((i == 38) ? 1'b0 : pick_upper),
      .D1   ((i == 38) ? 1'b0 : pick_lower),
      .S0   (sum[i]),
      .S1   (sum[i+1]),
      .COUT (carry[i/2+1])
    );
  end

  assign result = sum[38:1];
`endif

endmodule
