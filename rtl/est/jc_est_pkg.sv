// Settings of the lag correlator and the RLS estimator.
package jc_est_pkg;

  // CORRELATOR SETTINGS
  typedef struct packed {
    logic [21:0] energy_min;     // least reference L1 energy
    logic [9:0]  peak_min;       // least sign-correlation peak
    logic [1:0]  margin_shift;   // peak margin against lags two or more away
    logic [5:0]  rho1_max;       // largest lag-one measure, 64ths
    logic [5:0]  rho2_tol;       // lag-two distance from a single block, 64ths
  } corr_cfg_t;

  // Defaults are concatenations in field order, because Icarus does not take
  // named assignment patterns.
  localparam corr_cfg_t CORR_CFG_DEFAULT = {
    22'd16384,   // energy_min
    10'd128,     // peak_min
    2'd3,        // margin_shift
    6'd58,       // rho1_max
    6'd13        // rho2_tol
  };

  // ESTIMATOR SETTINGS
  typedef struct packed {
    logic [4:0]        lambda_shift;   // m in lambda = 1 - 2^-m, 10 to 16
    logic signed [5:0] p_bound_log2;   // P diagonal bound that stops forgetting
    logic signed [5:0] p_init_log2;    // P diagonal after a reset
    logic [5:0]        hold_windows;   // exciting windows fitted before release
    logic [1:0]        move_windows;   // windows beyond the threshold to move the lag
    logic [1:0]        reacq_windows;  // windows with a far peak to re-acquire
    logic [9:0]        move_threshold; // fractional delay, LSB 2^-10 sample
  } est_cfg_t;

  localparam est_cfg_t EST_CFG_DEFAULT = {
    5'd14,       // lambda_shift
    6'sd0,       // p_bound_log2
    -6'sd1,      // p_init_log2
    6'd16,       // hold_windows
    2'd2,        // move_windows
    2'd3,        // reacq_windows
    10'd614      // move_threshold
  };

  // ESTIMATOR STATUS
  typedef struct packed {
    logic       busy;        // a job is in progress
    logic [3:0] acquired;    // chain has acquired since power-up
    logic       job_end;     // pulse, last record of a job taken
    logic       reacq;       // pulse, a chain was reset in this job
    logic       lag_moved;   // pulse, a chain's lag moved in this job
    logic       rec_wait;    // a record waits for rec_ready
  } est_stat_t;

endpackage
