// Stand-in configuration and status of an estimator.
package jc_est_pkg;

  typedef struct packed {
    logic [4:0] forget_exp;
  } est_cfg_t;

  localparam est_cfg_t EST_CFG_DEFAULT = 5'd14;

  typedef struct packed {
    logic reacq;
    logic lag_move;
  } est_stat_t;

endpackage
