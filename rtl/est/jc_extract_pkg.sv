// Request and result formats of the shared extraction unit.
package jc_extract_pkg;
  import jc_rls_pkg::*;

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

endpackage
