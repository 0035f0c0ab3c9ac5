// Stand-in configuration and status of a chain group.
package jc_group_pkg;

  typedef struct packed {
    logic [15:0] timeout;
  } group_cfg_t;

  localparam group_cfg_t GROUP_CFG_DEFAULT = 16'd3687;

  typedef struct packed {
    logic accepted;
    logic drop_busy;
  } group_stat_t;

endpackage
