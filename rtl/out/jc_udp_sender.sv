// Ethernet, IPv4 and UDP framing of the buffered packets, one byte a cycle.
module jc_udp_sender
  import jc_out_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush_n,        // low while either side of the buffers is in reset
  input  udp_addr_t     addresses,

  input  udp_est_desc_t est_desc,
  input  logic          est_empty,
  output logic          est_pop,
  input  udp_raw_desc_t raw_desc,
  input  logic          raw_empty,
  output logic          raw_pop,

  output logic [8:0]    est_addr,
  input  logic [63:0]   est_q,
  output logic [8:0]    raw_addr,
  input  logic [95:0]   raw_q,

  output logic [7:0]    tx_byte,
  output logic          tx_en,

  output logic          active,
  output logic [15:0]   est_sent,
  output logic [15:0]   raw_sent
);

  localparam int HEADER_COMMON = 46;   // Ethernet, IPv4, UDP and the DROP word
  localparam int HEADER_RAW    = 58;   // plus the window header
  localparam int GAP_BYTES     = 12;

  typedef enum logic [2:0] {
    IDLE, PREAMBLE, HEADER, DATA, FCS, GAP
  } phase_t;

  // ADDRESSES
  // Latched between frames, so a frame never mixes two settings. The
  // checksum starts from 0x0C511, the sum of the fixed header words 0x4500,
  // 0x4000 and 0x4011.
  udp_addr_t   addr;
  logic [19:0] address_sum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      addr        <= '0;
      address_sum <= '0;
    end else begin
      if (!active) addr <= addresses;
      address_sum <= 20'h0C511 + 20'(addr.src_ip[31:16]) + 20'(addr.src_ip[15:0]) +
                     20'(addr.dst_ip[31:16]) + 20'(addr.dst_ip[15:0]);
    end

  // FRAME STATE
  phase_t      phase;
  logic [5:0]  count;          // byte within the preamble, header, FCS or gap
  logic        is_raw;
  logic        prefer_raw;
  logic [1:0]  part;
  logic [1:0]  slot;
  logic [5:0]  records;
  logic [23:0] counter;
  logic [95:0] window_header;
  logic [15:0] ip_length;
  logic [19:0] sum;
  logic [15:0] checksum;
  logic [3:0]  byte_index;     // byte within a buffer word
  logic [4:0]  record_index;
  logic [1:0]  word_index;
  logic [5:0]  row_index;
  logic        last_word;
  logic [95:0] word_buffer;
  logic [8:0]  fetch_addr;

  logic        take_raw;
  logic        take_est;
  logic        data_last;
  logic [3:0]  word_bytes;

  // QUEUE HEADS
  // The packet choice reads registered copies of the queue heads, because
  // the queues' read multiplexers are placed away from the framing. A pop
  // comes at the end of a packet's data, 16 cycles before the next choice,
  // so a copy never shows a head that was already popped.
  udp_est_desc_t est_head;
  udp_raw_desc_t raw_head;
  logic          est_ready;
  logic          raw_ready;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      est_head  <= '0;
      raw_head  <= '0;
      est_ready <= 1'b0;
      raw_ready <= 1'b0;
    end else begin
      est_head  <= est_desc;
      raw_head  <= raw_desc;
      est_ready <= !est_empty;
      raw_ready <= !raw_empty;
    end

  assign take_raw   = raw_ready && (prefer_raw || !est_ready);
  assign take_est   = est_ready && !take_raw;
  assign word_bytes = is_raw ? 4'd12 : 4'd8;
  assign data_last  = last_word && byte_index == word_bytes - 4'd1;
  assign active     = phase != IDLE;

  assign est_addr = fetch_addr;
  assign raw_addr = fetch_addr;

  // HEADER BYTES
  // The header is loaded whole into a shift register in the last preamble
  // cycle and leaves it a byte a cycle from the top, so no byte select sits
  // between the header fields and the staged byte. In the placed image at
  // ca86b8e the 58-way select, with a register of its own behind it, held
  // the eight worst Ethernet clock paths. Every header field is set in IDLE
  // or by preamble byte 4 (the checksum), so the header taken in the last
  // preamble cycle is final. Bytes past the estimate header (the window
  // header, zero for estimates) are never sent.
  logic [463:0] header;
  logic [463:0] header_shift;
  logic [15:0]  udp_length;
  logic [15:0]  dst_port;

  assign dst_port   = is_raw ? addr.raw_port : addr.est_port;
  assign header     = {addr.dst_mac, addr.src_mac, 16'h0800,
                       8'h45, 8'h00, ip_length, 16'h0000, 16'h4000, 8'h40, 8'h11, checksum,
                       addr.src_ip, addr.dst_ip,
                       addr.src_port, dst_port, udp_length, 16'h0000,
                       8'h00, counter,
                       window_header};

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n)                                header_shift <= '0;
    else if (phase == PREAMBLE && count == 6'd7) header_shift <= header;
    else if (phase == HEADER)                    header_shift <= {header_shift[455:0], 8'h00};

  // BYTE STAGE
  logic [7:0] stage_byte;
  logic       stage_en;
  logic       stage_crc;       // byte goes into the FCS
  logic       stage_fcs;       // FCS byte, index in stage_fcs_index
  logic [1:0] stage_fcs_index;
  logic       stage_start;     // preamble, restart the FCS

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      phase           <= IDLE;
      count           <= '0;
      is_raw          <= 1'b0;
      prefer_raw      <= 1'b0;
      part            <= '0;
      slot            <= '0;
      records         <= '0;
      counter         <= '0;
      window_header   <= '0;
      ip_length       <= '0;
      udp_length      <= '0;
      sum             <= '0;
      checksum        <= '0;
      byte_index      <= '0;
      record_index    <= '0;
      word_index      <= '0;
      row_index       <= '0;
      last_word       <= 1'b0;
      word_buffer     <= '0;
      fetch_addr      <= '0;
      est_pop         <= 1'b0;
      raw_pop         <= 1'b0;
      stage_byte      <= '0;
      stage_en        <= 1'b0;
      stage_crc       <= 1'b0;
      stage_fcs       <= 1'b0;
      stage_fcs_index <= '0;
      stage_start     <= 1'b0;
    end else begin
      est_pop     <= 1'b0;
      raw_pop     <= 1'b0;
      stage_en    <= 1'b0;
      stage_crc   <= 1'b0;
      stage_fcs   <= 1'b0;
      stage_start <= 1'b0;
      stage_byte  <= 8'h00;

      case (phase)
        // Packet choice, alternating between the streams when both wait
        IDLE: begin
          count        <= '0;
          byte_index   <= '0;
          record_index <= '0;
          word_index   <= '0;
          row_index    <= '0;
          if (take_raw) begin
            phase         <= PREAMBLE;
            is_raw        <= 1'b1;
            prefer_raw    <= 1'b0;
            slot          <= {1'b0, raw_head.slot};
            counter       <= raw_head.counter + 24'(part);
            window_header <= {1'b0, raw_head.carrier, raw_head.chain, 6'b0, part,
                              raw_head.event_id, 3'b0, raw_head.capture_slot,
                              4'b0, raw_head.symbol, 6'b0, raw_head.sfn,
                              6'b0, raw_head.offset, 16'h0000};
            ip_length     <= 16'(20 + 8 + 4 + 12 + 768);
            udp_length    <= 16'(8 + 4 + 12 + 768);
            last_word     <= 1'b0;
            fetch_addr    <= {raw_head.slot, part, 6'd0};
          end else if (take_est) begin
            phase         <= PREAMBLE;
            is_raw        <= 1'b0;
            prefer_raw    <= 1'b1;
            slot          <= est_head.slot;
            records       <= est_head.records;
            counter       <= est_head.counter;
            window_header <= '0;
            ip_length     <= 16'(20 + 8 + 4) + 16'({est_head.records, 4'b0000}) + 16'({est_head.records, 3'b000});
            udp_length    <= 16'(8 + 4) + 16'({est_head.records, 4'b0000}) + 16'({est_head.records, 3'b000});
            last_word     <= 1'b0;
            fetch_addr    <= {est_head.slot, 5'd0, 2'd0};
          end
        end

        // Preamble and SFD, while the IPv4 checksum settles
        PREAMBLE: begin
          stage_en    <= 1'b1;
          stage_byte  <= (count == 6'd7) ? 8'hD5 : 8'h55;
          stage_start <= count == 6'd0;
          count       <= count + 6'd1;

          case (count)
            6'd1:    sum <= address_sum + 20'(ip_length);
            6'd2:    sum <= 20'(sum[15:0]) + 20'(sum[19:16]);
            6'd3:    sum <= 20'(sum[15:0]) + 20'(sum[19:16]);
            6'd4:    checksum <= ~sum[15:0];
            default: ;
          endcase

          if (count == 6'd7) begin
            phase <= HEADER;
            count <= '0;
          end
        end

        HEADER: begin
          stage_en   <= 1'b1;
          stage_crc  <= 1'b1;
          stage_byte <= header_shift[463:456];
          count      <= count + 6'd1;
          if (count == 6'((is_raw ? HEADER_RAW : HEADER_COMMON) - 1)) begin
            phase <= DATA;
            count <= '0;
          end
        end

        // Buffer words, the next one fetched as soon as the current one is taken
        DATA: begin
          stage_en   <= 1'b1;
          stage_crc  <= 1'b1;
          byte_index <= byte_index + 4'd1;

          if (byte_index == 4'd0) begin
            stage_byte  <= is_raw ? raw_q[95:88] : est_q[63:56];
            word_buffer <= is_raw ? {raw_q[87:0], 8'h00} : {est_q[55:0], 40'h0};

            if (is_raw) begin
              row_index  <= row_index + 6'd1;
              fetch_addr <= {slot[0], part, row_index + 6'd1};
              last_word  <= row_index == 6'd63;
            end else begin
              word_index <= (word_index == 2'd2) ? 2'd0 : word_index + 2'd1;
              if (word_index == 2'd2) record_index <= record_index + 5'd1;
              fetch_addr <= (word_index == 2'd2) ? {slot, record_index + 5'd1, 2'd0}
                                                 : {slot, record_index, word_index + 2'd1};
              last_word  <= word_index == 2'd2 && 6'(record_index) == records - 6'd1;
            end
          end else begin
            stage_byte  <= word_buffer[95:88];
            word_buffer <= {word_buffer[87:0], 8'h00};
          end

          if (byte_index == word_bytes - 4'd1) byte_index <= '0;

          if (data_last) begin
            phase <= FCS;
            count <= '0;
            if (is_raw && part == 2'd3) raw_pop <= 1'b1;
            if (!is_raw) est_pop <= 1'b1;
            if (is_raw) part <= part + 2'd1;
          end
        end

        FCS: begin
          stage_en        <= 1'b1;
          stage_fcs       <= 1'b1;
          stage_fcs_index <= count[1:0];
          count           <= count + 6'd1;
          if (count == 6'd3) begin
            phase <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          count <= count + 6'd1;
          if (count == 6'(GAP_BYTES - 1)) phase <= IDLE;
        end

        default: phase <= IDLE;
      endcase
    end

  // FCS STAGE
  // The FCS is the reflected CRC-32, sent complemented and low byte first.
  function automatic logic [31:0] crc_byte(input logic [31:0] c, input logic [7:0] d);
    logic [31:0] r;
    r = c ^ {24'h0, d};
    for (int i = 0; i < 8; i++)
      r = (r >> 1) ^ (r[0] ? 32'hEDB88320 : 32'h0);
    return r;
  endfunction

  logic [31:0] crc;

  always_ff @(posedge clk or negedge flush_n)
    if (!flush_n) begin
      crc     <= '1;
      tx_byte <= '0;
      tx_en   <= 1'b0;
    end else begin
      tx_en   <= stage_en;
      tx_byte <= stage_byte;
      if (stage_start) crc <= '1;
      if (stage_crc)   crc <= crc_byte(crc, stage_byte);
      if (stage_fcs)   tx_byte <= ~crc[8*stage_fcs_index +: 8];
    end

  // COUNTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      est_sent <= '0;
      raw_sent <= '0;
    end else if (phase == FCS && count == 6'd3) begin
      if (is_raw) raw_sent <= raw_sent + 16'd1;
      else        est_sent <= est_sent + 16'd1;
    end

endmodule
