// Register map of the SPI target as the testbench uses it.
package tb_regs_pkg;

  // COMMANDS
  localparam byte unsigned CMD_WRITE = 8'h02;
  localparam byte unsigned CMD_READ  = 8'h03;

  // STATUS BYTE
  localparam int ST_LINK  = 0;
  localparam int ST_EST   = 1;
  localparam int ST_CTL   = 2;
  localparam int ST_COR   = 3;
  localparam int ST_ETH   = 4;
  localparam int ST_TABLE = 5;
  localparam int ST_IRQ   = 6;
  localparam int ST_ERROR = 7;

  // GLOBAL
  localparam shortint unsigned A_ID         = 16'h0000;
  localparam shortint unsigned A_STATUS     = 16'h0002;
  localparam shortint unsigned A_SOFT_RESET = 16'h0003;
  localparam shortint unsigned A_SCRATCH    = 16'h0007;
  localparam shortint unsigned A_ERROR_INFO = 16'h0008;
  localparam int unsigned      ID_VALUE     = 32'h4A43_414C;

  // LINK
  localparam shortint unsigned A_LINK_STATUS     = 16'h0102;
  localparam shortint unsigned A_LINK_CRC_ERRORS = 16'h0120;
  localparam shortint unsigned A_LINK_FRAMES_OK  = 16'h0123;
  localparam shortint unsigned A_LINK_LOSSES     = 16'h0124;

  // GROUPS AND ESTIMATORS
  localparam shortint unsigned A_GROUP_TIMEOUT = 16'h0200;
  localparam shortint unsigned A_EST_LAMBDA    = 16'h0280;
  localparam shortint unsigned A_EST_P_LOG2    = 16'h0281;
  localparam shortint unsigned A_EST_HOLD      = 16'h0282;

  // CORRECTIONS
  localparam shortint unsigned A_COR_CONTROL = 16'h0300;
  localparam shortint unsigned A_COR_SENT    = 16'h0310;
  localparam shortint unsigned A_COR_LATE    = 16'h0312;
  localparam shortint unsigned A_COR_UNTIMED = 16'h0316;

  // UDP
  localparam shortint unsigned A_UDP_CONTROL    = 16'h0400;
  localparam shortint unsigned A_UDP_SRC_MAC_HI = 16'h0401;
  localparam shortint unsigned A_UDP_SRC_MAC_LO = 16'h0402;
  localparam shortint unsigned A_UDP_DST_MAC_HI = 16'h0403;
  localparam shortint unsigned A_UDP_DST_MAC_LO = 16'h0404;
  localparam shortint unsigned A_UDP_SRC_IP     = 16'h0405;
  localparam shortint unsigned A_UDP_DST_IP     = 16'h0406;
  localparam shortint unsigned A_UDP_SRC_PORT   = 16'h0407;
  localparam shortint unsigned A_UDP_EST_PORT   = 16'h0408;
  localparam shortint unsigned A_UDP_RAW_PORT   = 16'h0409;
  localparam shortint unsigned A_UDP_RAW_PACKETS = 16'h0412;
  localparam shortint unsigned A_UDP_RAW_DROPS   = 16'h0413;
  localparam shortint unsigned A_PHY_CONTROL    = 16'h0502;

  // TABLE AND HISTORY
  // A table row is two words. Word 0 holds enable in bit 31, the base lag in
  // bits 23:16 and the gain target in bits 15:0. Word 1 holds the phase
  // target in bits 31:16 and the delay target in bits 15:0.
  localparam shortint unsigned A_TABLE_COMMIT = 16'h0600;
  localparam shortint unsigned A_TABLE_STATUS = 16'h0601;
  localparam shortint unsigned A_HIST_MISSED  = 16'h0700;
  localparam shortint unsigned A_HIST_STATE   = 16'h0701;
  localparam shortint unsigned A_TABLE_SHADOW = 16'h2000;
  localparam shortint unsigned A_TABLE_ACTIVE = 16'h2100;
  localparam shortint unsigned A_HISTORY      = 16'h4000;   // chain * 128 + record * 4 + word

  // SOFT RESET BITS, in status byte order
  localparam int DOMAIN_LINK = ST_LINK;
  localparam int DOMAIN_EST  = ST_EST;
  localparam int DOMAIN_CTL  = ST_CTL;
  localparam int DOMAIN_COR  = ST_COR;
  localparam int DOMAIN_ETH  = ST_ETH;

  // UDP SETTINGS OF EVERY CASE
  localparam longint unsigned TB_SRC_MAC = 48'h02_00_00_00_00_01;
  localparam longint unsigned TB_DST_MAC = 48'h02_00_00_00_00_02;
  localparam int unsigned     TB_SRC_IP  = 32'hC0A8_0A02;
  localparam int unsigned     TB_DST_IP  = 32'hC0A8_0A01;
  localparam int unsigned     TB_SRC_PORT = 50000;
  localparam int unsigned     TB_EST_PORT = 50010;
  localparam int unsigned     TB_RAW_PORT = 50012;

endpackage
