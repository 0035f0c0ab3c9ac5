// Stand-in configuration and status of the correction transmitter and the UDP streamer.
package jc_out_pkg;

  typedef struct packed {
    logic enable;
  } cor_cfg_t;

  localparam cor_cfg_t COR_CFG_DEFAULT = 1'b1;

  typedef struct packed {
    logic sent;
  } cor_stat_t;

  typedef struct packed {
    logic est_enable;
  } udp_cfg_t;

  localparam udp_cfg_t UDP_CFG_DEFAULT = '0;

  typedef struct packed {
    logic active;
  } udp_stat_t;

endpackage
