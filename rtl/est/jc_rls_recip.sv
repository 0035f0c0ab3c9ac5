// Reciprocal of the RLS denominator by seed table and one Newton step.
module jc_rls_recip
  import jc_rls_pkg::*;
#(
  parameter SEED_FILE = "rtl/est/jc_rls_seed.hex"
) (
  input  logic              clk,
  input  logic [2:0]        phase,
  input  logic signed [34:0] gamma,     // scaled by 2^-(A-17), update cycle 10, phase 3
  input  product_t          product,    // multiplier products, cycles 14 and 16
  output operand_t          n1_seed,    // operands of g*r0, cycle 12
  output operand_t          n1_mant,
  output operand_t          n2_seed,    // operands of r0*d, cycle 14
  output operand_t          n2_step,
  output operand_t          r_now,      // reciprocal, cycle 16
  output logic [3:0]        k_shift     // eg + 1, 0 to 11, cycles 11 to 17
);

  // LEADING ONE
  // In the scaled gamma the floor 2^(A-1) is 2^16 and the leading one of a
  // legal gamma lies in bits 16 to 27, so p - A is the lead over 17. A lead
  // of 8 or more is taken as a step of eight here, which keeps the mantissa
  // shift below at eight places.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] gamma_q;   // the mantissa is bits 23 to 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]         lead;      // leading one less 16, modulo 8
  logic               floor_hit;

  always_ff @(posedge clk)
    if (phase == 3'd3) begin
      logic [3:0] t;
      t = '0;
      for (int b = 1; b < 12; b++)
        if (gamma[16+b])
          t = 4'(b);
      if (gamma[34:28] != '0)
        t = 4'd11;
      floor_hit <= gamma[34] || gamma[34:16] == '0;
      lead      <= t[2:0];
      k_shift   <= (gamma[34] || gamma[34:16] == '0) ? 4'd0 : t;
      gamma_q   <= (gamma[34:24] != '0) ? gamma >>> 8 : gamma;
    end

  // MANTISSA AND SEED
  // The seed address comes straight from the shifter, so the block RAM's own
  // address register is this stage's register.
  logic [16:0] mant;
  logic [16:0] mant_q;
  logic [15:0] seed_q;
  logic [15:0] seed_hold;

  (* ram_style = "block" *) logic [15:0] seed_rom [1024];
  initial $readmemh(SEED_FILE, seed_rom);

  always_comb
    if (floor_hit)
      mant = 17'h10000;
    else
      mant = 17'(gamma_q[23:0] >> lead);

  always_ff @(posedge clk)
    seed_q <= seed_rom[mant[15:6]];

  always_ff @(posedge clk)
    if (phase == 3'd4)
      mant_q <= mant;

  always_ff @(posedge clk)
    if (phase == 3'd5)
      seed_hold <= seed_q;

  assign n1_seed = operand_t'(seed_q);
  assign n1_mant = operand_t'(mant_q);

  // NEWTON STEP
  // d = round(2^33 - g*r0, 16), then r = round(r0*d, 16).
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] diff;   // d is bits 33 to 16
  /* verilator lint_on UNUSEDSIGNAL */

  assign diff    = 37'sh2_0000_8000 - 37'(product);
  assign n2_seed = operand_t'(seed_hold);
  assign n2_step = operand_t'(diff[33:16]);
  assign r_now   = operand_t'((37'(product) + 37'sh8000) >>> 16);

endmodule
