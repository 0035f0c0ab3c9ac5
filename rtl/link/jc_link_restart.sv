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
  output logic [1:0]                 skew_range,          // steps in RUN, at most four times a lock
  output logic [1:0]                 skew_code,           // skew_range in Gray code, for the crossing
  output logic                       skew_unfit,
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
  // are sampled only after trained has passed the synchronizer. They cross as
  // a quasi-static bus into capture flip-flops that take them straight, with
  // an enable and no logic in front, so that nothing in the link domain is
  // sampled through a multiplexer. The held copies load from the capture one
  // cycle later, in the first RUN cycle, where no range step can fall (a step
  // needs a failed header counted in RUN). A range step moves the held copies
  // as the training logic moves its own.
  logic       range_step;
  logic [1:0] range_delta;    // +1 for a step one bit later, -1 for one bit earlier
  logic                  slip_take;
  logic                  slip_load;
  logic [1:0]            frame_slip_seen;
  logic [LANES-1:0][1:0] lane_slip_seen;

  assign slip_take = state == RESTART_TRAIN && trained_ctl;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n) begin
      frame_slip_seen <= '0;
      lane_slip_seen  <= '0;
    end else if (slip_take) begin
      frame_slip_seen <= frame_slip;
      lane_slip_seen  <= lane_slip;
    end

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n) begin
      slip_load      <= 1'b0;
      frame_slip_ctl <= '0;
      lane_slip_ctl  <= '0;
    end else begin
      slip_load <= slip_take;
      if (slip_load) begin
        frame_slip_ctl <= frame_slip_seen;
        lane_slip_ctl  <= lane_slip_seen;
      end else if (range_step) begin
        frame_slip_ctl <= frame_slip_ctl + range_delta;
        for (int l = 0; l < LANES; l++)
          lane_slip_ctl[l] <= lane_slip_ctl[l] - range_delta;
      end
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
  logic [2:0] range_runs;     // failed runs of this lock answered by a range step

  assign header_fail = header_error_limit != '0 && header_run >= header_error_limit;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n)                                                 header_run <= '0;
    else if (state != RESTART_RUN || header_good || range_step) header_run <= '0;
    else if (header_bad && header_run != '1)                    header_run <= header_run + 4'd1;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n)                    header_seen <= 1'b0;
    else if (state != RESTART_RUN) header_seen <= 1'b0;
    else if (header_good)          header_seen <= 1'b1;

  // RANGE STEPS
  // Headers that fail from the start of a lock suggest a data lane outside
  // the skew range in use. Each failed run steps the range in place, and the
  // training logic moves its windows with it, so the lock goes on without a
  // restart. The first step is one bit later and the others one bit earlier,
  // which returns to the range of the lock's start after a wrong first step
  // and then tries the two ranges left. A fifth failed run is a loss.
  assign range_step  = state == RESTART_RUN && header_fail && !header_seen && range_runs != 3'd4 &&
                       !absent && !hold && !lane_fail_ctl;
  assign range_delta = range_runs == '0 ? 2'd1 : 2'd3;

  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n)                    range_runs <= '0;
    else if (state != RESTART_RUN) range_runs <= '0;
    else if (range_step)           range_runs <= range_runs + 3'd1;

  logic [1:0] range_next;
  logic       loss_header_next;

  assign range_next       = skew_range + range_delta;
  assign loss_header_next = state == RESTART_RUN && header_fail && !range_step && !absent && !hold && !lane_fail_ctl;

  // A lock that tried every range without a header passing sets skew_unfit,
  // which the next header passed clears.
  always_ff @(posedge ctl_clk or negedge rst_n)
    if (!rst_n)                                                      skew_unfit <= 1'b0;
    else if (header_good && state == RESTART_RUN)                    skew_unfit <= 1'b0;
    else if (loss_header_next && !header_seen && range_runs == 3'd4) skew_unfit <= 1'b1;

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
      skew_range      <= '0;
      skew_code       <= '0;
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
          if (range_step) begin
            skew_range <= range_next;
            skew_code  <= range_next ^ (range_next >> 1);
          end
          if (absent || hold || (state == RESTART_RUN && (lane_fail_ctl || (header_fail && !range_step)))) begin
            state        <= RESTART_LOST;
            timer        <= '0;
            link_release <= 1'b0;
            iddr_rst     <= 1'b1;
            loss_clock   <= absent;
            loss_lane    <= !absent && !hold && state == RESTART_RUN && lane_fail_ctl;
            loss_header  <= loss_header_next;
          end
        end

        RESTART_LOST: begin
          if (timer == 10'(LOST_CYCLES)) state <= RESTART_WAIT;
        end

        default: state <= RESTART_RESET;
      endcase
    end

endmodule
