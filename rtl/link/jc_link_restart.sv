// Forwarded-clock detector, lane delay loader and link restart sequence in ctl_clk.
module jc_link_restart
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic                       ctl_clk,
  input  logic                       rst_n,               // ctl reset or link reset request
  input  logic                       hold,                // configuration fields
  input  logic [3:0]                 clock_timeout,
  input  logic [3:0]                 header_error_limit,
  input  logic [LINK_LANES-1:0][6:0] lane_delay,

  input  logic                       heartbeat,           // link_clk divided by 8
  input  logic                       trained,             // link_clk levels
  input  logic                       locked,
  input  logic                       lane_fail,
  input  logic [1:0]                 frame_slip,          // link_clk, stable while trained
  input  logic [LANES-1:0][1:0]      lane_slip,
  input  logic                       header_good,         // synchronized pulses from est_clk
  input  logic                       header_bad,

  output logic                       eclk_stop,
  output logic                       cdiv_rst,
  output logic                       iddr_rst,
  output logic                       link_release,        // releases the link domain reset
  output logic                       skew_range,          // flips in RUN at most once a lock
  output logic                       delay_loadn,
  output logic                       delay_direction,
  output logic [LINK_LANES-1:0]      delay_move,

  output restart_state_t             state,
  output logic                       clock_present,
  output logic                       trained_ctl,
  output logic                       locked_ctl,
  output logic [1:0]                 frame_slip_ctl,
  output logic [LANES-1:0][1:0]      lane_slip_ctl,
  output logic                       loss_clock,
  output logic                       loss_lane,
  output logic                       loss_header
);

  localparam int SETTLE_CYCLES = 256;   // clock seen without a gap before a restart
  localparam int LOST_CYCLES   = 64;    // hold after a loss so est sees it

  // LINK LEVELS
  logic heartbeat_ctl;
  logic heartbeat_last;
  logic lane_fail_ctl;

  jc_sync_bits #(.WIDTH(4)) sync_link (
    .clk   (ctl_clk),
    .rst_n (rst_n),
    .d     ({heartbeat, trained, locked, lane_fail}),
    .q     ({heartbeat_ctl, trained_ctl, locked_ctl, lane_fail_ctl})
  );

  // The slips are stable from two link_clk cycles before trained rises and
  // are sampled only after trained has passed the synchronizer. A range flip
  // moves the held copies as the training logic moves its own.
  logic range_flip;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n) begin
      frame_slip_ctl <= '0;
      lane_slip_ctl  <= '0;
    end else if (state == RESTART_TRAIN && trained_ctl) begin
      frame_slip_ctl <= frame_slip;
      lane_slip_ctl  <= lane_slip;
    end else if (range_flip) begin
      frame_slip_ctl <= skew_range ? frame_slip_ctl - 2'd1 : frame_slip_ctl + 2'd1;
      for (int l = 0; l < LANES; l++)
        lane_slip_ctl[l] <= skew_range ? lane_slip_ctl[l] + 2'd1 : lane_slip_ctl[l] - 2'd1;
    end

  // CLOCK DETECTOR
  // The heartbeat has a half period of 26.7 ns, so in ctl_clk an edge is
  // seen at most three cycles after the last. The count is cleared through
  // the sync step, which stops the clock on purpose.
  logic       clock_edge;
  logic [3:0] quiet;
  logic       absent;
  logic [8:0] settle;
  logic       sequence_stops_clock;

  assign clock_edge           = heartbeat_ctl ^ heartbeat_last;
  assign sequence_stops_clock = state == RESTART_SYNC || cdiv_rst;
  assign absent               = quiet >= clock_timeout;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n) begin
      heartbeat_last <= 1'b0;
      quiet       <= '0;
      settle      <= '0;
      clock_present <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_ctl;

      if (clock_edge || sequence_stops_clock) quiet <= '0;
      else if (quiet != '1)                   quiet <= quiet + 4'd1;

      if (absent)                              settle <= '0;
      else if (settle != 9'(SETTLE_CYCLES))    settle <= settle + 9'd1;

      clock_present <= !absent && settle == 9'(SETTLE_CYCLES);
    end

  // HEADER FAILURE RUN
  logic [3:0] header_run;
  logic       header_fail;
  logic       header_seen;    // a header has passed since the lanes trained
  logic       range_tried;    // the range has been flipped in this lock

  assign header_fail = header_error_limit != '0 && header_run >= header_error_limit;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n)                                                 header_run <= '0;
    else if (state != RESTART_RUN || header_good || range_flip) header_run <= '0;
    else if (header_bad && header_run != '1)                    header_run <= header_run + 4'd1;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n)                    header_seen <= 1'b0;
    else if (state != RESTART_RUN) header_seen <= 1'b0;
    else if (header_good)          header_seen <= 1'b1;

  // RANGE FLIP
  // Headers that fail from the start of a lock suggest a data lane outside
  // the skew range in use. The range is flipped in place once a lock, and the
  // training logic moves its windows with it, so the lock goes on without a
  // restart. Failures after the flip are a loss.
  assign range_flip = state == RESTART_RUN && header_fail && !header_seen && !range_tried &&
                      !absent && !hold && !lane_fail_ctl;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n)                    range_tried <= 1'b0;
    else if (state != RESTART_RUN) range_tried <= 1'b0;
    else if (range_flip)           range_tried <= 1'b1;

  logic [9:0] timer;

  // DELAY STEPS
  // After four cycles of LOADN low, step s takes timer values 4s+4 to 4s+7,
  // with MOVE high in the last two for every lane whose delay is above s.
  logic       stepping;
  logic [9:0] step;

  assign stepping = state == RESTART_LOAD && !absent && timer >= 10'd4 && timer[1];
  assign step     = (timer - 10'd4) >> 2;

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_move
    always_ff @(posedge ctl_clk or negedge rst_n)
      if (!rst_n) delay_move[l] <= 1'b0;
      else        delay_move[l] <= stepping && step < 10'(lane_delay[l]);
  end

  // RESTART SEQUENCE
  // The divider and the gearing leave reset while the edge clock is stopped,
  // so every IDDRX2F starts on the same edge clock phase as the divider.

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n) begin
      state           <= RESTART_RESET;
      timer           <= '0;
      eclk_stop       <= 1'b0;
      cdiv_rst        <= 1'b1;
      iddr_rst        <= 1'b1;
      link_release    <= 1'b0;
      delay_loadn     <= 1'b1;
      delay_direction <= 1'b0;
      loss_clock      <= 1'b0;
      loss_lane       <= 1'b0;
      loss_header     <= 1'b0;
      skew_range      <= 1'b0;
    end else begin
      loss_clock  <= 1'b0;
      loss_lane   <= 1'b0;
      loss_header <= 1'b0;
      timer       <= timer + 10'd1;

      case (state)
        RESTART_RESET: begin
          cdiv_rst <= 1'b0;
          state    <= RESTART_WAIT;
        end

        RESTART_WAIT: begin
          timer <= '0;
          if (clock_present && !hold) state <= RESTART_LOAD;
        end

        // Reset every delay to zero, then step each lane up to its value
        RESTART_LOAD: begin
          delay_loadn <= timer >= 10'd4;
          if (absent) begin
            state       <= RESTART_LOST;
            timer       <= '0;
            loss_clock  <= 1'b1;
            delay_loadn <= 1'b1;
          end else if (timer == 10'd4 + 10'd4 * 10'd128) begin
            state <= RESTART_SYNC;
            timer <= '0;
          end
        end

        RESTART_SYNC: begin
          case (timer[4:3])
            2'd0: begin cdiv_rst <= 1'b1; iddr_rst <= 1'b1; end
            2'd1: eclk_stop <= 1'b1;
            2'd2: begin cdiv_rst <= 1'b0; iddr_rst <= 1'b0; end
            default: eclk_stop <= 1'b0;
          endcase
          if (timer == 10'd31) begin
            state        <= RESTART_TRAIN;
            link_release <= 1'b1;
          end
        end

        RESTART_TRAIN, RESTART_RUN: begin
          if (state == RESTART_TRAIN && trained_ctl) state <= RESTART_RUN;
          if (range_flip) skew_range <= !skew_range;
          if (absent || hold || (state == RESTART_RUN && (lane_fail_ctl || (header_fail && !range_flip)))) begin
            state        <= RESTART_LOST;
            timer        <= '0;
            link_release <= 1'b0;
            iddr_rst     <= 1'b1;
            loss_clock   <= absent;
            loss_lane    <= !absent && state == RESTART_RUN && lane_fail_ctl;
            loss_header  <= !absent && state == RESTART_RUN && !lane_fail_ctl && header_fail;
          end
        end

        RESTART_LOST: begin
          if (timer == 10'(LOST_CYCLES)) state <= RESTART_WAIT;
        end

        default: state <= RESTART_RESET;
      endcase
    end

endmodule
