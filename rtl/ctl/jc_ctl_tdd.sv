// TDD slot and symbol counters on the radio frame pulse, and the late-correction check.
module jc_ctl_tdd
  import jc_pkg::*;
  import jc_ctl_pkg::*;
(
  // COR SIDE
  input  logic        cor_clk,
  input  logic        cor_rst_n,         // cor alone
  input  logic        radio_frame,
  output tdd_time_t   tdd,
  input  logic        cor_sent,          // a fresh correction left
  input  logic [15:0] cor_sent_event,
  output logic        cor_late,          // one cycle, four cycles after cor_sent
  output logic        cor_untimed,       // one cycle, no capture time for that event
  output logic        misaligned,        // one cycle, pulse off the expected boundary
  output logic        missing,           // one cycle, no pulse at the expected boundary

  // CAPTURE TIMES
  input  logic        est_clk,
  input  logic        cap_est_rst_n,     // est or cor, released in est_clk
  input  logic        cap_cor_rst_n,     // est or cor, released in cor_clk
  /* verilator lint_off UNUSEDSIGNAL */
  input  dfr_bus_t    dfr                // start and header only
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int          LATENCY     = 2;        // pulse at the pin to counters loaded
  localparam logic [20:0] FRAME       = 21'(TDD_FRAME_CYCLES);
  localparam logic [21:0] LIMIT       = 22'(TDD_SLOT_CYCLES);
  localparam logic [21:0] WRAP_LIMIT  = 22'(TDD_SLOT_CYCLES) - 22'(TDD_FRAME_CYCLES);

  // RADIO FRAME PULSE
  logic frame_s;
  logic frame_last;
  logic frame_edge;

  jc_sync_bits #(.WIDTH(1)) sync_frame (
    .clk(cor_clk), .rst_n(cor_rst_n), .d(radio_frame), .q(frame_s)
  );

  assign frame_edge = frame_s && !frame_last;

  // COUNTERS
  logic [12:0] sym_cycle;
  logic        sym_last;
  logic        seen;
  logic        expect_pulse;
  logic        on_time;

  assign sym_last = sym_cycle == ((tdd.symbol == '0) ? 13'(TDD_SYM0_CYCLES - 1) : 13'(TDD_SYM_CYCLES - 1));
  assign on_time  = tdd.cycle <= 21'(LATENCY);

  always_ff @(posedge cor_clk or negedge cor_rst_n)
    if (!cor_rst_n) begin
      frame_last   <= 1'b0;
      tdd          <= '0;
      sym_cycle    <= '0;
      seen         <= 1'b0;
      expect_pulse <= 1'b0;
      misaligned   <= 1'b0;
      missing      <= 1'b0;
    end else begin
      frame_last <= frame_s;
      misaligned <= 1'b0;
      missing    <= 1'b0;

      // Free run
      tdd.cycle <= (tdd.cycle == FRAME - 21'd1) ? '0 : tdd.cycle + 21'd1;
      sym_cycle <= sym_last ? '0 : sym_cycle + 13'd1;
      if (sym_last) begin
        if (tdd.symbol == 4'(TDD_SYMBOLS - 1)) begin
          tdd.symbol <= '0;
          tdd.slot   <= (tdd.slot == 5'(TDD_SLOTS - 1)) ? '0 : tdd.slot + 5'd1;
        end else begin
          tdd.symbol <= tdd.symbol + 4'd1;
        end
      end

      // Expected boundary
      if (tdd.cycle == FRAME - 21'd1) expect_pulse <= seen;
      if (expect_pulse && !frame_edge && tdd.cycle == 21'(LATENCY + 1)) begin
        expect_pulse <= 1'b0;
        missing      <= 1'b1;
        tdd.locked   <= 1'b0;
      end

      // Alignment
      if (frame_edge) begin
        seen         <= 1'b1;
        expect_pulse <= 1'b0;
        tdd.locked   <= seen && on_time;
        misaligned   <= seen && !on_time;
        tdd.cycle    <= 21'(LATENCY);
        sym_cycle    <= 13'(LATENCY);
        tdd.symbol   <= '0;
        tdd.slot     <= '0;
      end
    end

  // CAPTURE TIME CROSSING
  // The header gives only the capture symbol, so the window is taken to end
  // at the earliest point that symbol allows, right after the cyclic prefix.
  // A late correction is then never missed.
  logic        cap_new;
  logic [15:0] cap_event;
  logic [4:0]  cap_slot;
  logic [3:0]  cap_symbol;
  logic        have_last;
  logic [15:0] last_event;
  logic        cap_load;
  logic [20:0] cap_end;
  logic [21:0] cap_sum;
  logic        cap_busy;

  always_ff @(posedge est_clk or negedge cap_est_rst_n)
    if (!cap_est_rst_n) begin
      cap_new    <= 1'b0;
      cap_event  <= '0;
      cap_slot   <= '0;
      cap_symbol <= '0;
      have_last  <= 1'b0;
      last_event <= '0;
      cap_load   <= 1'b0;
      cap_end    <= '0;
    end else begin
      cap_new  <= 1'b0;
      cap_load <= cap_new;

      if (dfr.start && (!have_last || dfr.hdr.event_id != last_event) &&
          dfr.hdr.slot < 5'(TDD_SLOTS) && dfr.hdr.symbol < 4'(TDD_SYMBOLS)) begin
        cap_new    <= 1'b1;
        cap_event  <= dfr.hdr.event_id;
        cap_slot   <= dfr.hdr.slot;
        cap_symbol <= dfr.hdr.symbol;
        have_last  <= 1'b1;
        last_event <= dfr.hdr.event_id;
      end

      if (cap_new) cap_end <= (cap_sum >= 22'(TDD_FRAME_CYCLES)) ? 21'(cap_sum - 22'(TDD_FRAME_CYCLES)) : cap_sum[20:0];
    end

  // slot * 61440 + 864 + symbol * 4384
  assign cap_sum = ({1'b0, cap_slot, 16'h0} - {5'h0, cap_slot, 12'h0})
                 + 22'(TDD_WINDOW_END)
                 + {6'h0, cap_symbol, 12'h0} + {10'h0, cap_symbol, 8'h0} + {13'h0, cap_symbol, 5'h0};

  logic [36:0] cap_cor;
  logic        cap_update;

  jc_hs_bus #(.WIDTH(37)) cap_bus (
    .src_clk(est_clk), .src_rst_n(cap_est_rst_n), .src_load(cap_load && !cap_busy),
    .src_data({cap_event, cap_end}), .src_busy(cap_busy),
    .dst_clk(cor_clk), .dst_rst_n(cap_cor_rst_n), .dst_data(cap_cor), .dst_update(cap_update)
  );

  // CAPTURE TABLE
  // Sixteen entries indexed by the low event bits, in distributed RAM, with
  // the valid bits in flops so that a reset empties the table.
  logic [15:0]       entry_valid;
  logic [32:0]       entry [16];       // event bits 15:4, window end

  always_ff @(posedge cor_clk)
    if (cap_update) entry[cap_cor[24:21]] <= {cap_cor[36:25], cap_cor[20:0]};

  always_ff @(posedge cor_clk or negedge cap_cor_rst_n)
    if (!cap_cor_rst_n)  entry_valid <= '0;
    else if (cap_update) entry_valid[cap_cor[24:21]] <= 1'b1;

  // LATE CHECK
  logic        sent_q;
  logic [15:0] sent_event;
  logic [20:0] sent_now;
  logic        looked;
  logic        looked_valid;
  logic [32:0] looked_entry;
  logic [11:0] looked_tag;
  logic [20:0] looked_now;
  logic        judged;
  logic        hit;
  logic [21:0] diff;

  always_ff @(posedge cor_clk or negedge cap_cor_rst_n)
    if (!cap_cor_rst_n) begin
      sent_q       <= 1'b0;
      sent_event   <= '0;
      sent_now     <= '0;
      looked       <= 1'b0;
      looked_valid <= 1'b0;
      looked_entry <= '0;
      looked_tag   <= '0;
      looked_now   <= '0;
      judged       <= 1'b0;
      hit          <= 1'b0;
      diff         <= '0;
      cor_late     <= 1'b0;
      cor_untimed  <= 1'b0;
    end else begin
      // Take the report
      sent_q     <= cor_sent;
      sent_event <= cor_sent_event;
      sent_now   <= tdd.cycle;

      // Look up
      looked       <= sent_q;
      looked_valid <= entry_valid[sent_event[3:0]];
      looked_entry <= entry[sent_event[3:0]];
      looked_tag   <= sent_event[15:4];
      looked_now   <= sent_now;
      judged       <= seen;

      // Compare
      hit  <= looked && looked_valid && looked_entry[32:21] == looked_tag && judged;
      diff <= {1'b0, looked_now} - {1'b0, looked_entry[20:0]};

      cor_untimed <= looked && !(looked_valid && looked_entry[32:21] == looked_tag && judged);
      cor_late    <= hit && (diff[21] ? $signed(diff) > $signed(WRAP_LIMIT) : diff > LIMIT);
    end

endmodule
