// Register map, placeholder unit structs and TDD time of the control unit.
package jc_ctl_pkg;

  // SPI FRAME
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  // STATUS BYTE BITS
  localparam int ST_LINK  = 0;
  localparam int ST_EST   = 1;
  localparam int ST_CTL   = 2;
  localparam int ST_COR   = 3;
  localparam int ST_ETH   = 4;
  localparam int ST_TABLE = 5;
  localparam int ST_IRQ   = 6;
  localparam int ST_ERROR = 7;

  // REFUSAL CAUSES
  typedef enum logic [2:0] {
    CAUSE_NONE      = 3'd0,
    CAUSE_NOT_READY = 3'd1,   // domain in reset or its configuration not yet re-sent
    CAUSE_BUSY      = 3'd2,   // handshake, table or MDIO busy
    CAUSE_UNMAPPED  = 3'd3,   // no register, or a write to a read-only one
    CAUSE_LATE      = 3'd4,   // read data not ready when its first bit was due
    CAUSE_SHORT     = 3'd5,   // frame ended inside a write word
    CAUSE_COMMAND   = 3'd6    // unknown command byte
  } cause_t;

  // GLOBAL REGISTERS
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_VERSION     = 16'h0001;
  localparam logic [15:0] A_STATUS      = 16'h0002;
  localparam logic [15:0] A_SOFT_RESET  = 16'h0003;
  localparam logic [15:0] A_IRQ_ENABLE  = 16'h0004;
  localparam logic [15:0] A_IRQ_STATUS  = 16'h0005;
  localparam logic [15:0] A_HEALTH      = 16'h0006;
  localparam logic [15:0] A_SCRATCH     = 16'h0007;
  localparam logic [15:0] A_ERROR_INFO  = 16'h0008;

  localparam logic [31:0] ID_VALUE      = 32'h4A43_414C;   // "JCAL"
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // LINK REGISTERS
  localparam logic [15:0] A_LINK_CONTROL    = 16'h0100;
  localparam logic [15:0] A_LINK_LOSS_LIMIT = 16'h0101;
  localparam logic [15:0] A_LINK_STATUS     = 16'h0102;
  localparam logic [15:0] A_LINK_DELAY      = 16'h0108;   // ten lanes, 0x0108 to 0x0111
  localparam logic [15:0] A_LINK_CRC_ERRORS = 16'h0120;
  localparam logic [15:0] A_LINK_HDR_ERRORS = 16'h0121;
  localparam logic [15:0] A_LINK_CUT_FRAMES = 16'h0122;
  localparam logic [15:0] A_LINK_FRAMES_OK  = 16'h0123;
  localparam logic [15:0] A_LINK_LOSSES     = 16'h0124;

  // GROUP AND ESTIMATOR REGISTERS
  localparam logic [15:0] A_GROUP_TIMEOUT   = 16'h0200;
  localparam logic [15:0] A_EXCITE_ENERGY   = 16'h0201;
  localparam logic [15:0] A_EXCITE_PEAK     = 16'h0202;
  localparam logic [15:0] A_EXCITE_SPREAD   = 16'h0203;
  localparam logic [15:0] A_GROUP_DROPPED   = 16'h0210;
  localparam logic [15:0] A_EST_FORGET      = 16'h0280;
  localparam logic [15:0] A_EST_PDIAG_BOUND = 16'h0281;
  localparam logic [15:0] A_EST_HOLD_COUNT  = 16'h0282;
  localparam logic [15:0] A_EST_REACQS      = 16'h0290;
  localparam logic [15:0] A_EST_LAG_MOVES   = 16'h0291;

  // CORRECTION AND TDD REGISTERS
  localparam logic [15:0] A_COR_CONTROL     = 16'h0300;
  localparam logic [15:0] A_TDD_STATUS      = 16'h0302;
  localparam logic [15:0] A_COR_SENT        = 16'h0310;
  localparam logic [15:0] A_COR_REPEATS     = 16'h0311;
  localparam logic [15:0] A_COR_LATE        = 16'h0312;
  localparam logic [15:0] A_COR_OVERFLOWS   = 16'h0313;
  localparam logic [15:0] A_TDD_MISALIGNED  = 16'h0314;
  localparam logic [15:0] A_TDD_MISSING     = 16'h0315;
  localparam logic [15:0] A_COR_UNTIMED     = 16'h0316;

  // UDP REGISTERS
  localparam logic [15:0] A_UDP_CONTROL     = 16'h0400;
  localparam logic [15:0] A_UDP_SRC_MAC_HI  = 16'h0401;
  localparam logic [15:0] A_UDP_SRC_MAC_LO  = 16'h0402;
  localparam logic [15:0] A_UDP_DST_MAC_HI  = 16'h0403;
  localparam logic [15:0] A_UDP_DST_MAC_LO  = 16'h0404;
  localparam logic [15:0] A_UDP_SRC_IP      = 16'h0405;
  localparam logic [15:0] A_UDP_DST_IP      = 16'h0406;
  localparam logic [15:0] A_UDP_SRC_PORT    = 16'h0407;
  localparam logic [15:0] A_UDP_EST_PORT    = 16'h0408;
  localparam logic [15:0] A_UDP_RAW_PORT    = 16'h0409;
  localparam logic [15:0] A_UDP_EST_PACKETS = 16'h0410;
  localparam logic [15:0] A_UDP_EST_DROPS   = 16'h0411;
  localparam logic [15:0] A_UDP_RAW_PACKETS = 16'h0412;
  localparam logic [15:0] A_UDP_RAW_DROPS   = 16'h0413;

  // MDIO REGISTERS
  localparam logic [15:0] A_MDIO_COMMAND    = 16'h0500;
  localparam logic [15:0] A_MDIO_STATUS     = 16'h0501;
  localparam logic [15:0] A_PHY_CONTROL     = 16'h0502;

  // TABLE AND HISTORY REGISTERS
  localparam logic [15:0] A_TABLE_COMMIT    = 16'h0600;
  localparam logic [15:0] A_TABLE_STATUS    = 16'h0601;
  localparam logic [15:0] A_HIST_MISSED     = 16'h0700;
  localparam logic [15:0] A_HIST_STATE      = 16'h0701;

  // WINDOWS
  localparam logic [15:0] A_TABLE_SHADOW    = 16'h2000;   // 64 words, chain * 2 + word
  localparam logic [15:0] A_TABLE_ACTIVE    = 16'h2100;   // 64 words, read only
  localparam logic [15:0] A_HISTORY         = 16'h4000;   // 4096 words, chain * 128 + record * 4 + word

  // COUNTERS
  localparam int C_CRC_ERRORS    = 0;
  localparam int C_HDR_ERRORS    = 1;
  localparam int C_CUT_FRAMES    = 2;
  localparam int C_FRAMES_OK     = 3;
  localparam int C_LINK_LOSSES   = 4;
  localparam int C_DROPPED       = 5;
  localparam int C_REACQS        = 6;
  localparam int C_LAG_MOVES     = 7;
  localparam int C_COR_SENT      = 8;
  localparam int C_COR_REPEATS   = 9;
  localparam int C_COR_LATE      = 10;
  localparam int C_COR_OVERFLOWS = 11;
  localparam int C_MISALIGNED    = 12;
  localparam int C_MISSING       = 13;
  localparam int C_UNTIMED       = 14;
  localparam int C_EST_PACKETS   = 15;
  localparam int C_EST_DROPS     = 16;
  localparam int C_RAW_PACKETS   = 17;
  localparam int C_RAW_DROPS     = 18;
  localparam int C_HIST_MISSED   = 19;
  localparam int COUNTERS        = 20;

  // IRQ STATUS BITS
  localparam int IRQ_REF_UNLOCK   = 0;
  localparam int IRQ_ETH_UNLOCK   = 1;
  localparam int IRQ_CLOCK_ABSENT = 2;
  localparam int IRQ_LINK_DOWN    = 3;
  localparam int IRQ_FRAME_UNLOCK = 4;
  localparam int IRQ_CRC_ERROR    = 5;
  localparam int IRQ_HDR_ERROR    = 6;
  localparam int IRQ_CUT_FRAME    = 7;
  localparam int IRQ_DROPPED      = 8;
  localparam int IRQ_LATE         = 9;
  localparam int IRQ_PHY          = 10;
  localparam int IRQ_TDD          = 11;
  localparam int IRQ_MDIO_DONE    = 12;
  localparam int IRQ_HIST_MISSED  = 13;
  localparam int IRQ_COMMIT_DONE  = 14;
  localparam int IRQ_BITS         = 15;

  // PLACEHOLDER UNIT STRUCTS
  // These stand in for the units' own configuration and status structs until
  // their packages exist. Events are one-cycle pulses, at most one cycle in
  // sixteen of the source clock.
  typedef struct packed {
    logic [9:0][6:0] lane_delay;          // input delay taps per lane
    logic            delay_manual;        // use lane_delay instead of training
    logic [7:0]      frame_loss_limit;    // frame-lane failures before link loss
    logic [7:0]      header_loss_limit;   // header failures before link loss
  } link_cfg_placeholder_t;

  typedef struct packed {
    logic [9:0] lane_trained;
    logic       frame_lock;
    logic       link_up;
    logic       crc_error;     // event
    logic       header_error;  // event
    logic       cut_frame;     // event
    logic       frame_ok;      // event
    logic       link_loss;     // event
  } link_stat_placeholder_t;

  typedef struct packed {
    logic [15:0] timeout;
    logic [15:0] energy_min;
    logic [15:0] peak_min;
    logic [15:0] spread_max;
  } group_cfg_placeholder_t;

  typedef struct packed {
    logic dropped;             // event
  } group_stat_placeholder_t;

  typedef struct packed {
    logic [4:0]  forget_exp;   // m in lambda = 1 - 2^-m
    logic [31:0] p_diag_bound;
    logic [7:0]  hold_count;
  } est_cfg_placeholder_t;

  typedef struct packed {
    logic reacq;               // event
    logic lag_move;            // event
  } est_stat_placeholder_t;

  typedef struct packed {
    logic        repeat_enable;
    logic [15:0] repeat_gap;   // cor_clk cycles between repeated frames
  } cor_cfg_placeholder_t;

  typedef struct packed {
    logic repeat_sent;         // event
    logic overflow;            // event
  } cor_stat_placeholder_t;

  typedef struct packed {
    logic        est_enable;
    logic        raw_enable;
    logic [4:0]  raw_chain;
    logic [47:0] src_mac;
    logic [47:0] dst_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] est_port;
    logic [15:0] raw_port;
  } udp_cfg_placeholder_t;

  typedef struct packed {
    logic est_packet;          // event
    logic est_drop;            // event
    logic raw_packet;          // event
    logic raw_drop;            // event
  } udp_stat_placeholder_t;

  // DEFAULTS
  localparam link_cfg_placeholder_t LINK_CFG_DEFAULT = '{
    lane_delay: '0, delay_manual: 1'b0, frame_loss_limit: 8'd8, header_loss_limit: 8'd4
  };

  localparam group_cfg_placeholder_t GROUP_CFG_DEFAULT = '{
    timeout: 16'd3687, energy_min: 16'h0100, peak_min: 16'h0080, spread_max: 16'hC000
  };

  localparam est_cfg_placeholder_t EST_CFG_DEFAULT = '{
    forget_exp: 5'd14, p_diag_bound: 32'h4000_0000, hold_count: 8'd4
  };

  localparam cor_cfg_placeholder_t COR_CFG_DEFAULT = '{
    repeat_enable: 1'b1, repeat_gap: 16'd1920
  };

  localparam udp_cfg_placeholder_t UDP_CFG_DEFAULT = '{
    est_enable: 1'b0, raw_enable: 1'b0, raw_chain: 5'd0,
    src_mac: 48'h02_00_00_00_00_01, dst_mac: 48'hFF_FF_FF_FF_FF_FF,
    src_ip: 32'hC0A8_0102, dst_ip: 32'hC0A8_0101,
    src_port: 16'd5000, est_port: 16'd5001, raw_port: 16'd5002
  };

  // TDD TIME
  // NR numerology 1 at one cor_clk cycle per 122.88 Msps sample.
  localparam int TDD_SLOTS       = 20;
  localparam int TDD_SYMBOLS     = 14;
  localparam int TDD_SLOT_CYCLES = 61440;
  localparam int TDD_SYM0_CYCLES = 4448;
  localparam int TDD_SYM_CYCLES  = 4384;
  localparam int TDD_FRAME_CYCLES = TDD_SLOTS * TDD_SLOT_CYCLES;

  typedef struct packed {
    logic        locked;       // last radio frame pulse came on the expected boundary
    logic [4:0]  slot;
    logic [3:0]  symbol;
    logic [20:0] cycle;        // cycle within the radio frame
  } tdd_time_t;

endpackage
