// Link receiver configuration, status and check sums.
package jc_link_pkg;

  import jc_pkg::*;

  // SIZES
  localparam int LINK_LANES  = LANES + 1;          // data lanes and the frame lane
  localparam int FRAME_LANE  = LANES;
  localparam int FRAME_PAIRS = FRAME_WORDS / 2;    // 310 FIFO entries a frame
  localparam int LAST_PAIR   = FRAME_PAIRS - 1;
  localparam int TRAIN_WORDS = 64;                 // stable words to accept a lane window

  // LINK FIFO ENTRY
  typedef struct packed {
    logic        start;      // words 0 and 1 of a frame
    logic        cut;      // the frame being written was cut, no data
    logic [39:0] high;       // odd word
    logic [39:0] low;        // even word
  } link_pair_t;

  // CONFIGURATION, ctl_clk, quasi-static
  typedef struct packed {
    logic                        hold;                // keep the link domain in reset
    logic [3:0]                  clock_timeout;       // ctl_clk cycles without a clock edge
    logic [7:0]                  lane_error_limit;    // consecutive bad lane words, 0 disables
    logic [3:0]                  header_error_limit;  // consecutive bad headers, 0 disables
    logic [LINK_LANES-1:0][6:0]  lane_delay;          // DELAYF steps, index 10 is the frame lane
  } link_cfg_t;

  // Fields in declaration order: hold, clock_timeout, lane_error_limit,
  // header_error_limit, lane_delay.
  localparam link_cfg_t LINK_CFG_DEFAULT = {1'b0, 4'd5, 8'd8, 4'd2, {LINK_LANES{7'd0}}};

  // STATUS
  typedef struct packed {
    // ctl_clk levels
    logic [2:0]             state;
    logic                   clock_present;
    logic                   trained;
    logic                   locked;
    logic [1:0]             skew_range;
    logic                   skew_unfit;
    logic [1:0]             frame_slip;
    logic [LANES-1:0][1:0]  lane_slip;
    // ctl_clk events
    logic                   loss_clock;
    logic                   loss_lane;
    logic                   loss_header;
    // est_clk events
    logic                   frame_ok;
    logic                   crc_error;
    logic                   header_error;
    logic                   cut_frame;
  } link_stat_t;

  // RESTART STATES
  typedef enum logic [2:0] {
    RESTART_RESET = 3'd0,
    RESTART_WAIT  = 3'd1,
    RESTART_LOAD  = 3'd2,
    RESTART_SYNC  = 3'd3,
    RESTART_TRAIN = 3'd4,
    RESTART_RUN   = 3'd5,
    RESTART_LOST  = 3'd6
  } restart_state_t;

  // CHECK SUMS
  // Both are reflected, so stream bit 0 goes in first. The update is linear
  // in the register and the data together, so callers split the two terms
  // and precompute the data term a cycle early.
  function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [79:0] data,
                                               input int bits);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 80; i++)
      if (i < bits) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  function automatic logic [15:0] crc16_update(input logic [15:0] crc, input logic [79:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 0; i < 80; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 16'h8408 : 16'h0);
    return c;
  endfunction

  // Each output bit of a check-sum step is the parity of a fixed set of
  // input bits. The sets are found here at elaboration, and the RTL takes the
  // parity of the masked inputs, which synthesis builds as a balanced tree.
  // Row j of a matrix with n columns is bits j*n+n-1 to j*n, kept flat so
  // that every simulator evaluates the functions as constants.
  typedef logic [32*80-1:0] crc32_data_matrix_t;
  typedef logic [32*32-1:0] crc32_state_matrix_t;
  typedef logic [16*80-1:0] crc16_data_matrix_t;

  function automatic crc32_data_matrix_t crc32_data_matrix(input int bits);
    crc32_data_matrix_t m;
    logic [31:0]        column;
    m = '0;
    for (int i = 0; i < bits; i++) begin
      column = crc32_update('0, 80'(1) << i, bits);
      for (int j = 0; j < 32; j++) m[j*80 + i] = column[j];
    end
    return m;
  endfunction

  function automatic crc32_state_matrix_t crc32_state_matrix(input int bits);
    crc32_state_matrix_t m;
    logic [31:0]         column;
    m = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc32_update(32'(1) << i, '0, bits);
      for (int j = 0; j < 32; j++) m[j*32 + i] = column[j];
    end
    return m;
  endfunction

  function automatic crc16_data_matrix_t crc16_data_matrix();
    crc16_data_matrix_t m;
    logic [15:0]        column;
    m = '0;
    for (int i = 0; i < 80; i++) begin
      column = crc16_update('0, 80'(1) << i);
      for (int j = 0; j < 16; j++) m[j*80 + i] = column[j];
    end
    return m;
  endfunction

  function automatic logic [31:0] parity32(input crc32_data_matrix_t m, input logic [79:0] v);
    logic [31:0] p;
    for (int j = 0; j < 32; j++) p[j] = ^(m[j*80 +: 80] & v);
    return p;
  endfunction

  function automatic logic [31:0] parity32_state(input crc32_state_matrix_t m, input logic [31:0] v);
    logic [31:0] p;
    for (int j = 0; j < 32; j++) p[j] = ^(m[j*32 +: 32] & v);
    return p;
  endfunction

  function automatic logic [15:0] parity16(input crc16_data_matrix_t m, input logic [79:0] v);
    logic [15:0] p;
    for (int j = 0; j < 16; j++) p[j] = ^(m[j*80 +: 80] & v);
    return p;
  endfunction

endpackage
