// Header check, payload unpacking and CRC-32 of link frames, two words a cycle.
module jc_link_deframer
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic        est_clk,
  input  logic        est_rst_n,
  input  logic        link_hold,      // synchronized, the link domain is in reset

  input  logic        fifo_valid,
  input  link_pair_t  fifo_data,

  output dfr_bus_t    dfr,
  output logic        link_up,

  output logic        header_good,    // raw event pulses
  output logic        header_error,
  output logic        frame_ok,
  output logic        crc_error,
  output logic        cut_frame
);

  // FIFO OUTPUT STAGE
  // The data terms of both check sums are formed here, so the loops below
  // only carry the register terms.
  localparam crc32_data_matrix_t  CRC32_PAIR  = crc32_data_matrix(80);
  localparam crc32_data_matrix_t  CRC32_LAST  = crc32_data_matrix(40);
  localparam crc32_state_matrix_t CRC32_SHIFT_PAIR = crc32_state_matrix(80);
  localparam crc32_state_matrix_t CRC32_SHIFT_LAST = crc32_state_matrix(40);
  localparam crc16_data_matrix_t  CRC16_WORDS = crc16_data_matrix();

  link_pair_t  entry;
  logic        entry_valid;
  logic [31:0] crc_data_pair;
  logic [31:0] crc_data_last;
  logic [15:0] crc_word1;
  logic [15:0] crc_word2;

  always_ff @(posedge est_clk) begin
    entry         <= fifo_data;
    crc_data_pair <= parity32(CRC32_PAIR, {fifo_data.high, fifo_data.low});
    crc_data_last <= parity32(CRC32_LAST, {40'b0, fifo_data.low});
    crc_word1     <= parity16(CRC16_WORDS, {40'b0, fifo_data.high});
    crc_word2     <= parity16(CRC16_WORDS, {fifo_data.low, 40'b0});
  end

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) entry_valid <= 1'b0;
    else            entry_valid <= fifo_valid;

  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD, SKIP} deframer_state_t;

  deframer_state_t state;
  logic [31:0]     header_word;     // word 1 without its reserved bits
  logic [15:0]     header_crc;      // data term of word 1
  logic            sync_ok;
  logic [8:0]      pair;            // pair index in PAYLOAD, 2 to 309
  logic [2:0]      phase;           // payload entry modulo six
  logic [79:0]     carry;           // payload bits not yet in a row
  logic [7:0]      row_count;
  logic [31:0]     crc;
  logic            last_pending;
  logic [31:0]     last_crc;
  logic [31:0]     last_trailer;

  // HEADER CHECK
  logic        header_pass;
  frame_hdr_t  header_fields;

  localparam logic [15:0] CRC16_INIT_TERM = crc16_update(16'hFFFF, '0);

  assign header_pass = sync_ok && ~(CRC16_INIT_TERM ^ header_crc ^ crc_word2) == entry.high[15:0];

  always_comb begin
    header_fields          = '0;
    header_fields.chain    = header_word[4:0];
    header_fields.carrier  = header_word[6:5];
    header_fields.event_id = header_word[22:7];
    header_fields.slot     = header_word[27:23];
    header_fields.symbol   = header_word[31:28];
    header_fields.sfn      = entry.low[9:0];
    header_fields.offset   = entry.low[19:10];
  end

  // PAYLOAD ROWS
  // Twelve words carry five rows, so the row boundary repeats every six
  // FIFO entries and phase picks the slicing.
  logic [79:0] fresh;
  logic [95:0] row_bits;
  logic [79:0] carry_next;
  logic        row_ready;

  assign fresh = {entry.high, entry.low};

  always_comb begin
    row_bits   = '0;
    carry_next = '0;
    row_ready  = 1'b1;
    case (phase)
      3'd0: begin row_ready = 1'b0; carry_next = fresh; end
      3'd1: begin row_bits = {fresh[15:0], carry[79:0]}; carry_next = 80'(fresh[79:16]); end
      3'd2: begin row_bits = {fresh[31:0], carry[63:0]}; carry_next = 80'(fresh[79:32]); end
      3'd3: begin row_bits = {fresh[47:0], carry[47:0]}; carry_next = 80'(fresh[79:48]); end
      3'd4: begin row_bits = {fresh[63:0], carry[31:0]}; carry_next = 80'(fresh[79:64]); end
      default: row_bits = {fresh[79:0], carry[15:0]};
    endcase
  end

  // CRC-32
  logic [31:0] crc_pair;
  logic [31:0] crc_last;

  assign crc_pair = parity32_state(CRC32_SHIFT_PAIR, crc) ^ crc_data_pair;
  assign crc_last = parity32_state(CRC32_SHIFT_LAST, crc) ^ crc_data_last;

  // FRAME SEQUENCE
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      state        <= IDLE;
      header_word  <= '0;
      sync_ok      <= 1'b0;
      pair         <= '0;
      phase        <= '0;
      carry        <= '0;
      row_count    <= '0;
      crc          <= '1;
      last_pending <= 1'b0;
      last_crc     <= '0;
      last_trailer <= '0;
      header_crc   <= '0;
      link_up      <= 1'b0;
      dfr          <= '0;
      header_good  <= 1'b0;
      header_error <= 1'b0;
      frame_ok     <= 1'b0;
      crc_error    <= 1'b0;
      cut_frame    <= 1'b0;
    end else begin
      dfr.start     <= 1'b0;
      dfr.row_valid <= 1'b0;
      dfr.done      <= 1'b0;
      header_good   <= 1'b0;
      header_error  <= 1'b0;
      frame_ok      <= 1'b0;
      crc_error     <= 1'b0;
      cut_frame     <= 1'b0;
      last_pending  <= 1'b0;

      // The trailer compare takes a cycle of its own, so done follows the
      // last row by a cycle.
      if (last_pending) begin
        dfr.done  <= 1'b1;
        dfr.ok    <= last_crc == last_trailer;
        frame_ok  <= last_crc == last_trailer;
        crc_error <= last_crc != last_trailer;
      end

      if (link_hold) begin
        if (state == PAYLOAD) begin
          dfr.done <= 1'b1;
          dfr.ok   <= 1'b0;
        end
        cut_frame <= state == PAYLOAD || state == HEADER;
        state     <= IDLE;
        link_up   <= 1'b0;
      end else if (entry_valid) begin
        // A new frame ends the one in progress
        if (entry.start || entry.cut) begin
          if (state == PAYLOAD) begin
            dfr.done <= 1'b1;
            dfr.ok   <= 1'b0;
          end
          cut_frame   <= state == PAYLOAD || state == HEADER;
          if (entry.start) state <= HEADER;
          else             state <= IDLE;
          header_word <= {entry.high[32:8], entry.high[6:0]};
          header_crc  <= crc_word1;
          sync_ok     <= entry.low == LINK_SYNC;
        end else begin
          case (state)
            HEADER: begin
              if (header_pass) begin
                dfr.start   <= 1'b1;
                dfr.hdr     <= header_fields;
                header_good <= 1'b1;
                link_up     <= 1'b1;
                state       <= PAYLOAD;
              end else begin
                header_error <= 1'b1;
                state        <= SKIP;
              end
              pair      <= 9'd2;
              phase     <= '0;
              row_count <= '0;
              crc       <= '1;
            end

            PAYLOAD: begin
              carry <= carry_next;
              phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;
              pair  <= pair + 9'd1;
              crc   <= crc_pair;
              if (row_ready) begin
                dfr.row_valid <= 1'b1;
                dfr.row       <= row_count;
                dfr.ref_row   <= {row_bits[71:48], row_bits[23:0]};
                dfr.fb_row    <= {row_bits[95:72], row_bits[47:24]};
                row_count     <= row_count + 8'd1;
              end
              if (pair == 9'(LAST_PAIR)) begin
                last_pending <= 1'b1;
                last_crc     <= ~crc_last;
                last_trailer <= entry.high[31:0];
                state        <= IDLE;
              end
            end

            default: ;
          endcase
        end
      end
    end

endmodule
