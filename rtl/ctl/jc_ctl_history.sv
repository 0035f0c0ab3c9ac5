// Last 32 estimate records of every chain, with a per-chain freeze for SPI reads.
module jc_ctl_history
  import jc_pkg::*;
(
  // EST SIDE
  input  logic        est_clk,
  input  logic        est_rst_n,        // ctl unit or est, released in est_clk
  /* verilator lint_off UNUSEDSIGNAL */
  input  est_rec_t    rec,            // chain, event, estimates and flags are kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rec_valid,
  output logic        missed,           // one cycle, record dropped from a frozen ring

  // CTL SIDE
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,        // ctl unit or est, released in ctl_clk
  input  logic        frame_active,
  input  logic        read,
  input  logic [4:0]  read_chain,
  input  logic [4:0]  read_record,      // 0 is the newest record
  input  logic [1:0]  read_word,
  output logic        read_done,
  output logic [31:0] read_data,
  output logic [11:0] state_bits        // frozen, chain, valid records
);

  // STORAGE
  // Four EBRs as 1024 records of 72 bits, addressed {chain, slot}.
  logic [71:0] mem [1024];

  // EST WRITE
  // Pointers and fill counts sit in distributed RAM, one copy for the write
  // path and one for the freeze, with a flop per chain that marks a ring as
  // used since the last reset, because distributed RAM has no reset.
  logic [10:0]      ring_write [32];   // fill, pointer
  logic [10:0]      ring_freeze [32];
  logic [31:0]      used;
  logic [4:0]       wptr;
  logic [5:0]       fill;
  logic [10:0]      ring_next;
  logic             req_s;
  logic             frozen;
  logic [4:0]       frozen_chain;
  logic             ack;
  /* verilator lint_off PROCASSINIT */
  logic [4:0]       freeze_chain = '0;  // from ctl, stable while the request is up
  logic [4:0]       ack_wptr = '0;
  logic [5:0]       ack_fill = '0;
  /* verilator lint_on PROCASSINIT */
  logic             take;

  assign take      = rec_valid && !(frozen && rec.chain == frozen_chain);
  assign wptr      = used[rec.chain] ? ring_write[rec.chain][4:0]  : '0;
  assign fill      = used[rec.chain] ? ring_write[rec.chain][10:5] : '0;
  assign ring_next = {(fill == 6'd32) ? fill : fill + 6'd1, wptr + 5'd1};

  always_ff @(posedge est_clk)
    if (take) begin
      mem[{rec.chain, wptr}]   <= {rec.event_id, rec.gain, rec.phase, rec.delay, rec.flags};
      ring_write[rec.chain]  <= ring_next;
      ring_freeze[rec.chain] <= ring_next;
    end

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      used         <= '0;
      frozen       <= 1'b0;
      frozen_chain <= '0;
      ack          <= 1'b0;
      missed       <= 1'b0;
    end else begin
      missed <= rec_valid && !take;
      if (take) used[rec.chain] <= 1'b1;

      // Freeze handshake
      // The ring stops taking records the cycle after the request is seen, and
      // the acknowledge follows one cycle later with the pointer after the
      // last write.
      if (!req_s) begin
        frozen <= 1'b0;
        ack    <= 1'b0;
      end else if (!frozen) begin
        frozen       <= 1'b1;
        frozen_chain <= freeze_chain;
      end else if (!ack) begin
        ack <= 1'b1;
      end
    end

  // Held words of the freeze handshake
  // The pointer and fill that cross with the acknowledge, and the chain that
  // crosses with the request, keep their value through a reset. The other
  // side may still take them for a few cycles until the reset pair reaches
  // it, so a reset must not change them under it.
  always_ff @(posedge est_clk)
    if (req_s && frozen && !ack) begin
      ack_wptr <= used[frozen_chain] ? ring_freeze[frozen_chain][4:0]  : '0;
      ack_fill <= used[frozen_chain] ? ring_freeze[frozen_chain][10:5] : '0;
    end

  // CTL READ
  typedef enum logic [1:0] {F_IDLE, F_REQUEST, F_FROZEN, F_RELEASE} freeze_t;

  freeze_t     fstate;
  logic        req;
  logic        ack_s;
  logic        chain_shown;            // a ring was frozen since the reset
  logic [4:0]  base_wptr;
  logic [5:0]  base_fill;
  logic        want;
  logic [4:0]  want_chain;
  logic [4:0]  want_record;
  logic [1:0]  want_word;
  logic        issue;
  logic [9:0]  read_addr;
  logic [71:0] record;
  logic        record_wait;
  logic        record_valid;
  logic [1:0]  record_word;

  jc_sync_bits #(.WIDTH(1)) sync_req (
    .clk(est_clk), .rst_n(est_rst_n), .d(req), .q(req_s)
  );

  jc_sync_bits #(.WIDTH(1)) sync_ack (
    .clk(ctl_clk), .rst_n(ctl_rst_n), .d(ack), .q(ack_s)
  );

  assign issue     = want && fstate == F_FROZEN && freeze_chain == want_chain;
  assign read_addr = {want_chain, base_wptr - 5'd1 - want_record};

  always_ff @(posedge ctl_clk)
    record <= mem[read_addr];

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      fstate       <= F_IDLE;
      req          <= 1'b0;
      chain_shown  <= 1'b0;
      base_wptr    <= '0;
      base_fill    <= '0;
      want         <= 1'b0;
      want_chain   <= '0;
      want_record  <= '0;
      want_word    <= '0;
      record_wait  <= 1'b0;
      record_valid <= 1'b0;
      record_word  <= '0;
      read_done    <= 1'b0;
      read_data    <= '0;
    end else begin
      read_done   <= 1'b0;
      record_wait <= issue;

      if (read) begin
        want        <= 1'b1;
        want_chain  <= read_chain;
        want_record <= read_record;
        want_word   <= read_word;
      end

      unique case (fstate)
        F_IDLE:
          if (want && !ack_s) begin
            chain_shown  <= 1'b1;
            req          <= 1'b1;
            fstate       <= F_REQUEST;
          end

        F_REQUEST:
          if (ack_s) begin
            base_wptr <= ack_wptr;
            base_fill <= ack_fill;
            fstate    <= F_FROZEN;
          end

        F_FROZEN:
          if ((!frame_active && !want) || (want && freeze_chain != want_chain)) begin
            req    <= 1'b0;
            fstate <= F_RELEASE;
          end

        F_RELEASE:
          if (!ack_s) fstate <= F_IDLE;
      endcase

      if (issue) begin
        want         <= 1'b0;
        record_valid <= {1'b0, want_record} < base_fill;
        record_word  <= want_word;
      end

      if (record_wait) begin
        read_done <= 1'b1;
        unique case (record_word)
          2'd0:    read_data <= record[71:40];
          2'd1:    read_data <= record[39:8];
          2'd2:    read_data <= {record_valid, 23'h0, record[7:0]};
          default: read_data <= '0;
        endcase
      end
    end

  always_ff @(posedge ctl_clk)
    if (fstate == F_IDLE && want && !ack_s) freeze_chain <= want_chain;

  assign state_bits = {fstate == F_FROZEN, freeze_chain & {5{chain_shown}}, base_fill & {6{fstate == F_FROZEN}}};

endmodule
