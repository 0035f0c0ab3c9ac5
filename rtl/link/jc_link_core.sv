// Link receiver behind the input cells: restart control, training, FIFO and deframer.
module jc_link_core
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic                        link_clk,
  input  logic [LINK_LANES-1:0][3:0]  nibble,
  output logic                        eclk_stop,
  output logic                        cdiv_rst,
  output logic                        iddr_rst,
  output logic                        delay_loadn,
  output logic                        delay_direction,
  output logic [LINK_LANES-1:0]       delay_move,

  input  logic                        link_arst_n,
  input  logic                        ctl_clk,
  input  logic                        ctl_rst_n,
  input  logic                        est_clk,
  input  logic                        est_rst_n,

  input  link_cfg_t                   cfg,
  output link_stat_t                  stat,
  output dfr_bus_t                    dfr,
  output logic                        link_up
);

  // RESETS
  // The heartbeat follows the reset request alone, so the clock detector
  // sees the link clock while the restart sequence holds the rest in reset.
  logic       link_release;
  logic [1:0] skew_range;
  logic [1:0] skew_code;
  logic heartbeat_rst_n;
  logic link_rst_n;
  logic restart_rst_n;

  jc_reset_sync heartbeat_reset (.clk(link_clk), .arst_n(link_arst_n), .rst_n(heartbeat_rst_n));
  jc_reset_sync link_reset (.clk(link_clk), .arst_n(link_arst_n & link_release), .rst_n(link_rst_n));
  jc_reset_sync restart_reset (.clk(ctl_clk), .arst_n(ctl_rst_n & link_arst_n), .rst_n(restart_rst_n));

  // DELAY CONTROLS
  // The restart sequence makes the lane delay controls in ctl_clk. Each is
  // synchronized into link_clk by two flops before it reaches the lanes'
  // DELAYF, so the path into the input cells, which nextpnr times on the
  // gearing's link_clk, starts at a link_clk flop. In the routed image at
  // 7df40c9 seed 2 the ctl_clk flop drove the delay cells directly and took
  // up to 7.161 ns against the 6.666 ns bound of a crossing into link_clk.
  // The sequence holds LOADN low for four ctl_clk cycles and each MOVE level
  // for two (32.6 ns, nearly five link_clk cycles), so every level passes
  // the synchronizer. The last MOVE of a lane (step 126 at most) rises
  // seven ctl_clk cycles, and falls five, before the SYNC state stops
  // link_clk. The synchronizers are reset with the heartbeat, which the
  // restart sequence does not hold, and rest at LOADN high and no MOVE.
  logic                  delay_loadn_ctl;
  logic                  delay_direction_ctl;
  logic [LINK_LANES-1:0] delay_move_ctl;

  jc_sync_bits #(.WIDTH(LINK_LANES + 2), .INIT({1'b1, 1'b0, LINK_LANES'(0)})) sync_delay (
    .clk   (link_clk),
    .rst_n (heartbeat_rst_n),
    .d     ({delay_loadn_ctl, delay_direction_ctl, delay_move_ctl}),
    .q     ({delay_loadn, delay_direction, delay_move})
  );

  // HEARTBEAT
  logic [2:0] heartbeat_count;

  always_ff @(posedge link_clk or negedge heartbeat_rst_n)
    if (!heartbeat_rst_n) heartbeat_count <= '0;
    else                  heartbeat_count <= heartbeat_count + 3'd1;

  // LINK CONFIGURATION
  // The handshake is reloaded whenever it is free, so either end can be reset
  // alone and picks up the current value a few cycles later. Until then the
  // limit reads zero, which disables the lane check.
  logic       cfg_busy;
  logic [7:0] lane_error_limit;

  jc_hs_bus #(.WIDTH(8)) cfg_link (
    .src_clk    (ctl_clk),
    .src_rst_n  (restart_rst_n),
    .src_load   (!cfg_busy),
    .src_data   (cfg.lane_error_limit),
    .src_busy   (cfg_busy),
    .dst_clk    (link_clk),
    .dst_rst_n  (link_rst_n),
    .dst_data   (lane_error_limit),
    .dst_update ()
  );

  // TRAINING AND FRAME WRITER
  logic                   trained;
  logic [1:0]             frame_slip;
  logic [LANES-1:0][1:0]  lane_slip;
  logic [39:0]            word;
  logic [3:0]             frame_nibble;
  logic                   locked;
  logic                   lane_fail;
  logic                   wr_en;
  link_pair_t             wr_data;
  logic                   wr_full;

  // The skew range steps by one in RUN, at least one frame apart, and the
  // training logic moves its slips in the cycle it sees the new value. It
  // crosses in Gray code, so a step changes one bit, and is synchronized in
  // the heartbeat domain, which runs through the reset, so the training
  // logic reads a settled value from its first cycle.
  logic [1:0] skew_code_link;
  logic [1:0] skew_range_link;

  jc_sync_bits #(.WIDTH(2)) sync_skew (
    .clk(link_clk), .rst_n(heartbeat_rst_n), .d(skew_code), .q(skew_code_link)
  );

  assign skew_range_link = {skew_code_link[1], ^skew_code_link};

  jc_link_train train (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .nibble       (nibble),
    .skew_range   (skew_range_link),
    .trained      (trained),
    .frame_slip   (frame_slip),
    .lane_slip    (lane_slip),
    .word         (word),
    .frame_nibble (frame_nibble)
  );

  jc_link_writer writer (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .trained          (trained),
    .word             (word),
    .frame_nibble     (frame_nibble),
    .lane_error_limit (lane_error_limit),
    .wr_en            (wr_en),
    .wr_data          (wr_data),
    .wr_full          (wr_full),
    .locked           (locked),
    .lane_fail        (lane_fail)
  );

  // LINK FIFO
  link_pair_t fifo_data;
  logic       fifo_empty;

  jc_afifo #(.WIDTH($bits(link_pair_t)), .AW(4)) fifo (
    .wr_clk   (link_clk),
    .wr_rst_n (link_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_level (),
    .rd_clk   (est_clk),
    .rd_rst_n (est_rst_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  // DEFRAMER
  // The release is synchronized as it leaves its flop, with no gate before
  // the first stage.
  logic link_hold, link_run;

  jc_sync_bits #(.WIDTH(1)) sync_release (
    .clk(est_clk), .rst_n(est_rst_n), .d(link_release), .q(link_run)
  );

  assign link_hold = !link_run;

  logic header_good_raw, header_error_raw, frame_ok_raw, crc_error_raw, cut_frame_raw;

  jc_link_deframer deframer (
    .est_clk      (est_clk),
    .est_rst_n    (est_rst_n),
    .link_hold    (link_hold),
    .fifo_valid   (!fifo_empty),
    .fifo_data    (fifo_data),
    .dfr          (dfr),
    .link_up      (link_up),
    .header_good  (header_good_raw),
    .header_error (header_error_raw),
    .frame_ok     (frame_ok_raw),
    .crc_error    (crc_error_raw),
    .cut_frame    (cut_frame_raw)
  );

  // EST EVENTS
  logic header_good_est;

  jc_link_pace pace_good   (.clk(est_clk), .rst_n(est_rst_n), .event_in(header_good_raw),  .event_out(header_good_est));
  jc_link_pace pace_header (.clk(est_clk), .rst_n(est_rst_n), .event_in(header_error_raw), .event_out(stat.header_error));
  jc_link_pace pace_ok     (.clk(est_clk), .rst_n(est_rst_n), .event_in(frame_ok_raw),     .event_out(stat.frame_ok));
  jc_link_pace pace_crc    (.clk(est_clk), .rst_n(est_rst_n), .event_in(crc_error_raw),    .event_out(stat.crc_error));
  jc_link_pace pace_cut    (.clk(est_clk), .rst_n(est_rst_n), .event_in(cut_frame_raw),    .event_out(stat.cut_frame));

  // An est reset returns the source toggles to zero, which would look like
  // a header pulse when the count was odd. The destination side is held in
  // reset with the est domain to avoid that. The est reset reaches only the
  // first of two stages, so the destination is reset at the same ctl edge as
  // the cleared toggle can first pass its two synchronizer flops, or
  // earlier, and the pulse is cleared before the next edge.
  logic header_good_ctl;
  logic header_bad_ctl;
  logic header_rst_n;

  jc_reset_cross #(.STAGES(2)) header_reset (
    .clk(ctl_clk), .arst_n(restart_rst_n), .far_arst_n(est_rst_n), .rst_n(header_rst_n)
  );

  jc_pulse_sync sync_good (
    .src_clk(est_clk), .src_rst_n(est_rst_n), .src_pulse(header_good_est),
    .dst_clk(ctl_clk), .dst_rst_n(header_rst_n), .dst_pulse(header_good_ctl)
  );

  jc_pulse_sync sync_bad (
    .src_clk(est_clk), .src_rst_n(est_rst_n), .src_pulse(stat.header_error),
    .dst_clk(ctl_clk), .dst_rst_n(header_rst_n), .dst_pulse(header_bad_ctl)
  );

  // RESTART CONTROL
  restart_state_t state;

  jc_link_restart restart (
    .ctl_clk            (ctl_clk),
    .rst_n              (restart_rst_n),
    .hold               (cfg.hold),
    .clock_timeout      (cfg.clock_timeout),
    .header_error_limit (cfg.header_error_limit),
    .lane_delay         (cfg.lane_delay),
    .heartbeat          (heartbeat_count[2]),
    .trained            (trained),
    .locked             (locked),
    .lane_fail          (lane_fail),
    .frame_slip         (frame_slip),
    .lane_slip          (lane_slip),
    .header_good        (header_good_ctl),
    .header_bad         (header_bad_ctl),
    .eclk_stop          (eclk_stop),
    .cdiv_rst           (cdiv_rst),
    .iddr_rst           (iddr_rst),
    .link_release       (link_release),
    .skew_range         (skew_range),
    .skew_code          (skew_code),
    .skew_unfit         (stat.skew_unfit),
    .delay_loadn        (delay_loadn_ctl),
    .delay_direction    (delay_direction_ctl),
    .delay_move         (delay_move_ctl),
    .state              (state),
    .clock_present      (stat.clock_present),
    .trained_ctl        (stat.trained),
    .locked_ctl         (stat.locked),
    .frame_slip_ctl     (stat.frame_slip),
    .lane_slip_ctl      (stat.lane_slip),
    .loss_clock         (stat.loss_clock),
    .loss_lane          (stat.loss_lane),
    .loss_header        (stat.loss_header)
  );

  assign stat.state      = state;
  assign stat.skew_range = skew_range;

endmodule
