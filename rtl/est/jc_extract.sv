// Tap-to-estimate extraction shared by the group estimators.
module jc_extract
  import jc_rls_pkg::*;
#(
  parameter int    REQUESTERS = 8,
  parameter string ROM_FILE   = "rtl/est/jc_extract_rom.hex"
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // REQUESTS
  input  logic     [REQUESTERS-1:0]  req_valid,
  input  ext_req_t [REQUESTERS-1:0]  req,
  output logic     [REQUESTERS-1:0]  req_ack,

  // RESULTS
  output logic     [REQUESTERS-1:0]  res_valid,   // one cycle, to the requester served
  output ext_result_t                res
);

  localparam int IW = (REQUESTERS > 1) ? $clog2(REQUESTERS) : 1;
  localparam int CW = 36;                 // CORDIC word
  localparam int ZW = 25;                 // angle, 2^24 per turn
  localparam int RW = 37;                 // divider remainder
  localparam int ACCW = 34;               // shift-and-add accumulator
  localparam int TW = 14;                 // table values and their differences

  localparam logic signed [ZW-1:0] QUARTER = ZW'(1 <<< 22);
  localparam logic [14:0] GAIN_K14  = 15'd26981;
  localparam int          OCTAVE    = 6165;
  localparam int          GAIN_TOP  = 11 * OCTAVE - 8873;   // bit length 36, less 20 log10(K^2)
  localparam logic [9:0]  RHO_MAX   = 10'd959;    // one below 15 * 64, so a limit on bits 9:6
  localparam logic [11:0] RAW_MAX   = 12'd3967;   // one below 31 * 128, so a limit on bits 11:7

  typedef logic signed [CW-1:0] word_t;
  typedef logic signed [ZW-1:0] angle_t;
  typedef logic signed [28:0]   tap_bits_t;   // tap bits 31:3, enough for round(h, 4)

  function automatic logic signed [ZW-1:0] atan(input logic [3:0] i);
    case (i)
      4'd0:  return 25'sd2097152;
      4'd1:  return 25'sd1238021;
      4'd2:  return 25'sd654136;
      4'd3:  return 25'sd332050;
      4'd4:  return 25'sd166669;
      4'd5:  return 25'sd83416;
      4'd6:  return 25'sd41718;
      4'd7:  return 25'sd20860;
      4'd8:  return 25'sd10430;
      4'd9:  return 25'sd5215;
      4'd10: return 25'sd2608;
      4'd11: return 25'sd1304;
      4'd12: return 25'sd652;
      4'd13: return 25'sd326;
      4'd14: return 25'sd163;
      default: return 25'sd81;
    endcase
  endfunction

  // Both signs of every micro-rotation, so that one adder serves both
  // directions
  function automatic logic [31:0][ZW-1:0] rotation_table();
    for (int k = 0; k < 16; k++) begin
      rotation_table[k]      = atan(4'(k));
      rotation_table[16 + k] = -atan(4'(k));
    end
  endfunction

  localparam logic [31:0][ZW-1:0] ROTATION = rotation_table();

  // Compares with a quarter turn, on the top three bits
  function automatic logic above_quarter(input angle_t a);
    return !a[ZW-1] && (a[ZW-2] || (a[ZW-3] && |a[ZW-4:0]));
  endfunction

  function automatic logic below_minus_quarter(input angle_t a);
    return a[ZW-1] && !(a[ZW-2] && a[ZW-3]);
  endfunction

  // ARBITER
  // The pick is registered, also while busy, and the request is taken in
  // the next idle cycle if it is still offered. The registered select keeps
  // the round-robin logic out of the request multiplexer, which synthesis
  // otherwise copies into each of its 314 bit cones.
  //
  // The take only loads the arbiter's registers. The acknowledgement and
  // the start of the sequence follow from the accepted flag in the next
  // cycle, because the request valids come from every group across the die
  // and the state and datapath sit elsewhere.
  logic [IW-1:0] pick;
  logic          picked;
  logic          idle;
  logic          take;           // offer of the pick sampled in this cycle
  logic          accepted;       // take of the cycle before

  function automatic logic [IW-1:0] after(input logic [REQUESTERS-1:0] valid, input logic [IW-1:0] from);
    logic [IW-1:0] chosen;
    chosen = from;
    for (int k = REQUESTERS; k >= 1; k--)
      if (valid[(int'(from) + k) % REQUESTERS])
        chosen = IW'((int'(from) + k) % REQUESTERS);
    return chosen;
  endfunction

  assign take = idle && picked && req_valid[pick];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      picked   <= 1'b0;
      accepted <= 1'b0;
    end else begin
      accepted <= take;
      picked   <= !take && |req_valid;
    end

  // A single requester is always the pick. Its register would stay at zero,
  // but synthesis does not find that and gates every bit of the copy with it.
  if (REQUESTERS > 1) begin : choice
    logic [IW-1:0] last;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pick <= '0;
        last <= IW'(REQUESTERS - 1);
      end else if (take)
        last <= pick;
      else
        pick <= after(req_valid, last);
  end else begin : single
    assign pick = '0;
  end

  // SEQUENCE
  typedef enum logic [4:0] {
    E_IDLE,
    E_SCALE,     // spectrum shifted until W < 2^30
    E_CENTRE,    // vectoring of C
    E_TAP0,      // load of t0
    E_ROT0,      // t0 turned by the centre
    E_TAP2,
    E_ROT2,      // t2 turned back by the centre
    E_SUM,       // S = a + c
    E_SUM_B,     // S += b
    E_VECTOR,    // vectoring of S, directions recorded
    E_DIFF,      // void test, D = c - a
    E_FOLLOW,    // D through the recorded rotations
    E_DIVIDE,    // raw delay
    E_TABLE,     // bias tables
    E_PHASE,     // centre times fraction
    E_DONE
  } engine_t;

  engine_t     state;
  logic [4:0]  step;             // CORDIC: 0 pre-rotation, 1 to 16 micro-rotations
  logic [4:0]  tab_step;         // table interpolation
  logic        table_done;
  logic        pass_end;

  assign idle     = state == E_IDLE && !accepted;
  assign pass_end = step == 5'd16;

  // REQUEST COPY
  logic [IW-1:0]      owner;
  logic [43:0]        power;
  logic signed [43:0] lag_one_re, lag_one_im;
  tap_bits_t          tap [6];       // h0r h0i h1r h1i h2r h2i
  logic signed [7:0]  lag;
  logic               power_big;

  assign power_big = |power[43:30];

  // The multiplexer is written on the decoded pick, so that synthesis
  // shares eight select lines over all 314 bits. A plain index came out
  // larger once the acknowledgement no longer decoded the pick.
  ext_req_t offer;

  always_comb begin
    offer = '0;
    for (int k = 0; k < REQUESTERS; k++)
      offer = offer | (req[k] & {$bits(ext_req_t){pick == IW'(k)}});
  end

  // The copy is loaded in every idle cycle, so that its enable does not
  // wait for the request to be taken. Only the cycle that takes it counts,
  // and the copy holds in the accepted cycle after it.
  always_ff @(posedge clk)
    if (idle) begin
      owner      <= pick;
      power      <= offer.spectrum.w;
      lag_one_re <= offer.spectrum.cr;
      lag_one_im <= offer.spectrum.ci;
      tap[0]     <= offer.taps.h0r[31:3];
      tap[1]     <= offer.taps.h0i[31:3];
      tap[2]     <= offer.taps.h1r[31:3];
      tap[3]     <= offer.taps.h1i[31:3];
      tap[4]     <= offer.taps.h2r[31:3];
      tap[5]     <= offer.taps.h2i[31:3];
      lag        <= offer.lag;
    end else if (state == E_SCALE && power_big) begin
      power      <= power >> 1;
      lag_one_re <= lag_one_re >>> 1;
      lag_one_im <= lag_one_im >>> 1;
    end

  // ACKNOWLEDGEMENT
  // Decoded from registers, the accepted flag and the copy's owner
  always_comb
    for (int k = 0; k < REQUESTERS; k++)
      req_ack[k] = accepted && owner == IW'(k);

  // CORDIC
  // x and y each take a + (b or ~b) + carry. A tap is loaded as its bits
  // 31:3 halved with bit 3 as the carry, which is round(h, 4).
  word_t        x, y;
  angle_t       z;
  angle_t       centre;
  word_t        a_re, a_im;          // t0 turned
  word_t        c_re, c_im;          // t2 turned back
  logic [1:0]   turn;                // quarter turn of the S vectoring: turned, counter-clockwise
  logic [15:0]  directions;          // micro-rotations of the S vectoring, first in bit 0
  logic         z_over, z_under;     // angle to turn beyond a quarter, found at the load
  logic [3:0]   shift;
  logic         up;                  // x -= y >> i, y += x >> i, z -= atan
  logic         turned, counter_clockwise;

  // Operand sources, one-hot so that the multiplexer is a plain AND-OR
  localparam int B_SHIFT = 0, B_A = 1, B_B = 2, B_TAP0 = 3, B_TAP2 = 4, B_SPECTRUM = 5;

  // Operand controls are registers, set from the next state, so that no
  // state decoding sits in front of the operand multiplexers.
  logic [5:0]   b_sel;
  logic         load;                // a is zero, the register is loaded
  logic         pre;                 // first cycle of a CORDIC pass, the quarter turn
  logic         vectoring, rotating, following;
  logic         keep;                // a is the register, else zero
  logic         load_difference;     // a is c, less b
  logic         x_neg, y_neg;
  logic         x_carry, y_carry;
  word_t        x_b, y_b, x_next, y_next;
  word_t        b_re, b_im;          // scaled t1

  // The shift amount is a register of its own, off the path from the step
  // count into the shifters.
  always_ff @(posedge clk)
    if ((state == E_CENTRE || state == E_ROT0 || state == E_ROT2 || state == E_VECTOR || state == E_FOLLOW)
        && step != 5'd0 && !pass_end)
      shift <= shift + 4'd1;
    else
      shift <= '0;

  always_comb begin
    up = 1'b0;
    turned = 1'b0;
    counter_clockwise = 1'b0;
    if (vectoring) begin
      up = y[CW-1];
      turned = x[CW-1];
      counter_clockwise = y[CW-1];
    end
    if (rotating) begin
      up = !z[ZW-1];
      turned = z_over || z_under;
      counter_clockwise = z_over;
    end
    if (following) begin
      up = directions[0];
      turned = turn[1];
      counter_clockwise = turn[0];
    end
  end

  function automatic word_t tap_half(input tap_bits_t t);
    return CW'(t >>> 1);
  endfunction

  // A quarter turn is (-y, x) counter-clockwise, else (y, -x).
  always_comb begin
    keep    = !(load || pre);
    x_neg   = 1'b0;
    y_neg   = 1'b0;
    x_carry = (b_sel[B_TAP0] && tap[0][0]) || (b_sel[B_TAP2] && tap[4][0]);
    y_carry = (b_sel[B_TAP0] && tap[1][0]) || (b_sel[B_TAP2] && tap[5][0]);
    if (b_sel[B_SHIFT]) begin
      x_neg = pre ? counter_clockwise : up;
      y_neg = pre ? !counter_clockwise : !up;
    end
    if (load_difference) begin
      x_neg = 1'b1;
      y_neg = 1'b1;
    end
  end

  // The shifts are apart from the AND-OR, whose unsigned masks would make
  // them logical.
  word_t x_shifted, y_shifted;

  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;

  always_comb begin
    x_b = ({CW{b_sel[B_A]}}        & a_re)
        | ({CW{b_sel[B_B]}}        & b_re)
        | ({CW{b_sel[B_TAP0]}}     & tap_half(tap[0]))
        | ({CW{b_sel[B_TAP2]}}     & tap_half(tap[4]))
        | ({CW{b_sel[B_SPECTRUM]}} & lag_one_re[CW-1:0])
        | ({CW{b_sel[B_SHIFT]}}    & y_shifted);
    y_b = ({CW{b_sel[B_A]}}        & a_im)
        | ({CW{b_sel[B_B]}}        & b_im)
        | ({CW{b_sel[B_TAP0]}}     & tap_half(tap[1]))
        | ({CW{b_sel[B_TAP2]}}     & tap_half(tap[5]))
        | ({CW{b_sel[B_SPECTRUM]}} & lag_one_im[CW-1:0])
        | ({CW{b_sel[B_SHIFT]}}    & x_shifted);
  end

  // One carry chain each, the carry entering below the word. A subtraction
  // is the inverted operand with a carry of one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CW:0] x_sum, y_sum;           // bit 0 only carries in
  /* verilator lint_on UNUSEDSIGNAL */
  assign x_sum  = {keep ? x : load_difference ? c_re : '0, 1'b1} + {x_neg ? ~x_b : x_b, x_carry ^ x_neg};
  assign y_sum  = {keep ? y : load_difference ? c_im : '0, 1'b1} + {y_neg ? ~y_b : y_b, y_carry ^ y_neg};
  assign x_next = x_sum[CW:1];
  assign y_next = y_sum[CW:1];

  logic cordic_pass, xy_load;
  assign cordic_pass = state == E_CENTRE || state == E_ROT0 || state == E_ROT2
                    || state == E_VECTOR || state == E_FOLLOW;
  assign xy_load = (cordic_pass && !(pre && !turned))
                || state == E_TAP0 || state == E_TAP2 || state == E_SUM || state == E_SUM_B
                || (state == E_SCALE && !power_big) || state == E_DIFF;

  // A quarter turn only changes the top three bits of the angle.
  angle_t z_step, z_turn;

  assign z_step = z + ROTATION[{up, shift}];
  assign z_turn = {z[ZW-1:ZW-3] + (counter_clockwise ? 3'b111 : 3'b001), z[ZW-4:0]};

  always_ff @(posedge clk) begin
    if (xy_load) begin
      x <= x_next;
      y <= y_next;
    end

    // angle
    case (state)
      E_CENTRE, E_VECTOR:
        if (pre)
          z <= !turned ? '0 : counter_clockwise ? -QUARTER : QUARTER;
        else
          z <= z_step;
      E_ROT0, E_ROT2:
        if (pre) begin
          if (turned)
            z <= z_turn;
        end else
          z <= z_step;
      E_TAP2:
        z <= -centre;
      default: ;
    endcase

    if (state == E_TAP0) begin
      centre  <= z;
      z_over  <= above_quarter(z);
      z_under <= below_minus_quarter(z);
    end
    if (state == E_TAP2) begin
      z_over  <= below_minus_quarter(centre);
      z_under <= above_quarter(centre);
    end

    if (state == E_VECTOR) begin
      if (pre)
        turn <= {turned, counter_clockwise};
      else
        directions <= {up, directions[15:1]};
    end
    if (state == E_FOLLOW && !pre)
      directions <= directions >> 1;

    // a and c, kept for D
    if (state == E_TAP2) begin
      a_re <= x;
      a_im <= y;
    end
    if (state == E_SUM) begin
      c_re <= x;
      c_im <= y;
    end
  end

  // SHIFT AND ADD
  // acc = (acc + bit * operand) >> 1 for every multiplier bit but the last,
  // which is added (or subtracted, for a signed multiplier) without a shift,
  // so the result is floor(operand * multiplier / 2^last).
  logic signed [31:0]  mul_op;
  logic [14:0]         mul_bits;
  logic [3:0]          mul_count, mul_last;
  logic                mul_signed, mul_busy;
  logic signed [ACCW-1:0] acc;
  logic                mul_start;
  logic signed [31:0]  mul_load;
  logic [14:0]         mul_load_bits;
  logic signed [12:0]  fraction;
  tap_bits_t           tap_mid;

  assign tap_mid = (state == E_TAP0) ? tap[2] : tap[3];

  // t1 is rounded as half of bits 31:3 plus bit 3. The product of the plus
  // one is the multiplier itself, so it starts the accumulator in place of
  // an adder in front of the operand. The phase product starts at 128 << 12
  // in the same way, which is the rounding half of the phase.
  logic round_up;

  assign round_up = (state == E_TAP0 || state == E_TAP2) && tap_mid[0];

  always_comb begin
    mul_start     = 1'b0;
    mul_load      = 32'(tap_mid >>> 1);
    mul_load_bits = GAIN_K14;
    if (state == E_SCALE && !power_big) begin
      mul_start = 1'b1;
      mul_load  = 32'(power[30:0]);
    end
    if (state == E_TAP0 || state == E_TAP2)
      mul_start = 1'b1;
    if (state == E_TABLE && table_done) begin
      mul_start     = 1'b1;
      mul_load      = 32'(centre);
      mul_load_bits = 15'(fraction);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      mul_busy <= 1'b0;
    else if (mul_start)
      mul_busy <= 1'b1;
    else if (mul_busy && mul_count == mul_last)
      mul_busy <= 1'b0;

  always_ff @(posedge clk) begin
    logic signed [ACCW-1:0] addend, sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ACCW:0]          total;     // bit 0 only carries in
    /* verilator lint_on UNUSEDSIGNAL */
    logic                   subtract;
    if (mul_start) begin
      mul_op     <= mul_load;
      mul_bits   <= mul_load_bits;
      mul_count  <= '0;
      mul_last   <= (state == E_TABLE) ? 4'd12 : 4'd14;
      mul_signed <= state == E_TABLE;
      acc        <= (state == E_TABLE) ? ACCW'(128 << 12) : round_up ? ACCW'(GAIN_K14) : '0;
    end else if (mul_busy) begin
      addend   = mul_bits[0] ? ACCW'(mul_op) : '0;
      subtract = mul_signed && mul_count == mul_last;
      total    = {acc, 1'b1} + {subtract ? ~addend : addend, subtract};
      sum      = total[ACCW:1];
      if (mul_count == mul_last)
        acc <= sum;
      else
        acc <= sum >>> 1;
      mul_bits  <= mul_bits >> 1;
      mul_count <= mul_count + 4'd1;
    end
  end

  // Products of the CORDIC gain, kept where the next product starts
  logic [30:0] energy;               // scaleK(W >> s)

  always_ff @(posedge clk) begin
    if (state == E_TAP0)
      energy <= acc[30:0];
    if (state == E_TAP2)
      b_re <= CW'(acc);
  end
  assign b_im = CW'(acc);

  // DIVIDER
  // Restoring, one quotient bit a cycle after a first comparison that finds
  // a quotient too large for its field.
  logic [RW-1:0]  rem;
  logic [11:0]    quotient;
  logic [3:0]     div_left;
  logic           div_compare, div_busy, div_over, div_start, div_by_mag;
  logic [RW-1:0]  divisor;
  logic [RW:0]    trial;
  logic [CW-1:0]  magnitude;         // mS
  always_ff @(posedge clk)
    if (state == E_DIFF)
      magnitude <= x;
  logic           negative;
  word_t          x_abs;

  assign x_abs     = x[CW-1] ? -x : x;
  assign div_start = state == E_TAP0 || (state == E_DIVIDE && step == 5'd0);
  assign divisor   = div_by_mag ? RW'(magnitude) : RW'(energy);
  assign trial     = {1'b0, div_compare ? rem : {rem[RW-2:0], 1'b0}} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      div_busy <= 1'b0;
    else if (div_start)
      div_busy <= 1'b1;
    else if (div_busy && !div_compare && div_left == 4'd1)
      div_busy <= 1'b0;

  always_ff @(posedge clk) begin
    if (div_start) begin
      rem         <= RW'(x_abs);
      quotient    <= '0;
      div_compare <= 1'b1;
      div_left    <= (state == E_TAP0) ? 4'd10 : 4'd12;
      div_by_mag  <= state == E_DIVIDE;
      negative    <= x[CW-1];
    end else if (div_busy) begin
      if (div_compare) begin
        div_over    <= !trial[RW];
        div_compare <= 1'b0;
      end else begin
        if (!trial[RW])
          rem <= trial[RW-1:0];
        else
          rem <= {rem[RW-2:0], 1'b0};
        quotient <= {quotient[10:0], !trial[RW]};
        div_left <= div_left - 4'd1;
      end
    end
  end

  logic [9:0]  rho;
  logic [11:0] raw;

  always_ff @(posedge clk)
    if (state == E_TAP2)
      rho <= (div_over || &quotient[9:6]) ? RHO_MAX : quotient[9:0];

  assign raw = (div_over || &quotient[11:7]) ? RAW_MAX : quotient;

  // TABLES
  // One ROM word holds LOG_DB (35:23), CORRECTION_GAIN (22:12) and
  // CORRECTION_DELAY (11:0), so every read gives both corrections.
  logic [35:0] rom [512];
  logic [35:0] rom_read, rom_q;      // rom_q is the block RAM's output register
  logic [8:0]  rom_addr;

  initial $readmemh(ROM_FILE, rom);

  always_ff @(posedge clk) begin
    rom_read <= rom[rom_addr];
    rom_q    <= rom_read;
  end

  logic [3:0]  row;
  logic [4:0]  column;
  logic [5:0]  row_frac;
  logic [6:0]  column_frac;
  logic [CW-1:0] normal;             // mS shifted up to its top bit

  assign row         = rho[9:6];
  assign row_frac    = rho[5:0];
  assign column      = raw[11:7];
  assign column_frac = raw[6:0];

  // Both tables are interpolated in step, one lane each. The ROM data
  // follows its address by two cycles.
  //   step 0 to 3   read (r, c), (r, c+1), (r+1, c), (r+1, c+1)
  //   step 4 to 10  row r over the column fraction
  //   step 11       row r value
  //   step 12 to 18 row r+1 over the column fraction
  //   step 19       row r+1 value
  //   step 21 to 26 over the row fraction
  //   step 27       result, in low
  typedef logic signed [TW-1:0] lane_t;
  lane_t low   [2];     // delay, gain
  lane_t high  [2];
  lane_t delta [2];
  lane_t delta_next [2];
  lane_t part  [2];
  lane_t rom_value [2];
  logic  bit_now, stepping;

  assign rom_value[0] = TW'({1'b0, rom_q[11:0]});
  assign rom_value[1] = TW'($signed(rom_q[22:12]));
  assign table_done   = tab_step == 5'd29;

  always_comb begin
    rom_addr = normal[34:26];
    if (state == E_TABLE)
      case (tab_step)
        5'd0: rom_addr = {row, column};
        5'd1: rom_addr = {row, column + 5'd1};
        5'd2: rom_addr = {row + 4'd1, column};
        5'd3: rom_addr = {row + 4'd1, column + 5'd1};
        default: ;
      endcase
  end

  always_comb begin
    stepping = 1'b0;
    bit_now  = 1'b0;
    for (int k = 0; k < 7; k++) begin
      if (tab_step == 5'(4 + k) || tab_step == 5'(12 + k)) begin
        stepping = 1'b1;
        bit_now  = column_frac[k];
      end
      if (k < 6 && tab_step == 5'(21 + k)) begin
        stepping = 1'b1;
        bit_now  = row_frac[k];
      end
    end
  end

  // One adder and one subtractor a lane. The adder takes the fraction steps
  // and adds the part to a corner in the steps between them.
  lane_t sum [2];
  lane_t difference [2];

  always_comb
    for (int t = 0; t < 2; t++) begin
      if (stepping)
        sum[t] = part[t] + (bit_now ? delta[t] : lane_t'(0));
      else
        sum[t] = part[t] + ((tab_step == 5'd19) ? high[t] : low[t]);
      difference[t] = ((tab_step == 5'd20) ? high[t] : rom_value[t]) - ((tab_step == 5'd5) ? high[t] : low[t]);
    end

  always_ff @(posedge clk)
    if (state == E_TABLE)
      for (int t = 0; t < 2; t++) begin
        case (tab_step)
          5'd2:  low[t]        <= rom_value[t];
          5'd3:  delta[t]      <= difference[t];
          5'd4:  high[t]       <= rom_value[t];
          5'd5:  delta_next[t] <= difference[t];
          5'd11: begin low[t] <= sum[t]; delta[t] <= delta_next[t]; end
          5'd19: high[t]       <= sum[t];
          5'd20: delta[t]      <= difference[t];
          5'd27: low[t]        <= sum[t];
          default: ;
        endcase
        if (tab_step == 5'd3 || tab_step == 5'd11 || tab_step == 5'd20)
          part[t] <= '0;
        else if (stepping)
          part[t] <= sum[t] >>> 1;
      end

  // GAIN EXPONENT
  // mS is shifted up until its top bit is set, one octave less a shift. It
  // has 62 cycles before the phase step reads LOG_DB at the nine bits below
  // the top one, and needs at most 35. The same adder then adds the gain
  // correction in table step 28, which leaves two terms for the phase step.
  logic signed [19:0] octaves;
  logic signed [19:0] octave_step;
  logic [12:0]        log_db;

  assign octave_step = normal[CW-1] ? 20'(low[1]) : -20'(OCTAVE);

  always_ff @(posedge clk) begin
    if (state == E_DIFF) begin
      normal  <= x;
      octaves <= 20'(GAIN_TOP);
    end else begin
      if (!normal[CW-1])
        normal <= normal << 1;
      if (!normal[CW-1] || (state == E_TABLE && tab_step == 5'd28))
        octaves <= octaves + octave_step;
    end
    if (state == E_PHASE)
      log_db <= rom_q[35:23];
  end

  // OUTPUT TERMS
  // Formed while the phase product runs, so that the last cycle has one
  // adder and the saturations.
  logic signed [20:0] gain_sum;
  logic signed [19:0] delay_sum;

  // Saturation to 16 bits on the bits above
  function automatic logic [15:0] clamp(input logic signed [20:0] v);
    if (v[20:15] == '0 || v[20:15] == '1)
      return v[15:0];
    return v[20] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    if (state == E_TABLE && tab_step == 5'd28)
      fraction <= negative ? -13'(low[0]) : 13'(low[0]);
    if (state == E_PHASE) begin
      logic signed [13:0] fraction_rounded;
      fraction_rounded = (14'(fraction) + 14'sd2) >>> 2;
      gain_sum   <= 21'(octaves) + 21'(log_db);
      delay_sum  <= 20'(lag) * 20'sd1024 + 20'(fraction_rounded);
    end
  end

  // SEQUENCE
  // The operand controls take E_SCALE's values throughout E_IDLE, which
  // loads nothing, so they do not wait for the request to be taken.
  engine_t    state_next, control_next;
  logic [4:0] step_next, tab_next;

  assign control_next = (state == E_IDLE) ? E_SCALE : state_next;

  always_comb begin
    state_next = state;
    step_next  = step;
    tab_next   = tab_step;
    case (state)
      E_IDLE:
        if (accepted)
          state_next = E_SCALE;

      E_SCALE:
        if (!power_big) begin
          step_next  = '0;
          state_next = E_CENTRE;
        end

      E_CENTRE, E_ROT0, E_ROT2, E_VECTOR, E_FOLLOW:
        if (!pass_end)
          step_next = step + 5'd1;
        else begin
          step_next = '0;
          case (state)
            E_CENTRE: state_next = E_TAP0;
            E_ROT0:   state_next = E_TAP2;
            E_ROT2:   state_next = E_SUM;
            E_VECTOR: state_next = E_DIFF;
            default:  state_next = E_DIVIDE;
          endcase
        end

      E_TAP0, E_TAP2: begin
        step_next  = '0;
        state_next = (state == E_TAP0) ? E_ROT0 : E_ROT2;
      end

      E_SUM:
        state_next = E_SUM_B;

      E_SUM_B:
        state_next = E_VECTOR;

      E_DIFF:
        state_next = (x > 0) ? E_FOLLOW : E_IDLE;

      E_DIVIDE: begin
        step_next = 5'd1;
        if (step != 5'd0 && !div_busy) begin
          tab_next   = '0;
          state_next = E_TABLE;
        end
      end

      E_TABLE:
        if (table_done)
          state_next = E_PHASE;
        else
          tab_next = tab_step + 5'd1;

      E_PHASE:
        if (!mul_busy)
          state_next = E_DONE;

      default:
        state_next = E_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= E_IDLE;
      step      <= '0;
      tab_step  <= '0;
      b_sel     <= 6'(1 << B_SHIFT);
      load      <= 1'b0;
      load_difference <= 1'b0;
      pre       <= 1'b0;
      vectoring <= 1'b0;
      rotating  <= 1'b0;
      following <= 1'b0;
      res_valid <= '0;
      res       <= '0;
    end else begin
      state     <= state_next;
      step      <= step_next;
      tab_step  <= tab_next;

      // operand controls of the next state
      case (control_next)
        E_SCALE:         b_sel <= 6'(1 << B_SPECTRUM);
        E_TAP0:          b_sel <= 6'(1 << B_TAP0);
        E_TAP2:          b_sel <= 6'(1 << B_TAP2);
        E_SUM, E_DIFF:   b_sel <= 6'(1 << B_A);
        E_SUM_B:         b_sel <= 6'(1 << B_B);
        default:         b_sel <= 6'(1 << B_SHIFT);
      endcase
      load      <= control_next == E_SCALE || control_next == E_TAP0 || control_next == E_TAP2
                   || control_next == E_DIFF;
      load_difference <= control_next == E_DIFF;
      pre       <= step_next == 5'd0 && (control_next == E_CENTRE || control_next == E_ROT0
                                         || control_next == E_ROT2 || control_next == E_VECTOR
                                         || control_next == E_FOLLOW);
      vectoring <= control_next == E_CENTRE || control_next == E_VECTOR;
      rotating  <= control_next == E_ROT0 || control_next == E_ROT2;
      following <= control_next == E_FOLLOW;

      // results
      res_valid <= '0;
      if (state == E_DIFF && !(x > 0)) begin
        res              <= '0;
        res_valid[owner] <= 1'b1;
      end
      if (state == E_DONE) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [23:0] phase_sum;   // bits 7:0 are rounded off
        /* verilator lint_on UNUSEDSIGNAL */
        phase_sum = z[23:0] + acc[23:0];
        res.valid    <= 1'b1;
        res.gain     <= clamp(gain_sum);
        res.phase    <= phase_sum[23:8];
        res.delay    <= clamp(21'(delay_sum));
        res.fraction <= fraction;
        res_valid[owner] <= 1'b1;
      end
    end

endmodule
