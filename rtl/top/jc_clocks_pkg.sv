// Software resets and status of the clock and reset unit.
package jc_clocks_pkg;

  // SOFTWARE RESETS, ctl_clk levels, held while set
  typedef struct packed {
    logic est;
    logic cor;
    logic eth;
  } clocks_cfg_t;

  localparam clocks_cfg_t CLOCKS_CFG_DEFAULT = '0;

  // STATUS, ctl_clk levels
  typedef struct packed {
    logic ref_locked;
    logic eth_locked;
    logic ref_lost;       // reference PLL lost lock since the board reset
    logic est_reset;      // domain reset asserted, ctl side of its crossings included
    logic cor_reset;
    logic eth_reset;
  } clocks_stat_t;

endpackage
