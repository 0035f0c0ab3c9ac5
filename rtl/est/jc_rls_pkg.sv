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

  // SLOT KINDS
  // Every slot passes its chain's state through the update units. Only a run
  // slot changes it by the data, the others hold, load or move it.
  typedef enum logic [2:0] {
    SLOT_HOLD   = 3'd0,
    SLOT_RUN    = 3'd1,
    SLOT_INIT   = 3'd2,
    SLOT_RENORM = 3'd3,   // P scaled by 2^-shift
    SLOT_LAG_UP = 3'd4,   // lag grows by one, tap i takes tap i+1
    SLOT_LAG_DN = 3'd5    // lag shrinks by one, tap i takes tap i-1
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

  // Ones' complement magnitude
  function automatic logic [31:0] ones_mag(input logic signed [31:0] v);
    return v[31] ? ~v : v;
  endfunction

endpackage
