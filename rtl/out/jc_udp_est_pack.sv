// Estimate records into packet slots, closed at 32 records or after the flush time.
module jc_udp_est_pack
  import jc_pkg::*;
  import jc_out_pkg::*;
#(
  parameter int FLUSH_CYCLES = 9216    // 100 us of est_clk
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,

  input  est_rec_t      rec,
  input  logic          rec_valid,

  output udp_est_desc_t desc,
  output logic          desc_push,
  input  logic          desc_full,

  output logic          ram_write,
  output logic [8:0]    ram_addr,       // {slot, record, word}
  output logic [63:0]   ram_data,

  output logic          rec_drop,
  output logic          packet_drop
);

  // INPUT QUEUE
  // Records are kept as the 24 bytes of the packet, first byte on top.
  logic [191:0] rec_bytes;
  logic [191:0] head;
  logic         queue_full;
  logic         queue_empty;
  logic         queue_pop;

  assign rec_bytes = {1'b0, rec.carrier, rec.chain, rec.flags, rec.event_id,
                      rec.gain, rec.phase, rec.delay, rec.cor_gain, rec.cor_phase,
                      rec.cor_delay, rec.lag, rec.p_exp, rec.skipped, rec.p_diag_max};

  jc_sync_fifo #(.WIDTH(192), .AW(UDP_REC_FIFO_AW)) queue (
    .clk(clk), .rst_n(rst_n),
    .wr_en(rec_valid && enable), .wr_data(rec_bytes), .full(queue_full),
    .rd_en(queue_pop), .rd_data(head), .empty(queue_empty)
  );

  // PACKET STATE
  localparam int TIMER_BITS = $clog2(FLUSH_CYCLES);

  logic        open;           // a packet has its first record
  logic        dropping;       // the open packet found no free slot
  logic        writing;        // a record is being written, three words
  logic [1:0]  word;
  logic [1:0]  slot;
  logic [5:0]  records;
  logic [TIMER_BITS-1:0] timer;
  logic        timer_done;
  logic [23:0] counter;
  logic        close;

  // The descriptor is pushed in the closing cycle itself, so that the full
  // flag seen by the next packet already counts it.
  assign close     = open && !writing && (records == 6'(UDP_EST_RECORDS) || timer_done);
  assign queue_pop = writing && word == 2'd2;
  assign desc_push = close && !dropping && !desc_full;
  assign desc      = {slot, records, counter};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open        <= 1'b0;
      dropping    <= 1'b0;
      writing     <= 1'b0;
      word        <= '0;
      slot        <= '0;
      records     <= '0;
      timer       <= '0;
      timer_done  <= 1'b0;
      counter     <= '0;
      rec_drop    <= 1'b0;
      packet_drop <= 1'b0;
    end else begin
      packet_drop <= 1'b0;
      rec_drop    <= rec_valid && enable && queue_full;

      // Flush timer
      if (open) begin
        if (!timer_done) timer <= timer + TIMER_BITS'(1);
        timer_done <= timer >= TIMER_BITS'(FLUSH_CYCLES - 2);
      end

      // Record words
      if (writing) begin
        word <= word + 2'd1;
        if (word == 2'd2) begin
          writing <= 1'b0;
          word    <= '0;
          records <= records + 6'd1;
        end
      end

      // Close, or start the next record
      if (close) begin
        open       <= 1'b0;
        records    <= '0;
        timer      <= '0;
        timer_done <= 1'b0;
        counter    <= counter + 24'd1;
        if (desc_push) slot <= slot + 2'd1;
        else           packet_drop <= 1'b1;
      end else if (!writing && !queue_empty) begin
        writing <= 1'b1;
        if (!open) begin
          open     <= 1'b1;
          dropping <= desc_full;
        end
      end
    end

  // SLOT WRITE
  always_comb begin
    ram_write = writing && !dropping;
    ram_addr  = {slot, records[4:0], word};
    case (word)
      2'd0:    ram_data = head[191:128];
      2'd1:    ram_data = head[127:64];
      default: ram_data = head[63:0];
    endcase
  end

endmodule
