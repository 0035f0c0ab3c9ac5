// Lane training on idle words and selection of each lane's bit window.
module jc_link_train
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic                        link_clk,
  input  logic                        link_rst_n,
  input  logic [LINK_LANES-1:0][3:0]  nibble,
  input  logic [1:0]                  skew_range,    // steps by one at a time while trained

  output logic                        trained,
  output logic [1:0]                  frame_slip,
  output logic [LANES-1:0][1:0]       lane_slip,
  output logic [39:0]                 word,
  output logic [3:0]                  frame_nibble
);

  // BIT HISTORY
  // Three nibbles a lane, oldest in bits 3:0, so a window at position p is
  // history[p+3:p] with its first bit in time at p.
  logic [LINK_LANES-1:0][3:0]  nibble_in;
  logic [LINK_LANES-1:0][3:0]  nibble_1;
  logic [LINK_LANES-1:0][3:0]  nibble_2;
  logic [LINK_LANES-1:0][11:0] history;

  always_ff @(posedge link_clk) begin
    nibble_in <= nibble;
    nibble_1  <= nibble_in;
    nibble_2  <= nibble_1;
  end

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_history
    assign history[l] = {nibble_in[l], nibble_1[l], nibble_2[l]};
  end

  // ALIGNED OUTPUT
  // A data lane window starts at 2 + frame_slip + lane_slip and the frame
  // lane window at frame_base + frame_slip. Bases 4, 3, 2 and 5 accept data
  // lanes from two bits early to one bit late, one bit later, two bits later
  // and one bit earlier, so each step of the range moves it one bit later,
  // with range 2 wrapping to range 3.
  logic [1:0]                 range_used;   // skew_range, taken with the slips
  logic [2:0]                 frame_base;
  logic [LINK_LANES-1:0][3:0] window_start;

  always_ff @(posedge link_clk)
    range_used <= skew_range;

  always_comb
    case (range_used)
      2'd0:    frame_base = 3'd4;
      2'd1:    frame_base = 3'd3;
      2'd2:    frame_base = 3'd2;
      default: frame_base = 3'd5;
    endcase

  always_ff @(posedge link_clk) begin
    window_start[FRAME_LANE] <= 4'(frame_base) + 4'(frame_slip);
    frame_nibble             <= 4'(history[FRAME_LANE] >> window_start[FRAME_LANE]);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_window
    always_ff @(posedge link_clk) begin
      window_start[l] <= 4'd2 + 4'(frame_slip) + 4'(lane_slip[l]);
      word[4*l +: 4]  <= 4'(history[l] >> window_start[l]);
    end
  end

  // CANDIDATE WINDOWS
  logic [3:0]             frame_match;
  logic [LANES-1:0][6:0]  lane_match;

  logic [6:0] frame_span;       // the seven bits that hold the four candidates

  assign frame_span = 7'(history[FRAME_LANE] >> frame_base);

  for (genvar c = 0; c < 4; c++) begin : g_frame_candidate
    always_ff @(posedge link_clk)
      frame_match[c] <= frame_span[c +: 4] == FRAME_OTHER || frame_span[c +: 4] == FRAME_FIRST;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_candidate
    for (genvar k = 0; k < 7; k++) begin : g_position
      always_ff @(posedge link_clk)
        lane_match[l][k] <= history[l][2 + k +: 4] == LINK_IDLE[3:0];
    end
  end

  // TRAINING
  // At most one of four adjacent windows can match, because the four
  // rotations of 0011 and of 0001 are distinct, so a candidate that holds
  // for TRAIN_WORDS words is the lane's window.
  typedef enum logic [1:0] {FIND_FRAME, FIND_LANES, DONE} train_state_t;

  train_state_t           train_state;
  logic [LANES-1:0][3:0]  lane_candidate;
  logic [LANES-1:0][3:0]  lane_previous;
  logic [LANES-1:0][3:0]  lane_checked;
  logic [LANES-1:0][3:0]  lane_agreed;
  logic [LANES-1:0]       lane_steady;
  logic                   lanes_stable;
  logic [3:0]             frame_previous;
  logic [3:0]             frame_checked;
  logic                   frame_stable;
  logic [6:0]             run;

  // Stability is judged over two pipeline stages, and the candidate that is
  // taken travels with its verdict.
  for (genvar l = 0; l < LANES; l++) begin : g_verdict
    always_ff @(posedge link_clk) begin
      lane_candidate[l] <= 4'(lane_match[l] >> frame_slip);
      lane_previous[l]  <= lane_candidate[l];
      lane_steady[l]    <= lane_candidate[l] != '0 && lane_candidate[l] == lane_previous[l];
      lane_checked[l]   <= lane_candidate[l];
      lane_agreed[l]    <= lane_checked[l];
    end
  end

  always_ff @(posedge link_clk) begin
    lanes_stable   <= &lane_steady;
    frame_previous <= frame_match;
    frame_stable   <= frame_match != '0 && frame_match == frame_previous;
    frame_checked  <= frame_match;
  end

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int c = 1; c < 4; c++) if (onehot[c]) index = 2'(c);
    return index;
  endfunction

  logic [LANES-1:0][1:0] lane_encoded;
  logic [1:0]            range_step;

  assign range_step = skew_range - range_used;

  for (genvar l = 0; l < LANES; l++) begin : g_encode
    assign lane_encoded[l] = encode(lane_agreed[l]);
  end

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      train_state <= FIND_FRAME;
      run         <= '0;
      frame_slip  <= '0;
      lane_slip   <= '0;
    end else begin
      case (train_state)
        FIND_FRAME: begin
          run <= frame_stable ? run + 7'd1 : '0;
          if (run[6] && frame_stable) begin
            frame_slip  <= encode(frame_checked);
            train_state <= FIND_LANES;
            run         <= '0;
          end
        end

        FIND_LANES: begin
          run <= lanes_stable ? run + 7'd1 : '0;
          if (run[6] && lanes_stable) begin
            lane_slip   <= lane_encoded;
            train_state <= DONE;
          end
        end

        // A step of the range keeps every window on its bit. The frame
        // window stays put, or moves by a whole word when frame_slip wraps,
        // and a lane at the end that the new range drops moves by a whole
        // word to its other end.
        default:
          if (range_used != skew_range) begin
            frame_slip <= frame_slip + range_step;
            for (int l = 0; l < LANES; l++)
              lane_slip[l] <= lane_slip[l] - range_step;
          end
      endcase
    end

  // The windows take two cycles to follow a new slip, so trained waits for them.
  logic done_1;

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      done_1  <= 1'b0;
      trained <= 1'b0;
    end else begin
      done_1  <= train_state == DONE;
      trained <= done_1;
    end

endmodule
