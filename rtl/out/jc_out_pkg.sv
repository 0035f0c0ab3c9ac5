// Configuration and status of the correction transmitter and the UDP streamer.
package jc_out_pkg;

  // CORRECTION TRANSMITTER
  localparam int COR_FIFO_AW = 6;      // 64 corrections
  localparam int COR_MIN_GAP = 4;      // idle cycles between frames

  typedef struct packed {
    logic        enable;         // send frames
    logic        repeat_enable;  // re-send held corrections when the queue is empty
    logic [15:0] repeat_gap;     // idle cycles before a repeat frame, at least 4
  } cor_cfg_t;

  // Defaults in field order
  localparam cor_cfg_t COR_CFG_DEFAULT = {
    1'b1,                       // enable
    1'b1,                       // repeat_enable
    16'd256                     // repeat_gap
  };

  typedef struct packed {
    logic        sent;           // one cycle, last bit of a fresh frame launched
    logic [4:0]  sent_chain;     // chain of the last fresh frame
    logic [15:0] sent_event;     // event number of the last fresh frame
    logic [31:0] known;          // chains with a held correction
    logic [15:0] fresh_count;    // fresh frames sent, wraps
    logic [15:0] repeat_count;   // repeat frames sent, wraps
    logic [15:0] drop_count;     // corrections dropped at a full queue, wraps
  } cor_stat_t;

  // UDP STREAMER
  localparam int UDP_EST_SLOTS    = 4;      // estimate packets buffered
  localparam int UDP_EST_RECORDS  = 32;     // records in a full estimate packet
  localparam int UDP_REC_FIFO_AW  = 4;      // record input FIFO, 16 records
  localparam int UDP_RAW_SLOTS    = 2;      // raw windows buffered
  localparam int UDP_RAW_PARTS    = 4;      // packets per raw window

  // Packet descriptors from the estimator clock to the Ethernet clock
  typedef struct packed {
    logic [1:0]  slot;
    logic [5:0]  records;        // 1 to 32
    logic [23:0] counter;
  } udp_est_desc_t;

  typedef struct packed {
    logic        slot;
    logic [4:0]  chain;
    logic [1:0]  carrier;
    logic [15:0] event_id;
    logic [4:0]  capture_slot;
    logic [3:0]  symbol;
    logic [9:0]  sfn;
    logic [9:0]  offset;
    logic [23:0] counter;        // counter of part 0
  } udp_raw_desc_t;

  typedef struct packed {
    logic        est_enable;     // form estimate packets
    logic        raw_enable;     // form raw window packets
    logic [4:0]  raw_chain;      // chain copied to the raw stream
    logic [47:0] src_mac;
    logic [47:0] dst_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] est_port;       // destination port of the estimate stream
    logic [15:0] raw_port;       // destination port of the raw stream
  } udp_cfg_t;

  typedef struct packed {
    logic [47:0] src_mac;
    logic [47:0] dst_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] est_port;
    logic [15:0] raw_port;
  } udp_addr_t;

  localparam udp_cfg_t UDP_CFG_DEFAULT = {
    1'b0,                       // est_enable
    1'b0,                       // raw_enable
    5'd0,                       // raw_chain
    48'h02_00_00_00_00_01,      // src_mac
    48'hFF_FF_FF_FF_FF_FF,      // dst_mac
    32'hC0_A8_01_0A,            // src_ip, 192.168.1.10
    32'hC0_A8_01_01,            // dst_ip, 192.168.1.1
    16'd49152,                  // src_port
    16'd49153,                  // est_port
    16'd49154                   // raw_port
  };

  typedef struct packed {
    logic        active;         // a frame is on the wire
    logic [15:0] est_sent;       // estimate packets sent, wraps
    logic [15:0] raw_sent;       // raw window packets sent, wraps
    logic [15:0] est_dropped;    // estimate packets dropped at a full buffer, wraps
    logic [15:0] raw_dropped;    // raw windows dropped at a full buffer, wraps
    logic [15:0] rec_dropped;    // records lost at a full input queue, wraps
  } udp_stat_t;

endpackage
