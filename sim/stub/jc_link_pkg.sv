// Stand-in configuration and status of the link receiver.
package jc_link_pkg;

  typedef struct packed {
    logic hold;
  } link_cfg_t;

  localparam link_cfg_t LINK_CFG_DEFAULT = '0;

  typedef struct packed {
    logic clk_present;
    logic locked;
  } link_stat_t;

endpackage
