// Types and rounding steps of the RLS datapath.
package jc_rls_pkg;

  // WIDTHS
  localparam int SW = 12;   // sample
  localparam int OW = 18;   // multiplier operand
  localparam int MW = 36;   // P mantissa word
  localparam int HW = 32;   // tap
  localparam int WW = 44;   // reference power and lag-one sums
  localparam int XW = 38;   // clamped P and tap steps

  typedef logic signed [SW-1:0] sample_t;
  typedef logic signed [OW-1:0] operand_t;
  typedef logic signed [MW-1:0] mword_t;
  typedef logic signed [HW-1:0] tap_t;
  typedef logic signed [WW-1:0] sum_t;
  typedef logic signed [35:0]   product_t;
  typedef logic signed [31:0]   part_t;
  typedef logic signed [36:0]   step_t;
  typedef logic signed [XW-1:0] shifted_t;
  typedef logic signed [39:0]   wide_t;

  typedef struct packed {
    sample_t re;
    sample_t im;
  } csample_t;

  // P STATE OF ONE CHAIN
  // Upper triangle, P = M * 2^(E-34). Group 0 is p00, p01, group 1 p02, p11,
  // group 2 p12, p22, in the order the update writes them.
  typedef struct packed {
    mword_t p00;
    mword_t p01r;
    mword_t p01i;
    mword_t p02r;
    mword_t p11;
    mword_t p02i;
    mword_t p12r;
    mword_t p22;
    mword_t p12i;
  } pstate_t;

  typedef struct packed {
    tap_t h0r;
    tap_t h0i;
    tap_t h1r;
    tap_t h1i;
    tap_t h2r;
    tap_t h2i;
  } taps_t;

  typedef struct packed {
    sum_t w;
    sum_t cr;
    sum_t ci;
  } spectrum_t;

  // SHARED EXTRACTION UNIT
  typedef struct packed {
    taps_t             taps;
    spectrum_t         spectrum;
    logic signed [7:0] lag;
  } ext_req_t;

  // Every field reads zero when the fit is void.
  typedef struct packed {
    logic               valid;      // tap sum has a positive magnitude
    logic signed [15:0] gain;       // dB, LSB 2^-10
    logic signed [15:0] phase;      // binary angle, 2^16 per turn
    logic signed [15:0] delay;      // samples, LSB 2^-10, lag included
    logic signed [12:0] fraction;   // corrected fractional delay, Q1.12
  } ext_result_t;

  // SLOT KINDS
  // Every slot passes its chain's state through the update units. Only a run
  // slot changes it by the data, the others hold, load or move it.
  typedef enum logic [2:0] {
    SLOT_HOLD   = 3'd0,
    SLOT_RUN    = 3'd1,
    SLOT_INIT   = 3'd2,
    SLOT_RENORM = 3'd3,   // P scaled by 2^-shift
    SLOT_LAG_UP = 3'd4,   // lag grows by one, tap i takes tap i+1
    SLOT_LAG_DN = 3'd5,   // lag shrinks by one, tap i takes tap i-1
    SLOT_CLEAR  = 3'd6    // W and C cleared after a change of load, the rest held
  } slot_kind_t;

  typedef struct packed {
    slot_kind_t        kind;
    logic signed [7:0] exponent;   // E of the chain during this slot
    logic signed [6:0] shift;      // renormalization, right when positive
  } slot_t;

  // ROUNDING
  function automatic logic signed [63:0] round_shift(input logic signed [63:0] v, input int s);
    if (s <= 0)
      return v;
    return (v + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic logic signed [63:0] saturate(input logic signed [63:0] v, input int bits);
    logic signed [63:0] high;
    high = (64'sd1 <<< (bits - 1)) - 64'sd1;
    if (v > high)
      return high;
    if (v < -high - 64'sd1)
      return -high - 64'sd1;
    return v;
  endfunction

  // NARROW ROUNDING STEPS
  // Same integers as round_shift and saturate, at the widths the values have.
  // They drop low bits on purpose.
  /* verilator lint_off UNUSEDSIGNAL */
  // Saturation tests look at the bits above the result, not at comparators,
  // to keep them off the carry chains.
  function automatic operand_t sat_op19(input logic signed [18:0] v);
    if (v[18] != v[17])
      return {v[18], {17{!v[18]}}};
    return v[17:0];
  endfunction

  // Adding the half below the cut only carries the bit just below it, so
  // the increment is as wide as the result.
  function automatic operand_t p_op(input mword_t m);
    return sat_op19(19'({m[35], m[35:18]}) + {18'd0, m[17]});
  endfunction

  function automatic operand_t h_op(input tap_t h);
    return sat_op19(19'({h[31], h[31:14]}) + {18'd0, h[13]});
  endfunction

  // round(y 2^14 - fit, 9) into 18 bits
  function automatic operand_t e_op(input sample_t y, input logic signed [33:0] fit);
    logic signed [35:0] d;
    d = {{10{y[11]}}, y, 14'd256} - 36'(fit);   // y 2^14 + 2^8 - fit
    if (d[35:26] != {10{d[35]}})
      return {d[35], {17{!d[35]}}};
    return d[26:9];
  endfunction

  // round(v, s) for s in 0..15, where the result fits 18 bits, as
  // (((2v) >> s) + 1) >> 1, which also gives v at s = 0
  function automatic operand_t pi_op(input logic signed [31:0] v, input logic [3:0] s);
    logic signed [32:0] t;
    logic signed [18:0] u;
    t = {v, 1'b0};
    t = t >>> s;
    u = t[18:0] + 19'sd1;
    return u[18:1];
  endfunction

  // sat_18(round(v, 16 + eg)) for eg in -1..10, as ((v >> (15 + eg)) + 1) >> 1.
  // The rounding is apart from the shift, so that a datapath can shift in
  // steps.
  function automatic operand_t k_round(input logic signed [21:0] t);
    logic signed [22:0] u;
    u = 23'(t) + 23'sd1;
    if (u[22:18] != {5{u[22]}})
      return {u[22], {17{!u[22]}}};
    return u[18:1];
  endfunction

  // The rest of the shift by eg + 1 once its step of eight has been taken
  function automatic operand_t k_op(input product_t v, input logic [2:0] rest);
    logic signed [21:0] t;
    t = v[35:14];
    return k_round(t >>> rest);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Ones' complement magnitude
  function automatic logic [31:0] ones_mag(input logic signed [31:0] v);
    return v[31] ? ~v : v;
  endfunction

endpackage
