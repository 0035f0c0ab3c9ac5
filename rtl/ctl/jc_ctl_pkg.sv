// Register map, counters and TDD time of the control unit.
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
  localparam logic [15:0] A_LINK_CONTROL     = 16'h0100;
  localparam logic [15:0] A_LINK_LOSS_LIMIT  = 16'h0101;
  localparam logic [15:0] A_LINK_STATUS      = 16'h0102;
  localparam logic [15:0] A_LINK_SLIPS       = 16'h0103;
  localparam logic [15:0] A_LINK_DELAY       = 16'h0108;   // eleven lanes, 0x0108 to 0x0112
  localparam logic [15:0] A_LINK_CRC_ERRORS  = 16'h0120;   // counters to 0x0126

  // GROUP, CORRELATOR AND ESTIMATOR REGISTERS
  localparam logic [15:0] A_GROUP_TIMEOUT    = 16'h0200;
  localparam logic [15:0] A_CORR_ENERGY      = 16'h0201;
  localparam logic [15:0] A_CORR_PEAK        = 16'h0202;
  localparam logic [15:0] A_CORR_SPREAD      = 16'h0203;
  localparam logic [15:0] A_GROUP_ACCEPTED   = 16'h0210;   // counters to 0x0218
  localparam logic [15:0] A_GROUP_STATE      = 16'h0220;   // eight groups, 0x0220 to 0x0227
  localparam logic [15:0] A_EST_LAMBDA       = 16'h0280;
  localparam logic [15:0] A_EST_P_LOG2       = 16'h0281;
  localparam logic [15:0] A_EST_HOLD         = 16'h0282;
  localparam logic [15:0] A_EST_LAG          = 16'h0283;
  localparam logic [15:0] A_REC_UPDATED      = 16'h0290;   // counters to 0x0296
  localparam logic [15:0] A_EST_REACQS       = 16'h0298;
  localparam logic [15:0] A_EST_LAG_MOVES    = 16'h0299;

  // CORRECTION AND TDD REGISTERS
  localparam logic [15:0] A_COR_CONTROL      = 16'h0300;
  localparam logic [15:0] A_TDD_STATUS       = 16'h0302;
  localparam logic [15:0] A_COR_KNOWN        = 16'h0303;
  localparam logic [15:0] A_COR_SENT         = 16'h0310;
  localparam logic [15:0] A_COR_REPEATS      = 16'h0311;
  localparam logic [15:0] A_COR_LATE         = 16'h0312;
  localparam logic [15:0] A_COR_DROPS        = 16'h0313;
  localparam logic [15:0] A_TDD_MISALIGNED   = 16'h0314;
  localparam logic [15:0] A_TDD_MISSING      = 16'h0315;
  localparam logic [15:0] A_COR_UNTIMED      = 16'h0316;

  // UDP REGISTERS
  localparam logic [15:0] A_UDP_CONTROL      = 16'h0400;
  localparam logic [15:0] A_UDP_SRC_MAC_HI   = 16'h0401;
  localparam logic [15:0] A_UDP_SRC_MAC_LO   = 16'h0402;
  localparam logic [15:0] A_UDP_DST_MAC_HI   = 16'h0403;
  localparam logic [15:0] A_UDP_DST_MAC_LO   = 16'h0404;
  localparam logic [15:0] A_UDP_SRC_IP       = 16'h0405;
  localparam logic [15:0] A_UDP_DST_IP       = 16'h0406;
  localparam logic [15:0] A_UDP_SRC_PORT     = 16'h0407;
  localparam logic [15:0] A_UDP_EST_PORT     = 16'h0408;
  localparam logic [15:0] A_UDP_RAW_PORT     = 16'h0409;
  localparam logic [15:0] A_UDP_STATUS       = 16'h040A;
  localparam logic [15:0] A_UDP_EST_SENT     = 16'h0410;
  localparam logic [15:0] A_UDP_EST_DROPPED  = 16'h0411;
  localparam logic [15:0] A_UDP_RAW_SENT     = 16'h0412;
  localparam logic [15:0] A_UDP_RAW_DROPPED  = 16'h0413;
  localparam logic [15:0] A_UDP_REC_DROPPED  = 16'h0414;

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
  // Index in the counter memory. Link events 0 to 6, group events 7 to 15,
  // record flags 16 to 22, then the history, the correction check and the
  // estimator events.
  localparam int C_CRC_ERRORS     = 0;
  localparam int C_HDR_ERRORS     = 1;
  localparam int C_CUT_FRAMES     = 2;
  localparam int C_FRAMES_OK      = 3;
  localparam int C_LOSS_CLOCK     = 4;
  localparam int C_LOSS_LANE      = 5;
  localparam int C_LOSS_HEADER    = 6;
  localparam int C_ACCEPTED       = 7;
  localparam int C_DROP_BUSY      = 8;
  localparam int C_DROP_STALE     = 9;
  localparam int C_DROP_DUPLICATE = 10;
  localparam int C_DROP_CARRIER   = 11;
  localparam int C_FAILED         = 12;
  localparam int C_CLOSED_TIMEOUT = 13;
  localparam int C_CLOSED_EMPTY   = 14;
  localparam int C_PARTIAL        = 15;
  localparam int C_REC_UPDATED    = 16;
  localparam int C_REC_FROZEN     = 17;
  localparam int C_REC_NO_WINDOW  = 18;
  localparam int C_REC_HELD       = 19;
  localparam int C_REC_LAG_MOVED  = 20;
  localparam int C_REC_REACQ      = 21;
  localparam int C_RECORDS        = 22;
  localparam int C_HIST_MISSED    = 23;
  localparam int C_COR_LATE       = 24;
  localparam int C_COR_UNTIMED    = 25;
  localparam int C_MISALIGNED     = 26;
  localparam int C_MISSING        = 27;
  localparam int C_EST_REACQS     = 28;
  localparam int C_EST_LAG_MOVES  = 29;
  localparam int COUNTERS         = 30;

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
  localparam int IRQ_REF_LOST     = 15;
  localparam int IRQ_BITS         = 16;

  // TDD TIME
  // NR numerology 1 at one cor_clk cycle per 122.88 Msps sample.
  localparam int TDD_SLOTS       = 20;
  localparam int TDD_SYMBOLS     = 14;
  localparam int TDD_SLOT_CYCLES = 61440;
  localparam int TDD_SYM0_CYCLES = 4448;
  localparam int TDD_SYM_CYCLES  = 4384;
  localparam int TDD_FRAME_CYCLES = TDD_SLOTS * TDD_SLOT_CYCLES;

  // Earliest end of a 512-sample window in symbol 0 of a slot, after the
  // 352-sample cyclic prefix. Each later symbol adds TDD_SYM_CYCLES.
  localparam int TDD_WINDOW_END  = 352 + 512;

  typedef struct packed {
    logic        locked;       // last radio frame pulse came on the expected boundary
    logic [4:0]  slot;
    logic [3:0]  symbol;
    logic [20:0] cycle;        // cycle within the radio frame
  } tdd_time_t;

endpackage
