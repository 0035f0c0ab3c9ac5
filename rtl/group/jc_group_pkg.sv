// Configuration, status and internal types of one group of four chains.
package jc_group_pkg;

  localparam int HALVES      = 8;                 // four chains, two halves
  localparam int EVENT_SLOTS = 8;                 // event queue, one per half

  localparam logic [15:0] TIMEOUT_DEFAULT = 16'd3687;   // 40 us of est_clk

  // HALF STATE
  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_WRITING,
    HALF_READY,
    HALF_CORRELATING,
    HALF_WAITING,
    HALF_ESTIMATING
  } half_state_t;

  // CORRELATOR RESULT OF ONE WINDOW
  typedef struct packed {
    logic signed [6:0] rho1_re;   // signed parts of 64 r1 / r0, at most 63
    logic signed [6:0] rho1_im;
    logic              excite;
    logic              peak_far;
    logic [7:0]        peak_lag;
  } corr_result_t;

  // CONFIGURATION
  typedef struct packed {
    logic [21:0] energy_min;
    logic [9:0]  peak_min;
    logic [1:0]  margin_shift;
    logic [5:0]  rho1_max;
    logic [5:0]  rho2_tol;
  } corr_cfg_t;

  typedef struct packed {
    logic [15:0] timeout;      // cycles from an event's first start to its timeout
    corr_cfg_t   corr;
  } group_cfg_t;

  // Defaults written as a concatenation in field order, because Icarus does
  // not take named assignment patterns.
  localparam group_cfg_t GROUP_CFG_DEFAULT = {
    TIMEOUT_DEFAULT,                                   // timeout
    22'd16384, 10'd128, 2'd3, 6'd58, 6'd13             // energy_min, peak_min, margin_shift, rho1_max, rho2_tol
  };

  // STATUS
  typedef struct packed {
    logic       accepted;
    logic       drop_busy;
    logic       drop_stale;
    logic       drop_duplicate;
    logic       drop_carrier;
    logic       failed;
    logic       closed_timeout;
    logic       closed_empty;
    logic       partial;
    logic [3:0] free_halves;
    logic [3:0] queued;
  } group_stat_t;

endpackage
