// Control unit: SPI registers, configuration table, health, TDD timing, estimate history and MDIO.
module jc_ctl
  import jc_pkg::*;
  import jc_clocks_pkg::*;
  import jc_ctl_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    ctl_clk,
  input  logic                    ctl_rst_n,
  input  logic                    est_clk,
  input  logic                    est_rst_n,
  input  logic                    cor_clk,
  input  logic                    cor_rst_n,
  input  logic                    eth_clk,
  input  logic                    eth_rst_n,
  input  logic                    link_rst_n,       // asynchronous level, status only
  output logic                    est_soft_reset,   // ctl_clk, held by register
  output logic                    cor_soft_reset,
  output logic                    eth_soft_reset,

  // SPI AND INTERRUPT
  input  logic                    spi_sck,
  input  logic                    spi_cs_n,
  input  logic                    spi_mosi,
  output logic                    spi_miso,
  output logic                    spi_miso_oe,
  output logic                    irq_drive,        // pull irq_n low

  // MDIO AND PHY
  output logic                    mdc,
  output logic                    mdio_out,
  output logic                    mdio_oe,
  input  logic                    mdio_in,
  output logic                    phy_reset_n,
  input  logic                    phy_int_n,

  // CLOCK HEALTH
  input  logic                    ref_pll_locked,   // asynchronous level
  input  logic                    eth_pll_locked,   // asynchronous level
  /* verilator lint_off UNUSEDSIGNAL */
  input  clocks_stat_t            clocks_stat,      // ctl_clk, only ref_lost is taken
  /* verilator lint_on UNUSEDSIGNAL */

  // LINK, CTL_CLK AND EST_CLK
  output jc_link_pkg::link_cfg_t   link_cfg,
  input  jc_link_pkg::link_stat_t  link_stat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dfr_bus_t                dfr,               // start and header only
  /* verilator lint_on UNUSEDSIGNAL */

  // GROUPS AND ESTIMATORS, EST_CLK
  output jc_group_pkg::group_cfg_t  group_cfg,
  input  jc_group_pkg::group_stat_t [GROUPS-1:0] group_stat,
  output jc_est_pkg::est_cfg_t    est_cfg,
  input  jc_est_pkg::est_stat_t   [GROUPS-1:0] est_stat,
  input  logic [GROUPS-1:0]       job_start,
  input  logic [GROUPS-1:0]       job_done,
  input  logic [GROUPS-1:0]       cfg_req,
  input  logic [GROUPS-1:0][4:0]  cfg_chain,
  output logic [GROUPS-1:0]       cfg_ack,
  output cfg_row_t                cfg_row,

  // ESTIMATE RECORDS, EST_CLK
  input  est_rec_t                rec,
  input  logic                    rec_valid,

  // UDP STREAMER, ETH_CLK
  output jc_out_pkg::udp_cfg_t    udp_cfg,
  input  jc_out_pkg::udp_stat_t   udp_stat,

  // CORRECTION TRANSMITTER, COR_CLK
  input  logic                    radio_frame,
  output tdd_time_t               tdd,
  output jc_out_pkg::cor_cfg_t    cor_cfg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  jc_out_pkg::cor_stat_t   cor_stat,         // sent_chain is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    cor_late
);

  // RESETS
  // Each crossing is reset through a pair: an end takes its own domain's
  // reset at once and the other end's only at its own clock edges, and an end
  // that was reset waits until the other end has been reset too, so no
  // request or toggle survives on one side only.
  logic [4:0] soft_reset;
  logic       unit_arst_n, unit_rst_n;
  logic       est_pair_ctl_n, est_pair_est_n;
  logic       cor_pair_ctl_n, cor_pair_cor_n;
  logic       eth_pair_ctl_n, eth_pair_eth_n;
  logic       cap_est_n, cap_cor_n;

  assign unit_arst_n = ctl_rst_n & !soft_reset[ST_CTL];

  jc_reset_sync unit_sync (.clk(ctl_clk), .arst_n(unit_arst_n), .rst_n(unit_rst_n));

  jc_reset_pair est_pair (
    .a_clk(ctl_clk), .a_arst_n(unit_arst_n), .a_rst_n(est_pair_ctl_n),
    .b_clk(est_clk), .b_arst_n(est_rst_n),   .b_rst_n(est_pair_est_n)
  );

  jc_reset_pair cor_pair (
    .a_clk(ctl_clk), .a_arst_n(unit_arst_n), .a_rst_n(cor_pair_ctl_n),
    .b_clk(cor_clk), .b_arst_n(cor_rst_n),   .b_rst_n(cor_pair_cor_n)
  );

  jc_reset_pair eth_pair (
    .a_clk(ctl_clk), .a_arst_n(unit_arst_n), .a_rst_n(eth_pair_ctl_n),
    .b_clk(eth_clk), .b_arst_n(eth_rst_n),   .b_rst_n(eth_pair_eth_n)
  );

  jc_reset_pair cap_pair (
    .a_clk(est_clk), .a_arst_n(est_rst_n), .a_rst_n(cap_est_n),
    .b_clk(cor_clk), .b_arst_n(cor_rst_n), .b_rst_n(cap_cor_n)
  );

  assign est_soft_reset = soft_reset[ST_EST];
  assign cor_soft_reset = soft_reset[ST_COR];
  assign eth_soft_reset = soft_reset[ST_ETH];

  // LEVELS INTO CTL_CLK
  // During and just after a ctl reset no domain reads as up, both PLLs read as
  // locked and the PHY interrupt reads as clear, so that a reset sets no
  // IRQ_STATUS bit of its own: a PLL that is not locked or a PHY that pulls
  // phy_int_n low sets its bit two cycles later.
  logic link_up, est_up, cor_up, eth_up;
  logic ref_locked, eth_locked, phy_int;

  jc_sync_bits #(.WIDTH(7), .INIT(7'b0000110)) sync_levels (
    .clk(ctl_clk), .rst_n(ctl_rst_n),
    .d({link_rst_n, est_rst_n, cor_rst_n, eth_rst_n, ref_pll_locked, eth_pll_locked, !phy_int_n}),
    .q({link_up, est_up, cor_up, eth_up, ref_locked, eth_locked, phy_int})
  );

  // CONFIGURATION COPIES
  jc_group_pkg::group_cfg_t group_cfg_ctl;
  jc_est_pkg::est_cfg_t   est_cfg_ctl;
  jc_out_pkg::cor_cfg_t   cor_cfg_ctl;
  jc_out_pkg::udp_cfg_t   udp_cfg_ctl;
  logic                   est_write, cor_write, eth_write;
  logic                   est_dirty, est_resend, est_busy;
  logic                   cor_dirty, cor_resend, cor_busy;
  logic                   eth_dirty, eth_resend, eth_busy;

  // CONFIGURATION INTO EST_CLK
  // A write marks the bus dirty and it is sent at once. After either end's
  // reset the ctl copy is sent again, and the domain counts as not ready until
  // that handshake is complete.
  localparam int EST_CFG_BITS = $bits(jc_group_pkg::group_cfg_t) + $bits(jc_est_pkg::est_cfg_t);

  logic [EST_CFG_BITS-1:0] est_bus;
  logic                    est_update;

  always_ff @(posedge ctl_clk or negedge est_pair_ctl_n)
    if (!est_pair_ctl_n) begin
      est_dirty  <= 1'b1;
      est_resend <= 1'b1;
    end else begin
      if (est_write)                  est_dirty  <= 1'b1;
      else if (!est_busy)             est_dirty  <= 1'b0;
      if (!est_dirty && !est_busy)    est_resend <= 1'b0;
    end

  jc_hs_bus #(.WIDTH(EST_CFG_BITS)) est_cfg_bus (
    .src_clk(ctl_clk), .src_rst_n(est_pair_ctl_n), .src_load(est_dirty),
    .src_data({group_cfg_ctl, est_cfg_ctl}), .src_busy(est_busy),
    .dst_clk(est_clk), .dst_rst_n(est_pair_est_n), .dst_data(est_bus), .dst_update(est_update)
  );

  // The unit sees its reset values only after its own reset, never because
  // the ctl side was reset.
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      group_cfg <= jc_group_pkg::GROUP_CFG_DEFAULT;
      est_cfg   <= jc_est_pkg::EST_CFG_DEFAULT;
    end else if (est_update) begin
      {group_cfg, est_cfg} <= est_bus;
    end

  // CONFIGURATION INTO COR_CLK
  jc_out_pkg::cor_cfg_t cor_bus;
  logic                 cor_update;

  always_ff @(posedge ctl_clk or negedge cor_pair_ctl_n)
    if (!cor_pair_ctl_n) begin
      cor_dirty  <= 1'b1;
      cor_resend <= 1'b1;
    end else begin
      if (cor_write)                  cor_dirty  <= 1'b1;
      else if (!cor_busy)             cor_dirty  <= 1'b0;
      if (!cor_dirty && !cor_busy)    cor_resend <= 1'b0;
    end

  jc_hs_bus #(.WIDTH($bits(jc_out_pkg::cor_cfg_t))) cor_cfg_bus (
    .src_clk(ctl_clk), .src_rst_n(cor_pair_ctl_n), .src_load(cor_dirty),
    .src_data(cor_cfg_ctl), .src_busy(cor_busy),
    .dst_clk(cor_clk), .dst_rst_n(cor_pair_cor_n), .dst_data(cor_bus), .dst_update(cor_update)
  );

  always_ff @(posedge cor_clk or negedge cor_rst_n)
    if (!cor_rst_n)      cor_cfg <= jc_out_pkg::COR_CFG_DEFAULT;
    else if (cor_update) cor_cfg <= cor_bus;

  // CONFIGURATION INTO ETH_CLK
  jc_out_pkg::udp_cfg_t eth_bus;
  logic                 eth_update;

  always_ff @(posedge ctl_clk or negedge eth_pair_ctl_n)
    if (!eth_pair_ctl_n) begin
      eth_dirty  <= 1'b1;
      eth_resend <= 1'b1;
    end else begin
      if (eth_write)                  eth_dirty  <= 1'b1;
      else if (!eth_busy)             eth_dirty  <= 1'b0;
      if (!eth_dirty && !eth_busy)    eth_resend <= 1'b0;
    end

  jc_hs_bus #(.WIDTH($bits(jc_out_pkg::udp_cfg_t))) eth_cfg_bus (
    .src_clk(ctl_clk), .src_rst_n(eth_pair_ctl_n), .src_load(eth_dirty),
    .src_data(udp_cfg_ctl), .src_busy(eth_busy),
    .dst_clk(eth_clk), .dst_rst_n(eth_pair_eth_n), .dst_data(eth_bus), .dst_update(eth_update)
  );

  // The copy keeps its value through a reset of the Ethernet domain alone, so
  // the streamer never sends the defaults between the reset and the resend.
  // It is cleared only with ctl_rst_n, which also resets the Ethernet domain.
  logic eth_copy_rst_n;

  jc_reset_sync eth_copy_sync (.clk(eth_clk), .arst_n(ctl_rst_n), .rst_n(eth_copy_rst_n));

  always_ff @(posedge eth_clk or negedge eth_copy_rst_n)
    if (!eth_copy_rst_n) udp_cfg <= jc_out_pkg::UDP_CFG_DEFAULT;
    else if (eth_update) udp_cfg <= eth_bus;

  // EVENT COUNTS FROM EST_CLK
  // Events are summed in their own clock and the sums cross as deltas on a
  // handshake loaded every 128 cycles. An accumulator restarts from the
  // current cycle's events in the cycle its value is taken, so nothing is
  // lost or counted twice. At most 160 cycles pass between loads and every
  // source gives at most one event a cycle, so eight bits never wrap.
  localparam int EST_STATE_BITS = GROUPS * 8 + COUNTERS * 8;

  logic                           hist_missed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNTERS-1:0][7:0]       est_inc;     // one bit for single events, zero for other domains
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COUNTERS-1:0][7:0]       est_acc;
  logic [GROUPS-1:0][7:0]         group_state_est;
  logic                           est_state_busy;
  logic [EST_STATE_BITS-1:0]      est_state;
  logic                           est_state_update;

  // Eight group bits as two four-bit counts and a ripple sum of the two,
  // which maps to LUTs without a carry chain of its own
  function automatic logic [2:0] ones4(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [7:0] ones(logic [GROUPS-1:0] bits);
    logic [2:0] low, high;
    logic       carry0, carry1;
    low     = ones4(bits[3:0]);
    high    = ones4(bits[7:4]);
    ones    = '0;
    ones[0] = low[0] ^ high[0];
    carry0  = low[0] & high[0];
    ones[1] = low[1] ^ high[1] ^ carry0;
    carry1  = (low[1] & high[1]) | (carry0 & (low[1] ^ high[1]));
    ones[2] = low[2] ^ high[2] ^ carry1;
    ones[3] = (low[2] & high[2]) | (carry1 & (low[2] ^ high[2]));
  endfunction

  // Counters of one event a cycle step with a ripple of ANDs, the group sums
  // in carry cells. Written as an add with a load multiplexer, a one-event
  // counter took 23 LUT sites and a group sum 36.
  localparam logic [COUNTERS-1:0] GROUP_SUMS =
    ((COUNTERS'(1) << (C_PARTIAL + 1)) - (COUNTERS'(1) << C_ACCEPTED)) |
    (COUNTERS'(1) << C_EST_REACQS) | (COUNTERS'(1) << C_EST_LAG_MOVES);

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] count_step(logic [7:0] value, logic [7:0] increment);
    logic carry;
    carry = increment[0];
    for (int k = 0; k < 8; k++) begin
      count_step[k] = value[k] ^ carry;
      carry         = carry & value[k];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */


  always_comb begin
    logic [GROUPS-1:0] accepted, drop_busy, drop_stale, drop_duplicate, drop_carrier;
    logic [GROUPS-1:0] failed, closed_timeout, closed_empty, partial, reacq, lag_move;
    for (int g = 0; g < GROUPS; g++) begin
      accepted[g]        = group_stat[g].accepted;
      drop_busy[g]       = group_stat[g].drop_busy;
      drop_stale[g]      = group_stat[g].drop_stale;
      drop_duplicate[g]  = group_stat[g].drop_duplicate;
      drop_carrier[g]    = group_stat[g].drop_carrier;
      failed[g]          = group_stat[g].failed;
      closed_timeout[g]  = group_stat[g].closed_timeout;
      closed_empty[g]    = group_stat[g].closed_empty;
      partial[g]         = group_stat[g].partial;
      reacq[g]           = est_stat[g].reacq;
      lag_move[g]        = est_stat[g].lag_move;
      group_state_est[g] = {group_stat[g].free_halves, group_stat[g].queued};
    end
    est_inc                   = '0;
    est_inc[C_CRC_ERRORS]     = 8'(link_stat.crc_error);
    est_inc[C_HDR_ERRORS]     = 8'(link_stat.header_error);
    est_inc[C_CUT_FRAMES]     = 8'(link_stat.cut_frame);
    est_inc[C_FRAMES_OK]      = 8'(link_stat.frame_ok);
    est_inc[C_ACCEPTED]       = ones(accepted);
    est_inc[C_DROP_BUSY]      = ones(drop_busy);
    est_inc[C_DROP_STALE]     = ones(drop_stale);
    est_inc[C_DROP_DUPLICATE] = ones(drop_duplicate);
    est_inc[C_DROP_CARRIER]   = ones(drop_carrier);
    est_inc[C_FAILED]         = ones(failed);
    est_inc[C_CLOSED_TIMEOUT] = ones(closed_timeout);
    est_inc[C_CLOSED_EMPTY]   = ones(closed_empty);
    est_inc[C_PARTIAL]        = ones(partial);
    est_inc[C_REC_UPDATED]    = 8'(rec_valid && rec.flags.updated);
    est_inc[C_REC_FROZEN]     = 8'(rec_valid && rec.flags.frozen);
    est_inc[C_REC_NO_WINDOW]  = 8'(rec_valid && rec.flags.no_window);
    est_inc[C_REC_HELD]       = 8'(rec_valid && rec.flags.held);
    est_inc[C_REC_LAG_MOVED]  = 8'(rec_valid && rec.flags.lag_moved);
    est_inc[C_REC_REACQ]      = 8'(rec_valid && rec.flags.reacq);
    est_inc[C_RECORDS]        = 8'(rec_valid);
    est_inc[C_HIST_MISSED]    = 8'(hist_missed);
    est_inc[C_EST_REACQS]     = ones(reacq);
    est_inc[C_EST_LAG_MOVES]  = ones(lag_move);
  end

  logic [6:0] est_timer;
  logic       est_take;

  assign est_take = est_timer == '0 && !est_state_busy;

  always_ff @(posedge est_clk or negedge est_pair_est_n)
    if (!est_pair_est_n) begin
      est_timer <= '0;
    end else begin
      if (est_take)             est_timer <= 7'd127;
      else if (est_timer != '0) est_timer <= est_timer - 7'd1;
    end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_est_sum
    if (GROUP_SUMS[i]) begin : g_group
      jc_ctl_event_sum event_sum (
        .clk(est_clk), .rst_n(est_pair_est_n), .take(est_take), .increment(est_inc[i]), .sum(est_acc[i])
      );
    end else begin : g_single
      logic [7:0] sum;

      always_ff @(posedge est_clk or negedge est_pair_est_n)
        if (!est_pair_est_n) sum <= '0;
        else                 sum <= est_take ? est_inc[i] : count_step(sum, est_inc[i]);

      assign est_acc[i] = sum;
    end
  end

  jc_hs_bus #(.WIDTH(EST_STATE_BITS)) est_state_bus (
    .src_clk(est_clk), .src_rst_n(est_pair_est_n), .src_load(est_take),
    .src_data({group_state_est, est_acc}), .src_busy(est_state_busy),
    .dst_clk(ctl_clk), .dst_rst_n(est_pair_ctl_n), .dst_data(est_state), .dst_update(est_state_update)
  );

  logic [GROUPS-1:0][7:0] group_state;

  always_ff @(posedge ctl_clk or negedge est_pair_ctl_n)
    if (!est_pair_ctl_n)        group_state <= '0;
    else if (est_state_update)  group_state <= est_state[EST_STATE_BITS-1 -: GROUPS*8];

  // EVENT COUNTS AND STATE FROM COR_CLK
  localparam int COR_STATE_BITS = 10 + 80 + COUNTERS * 8;

  logic                      tdd_untimed, tdd_misaligned, tdd_missing;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNTERS-1:0][7:0]  cor_inc;          // one bit, zero for other domains
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COUNTERS-1:0][7:0]  cor_acc;
  logic                      cor_state_busy;
  logic [COR_STATE_BITS-1:0] cor_state_bus;
  logic                      cor_state_update;
  logic [9:0]                tdd_state;
  logic [79:0]               cor_state;

  always_comb begin
    cor_inc                 = '0;
    cor_inc[C_COR_LATE]     = 8'(cor_late);
    cor_inc[C_COR_UNTIMED]  = 8'(tdd_untimed);
    cor_inc[C_MISALIGNED]   = 8'(tdd_misaligned);
    cor_inc[C_MISSING]      = 8'(tdd_missing);
  end

  // Loaded every 160 cycles, so the ctl side sees a new set at most every
  // 80 of its cycles.
  logic [7:0] cor_timer;
  logic       cor_take;

  assign cor_take = cor_timer == '0 && !cor_state_busy;

  always_ff @(posedge cor_clk or negedge cor_pair_cor_n)
    if (!cor_pair_cor_n) begin
      cor_timer <= '0;
      cor_acc   <= '0;
    end else begin
      if (cor_take)             cor_timer <= 8'd159;
      else if (cor_timer != '0) cor_timer <= cor_timer - 8'd1;
      for (int i = 0; i < COUNTERS; i++)
        cor_acc[i] <= cor_take ? cor_inc[i] : count_step(cor_acc[i], cor_inc[i]);
    end

  jc_hs_bus #(.WIDTH(COR_STATE_BITS)) cor_state_xing (
    .src_clk(cor_clk), .src_rst_n(cor_pair_cor_n), .src_load(cor_take),
    .src_data({tdd.locked, tdd.slot, tdd.symbol, cor_stat.known, cor_stat.fresh_count,
               cor_stat.repeat_count, cor_stat.drop_count, cor_acc}),
    .src_busy(cor_state_busy),
    .dst_clk(ctl_clk), .dst_rst_n(cor_pair_ctl_n), .dst_data(cor_state_bus), .dst_update(cor_state_update)
  );

  always_ff @(posedge ctl_clk or negedge cor_pair_ctl_n)
    if (!cor_pair_ctl_n) begin
      tdd_state <= '0;
      cor_state <= '0;
    end else if (cor_state_update) begin
      {tdd_state, cor_state} <= cor_state_bus[COR_STATE_BITS-1 -: 90];
    end

  // STATE FROM ETH_CLK
  logic [80:0] udp_state_bus;
  logic [80:0] udp_state;
  logic        udp_state_busy;
  logic        udp_state_update;

  jc_hs_bus #(.WIDTH(81)) eth_state_xing (
    .src_clk(eth_clk), .src_rst_n(eth_pair_eth_n), .src_load(!udp_state_busy),
    .src_data({udp_stat.active, udp_stat.est_sent, udp_stat.raw_sent, udp_stat.est_dropped,
               udp_stat.raw_dropped, udp_stat.rec_dropped}),
    .src_busy(udp_state_busy),
    .dst_clk(ctl_clk), .dst_rst_n(eth_pair_ctl_n), .dst_data(udp_state_bus), .dst_update(udp_state_update)
  );

  always_ff @(posedge ctl_clk or negedge eth_pair_ctl_n)
    if (!eth_pair_ctl_n)       udp_state <= '0;
    else if (udp_state_update) udp_state <= udp_state_bus;

  // COUNT INCREMENTS IN CTL_CLK
  logic [COUNTERS-1:0][7:0] est_delta;
  logic [COUNTERS-1:0][7:0] cor_delta;
  logic [COUNTERS-1:0]      ctl_event;

  always_comb begin
    est_delta = est_state[COUNTERS*8-1:0];
    cor_delta = cor_state_bus[COUNTERS*8-1:0];
    ctl_event = '0;
    ctl_event[C_LOSS_CLOCK]  = link_stat.loss_clock;
    ctl_event[C_LOSS_LANE]   = link_stat.loss_lane;
    ctl_event[C_LOSS_HEADER] = link_stat.loss_header;
  end

  // SPI TARGET
  logic        frame_active;
  logic [15:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_read;
  logic        bus_rdone;
  logic [31:0] bus_rdata;
  cause_t      bus_rcause;
  logic        spi_error;
  cause_t      spi_error_cause;
  logic [15:0] spi_error_addr;
  logic        spi_error_write;
  logic [7:0]  status_byte;

  jc_ctl_spi spi (
    .clk(ctl_clk), .rst_n(ctl_rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
    .status_byte(status_byte), .frame_active(frame_active),
    .bus_addr(bus_addr), .bus_write(bus_write), .bus_wdata(bus_wdata),
    .bus_read(bus_read), .bus_rdone(bus_rdone), .bus_rdata(bus_rdata),
    .bus_rcause(bus_rcause), .error(spi_error), .error_cause(spi_error_cause),
    .error_addr(spi_error_addr), .error_write(spi_error_write)
  );

  // REGISTERS
  logic        table_write, table_read, table_read_active, table_rdone, table_commit;
  logic        table_busy, table_commit_done;
  logic [5:0]  table_addr;
  logic [31:0] table_wdata, table_rdata;
  logic [3:0]  table_state;
  logic        hist_read, hist_rdone;
  logic [4:0]  hist_chain, hist_record;
  logic [1:0]  hist_word;
  logic [31:0] hist_rdata;
  logic [11:0] hist_state;

  jc_ctl_regs regs (
    .clk(ctl_clk), .rst_n(ctl_rst_n), .unit_rst_n(unit_rst_n),
    .spi_addr(bus_addr), .spi_write(bus_write),
    .spi_wdata(bus_wdata), .spi_read(bus_read), .bus_rdone(bus_rdone), .bus_rdata(bus_rdata),
    .bus_rcause(bus_rcause), .spi_error(spi_error), .spi_error_cause(spi_error_cause),
    .spi_error_addr(spi_error_addr), .spi_error_write(spi_error_write),
    .status_byte(status_byte),
    .soft_reset(soft_reset), .link_up(link_up), .est_up(est_up), .cor_up(cor_up), .eth_up(eth_up),
    .est_resend(est_resend), .cor_resend(cor_resend), .eth_resend(eth_resend),
    .est_busy(est_dirty | est_busy), .cor_busy(cor_dirty | cor_busy), .eth_busy(eth_dirty | eth_busy),
    .est_write(est_write), .cor_write(cor_write), .eth_write(eth_write),
    .link_cfg(link_cfg), .group_cfg(group_cfg_ctl), .est_cfg(est_cfg_ctl),
    .cor_cfg(cor_cfg_ctl), .udp_cfg(udp_cfg_ctl),
    .link_stat(link_stat), .ref_locked(ref_locked), .eth_locked(eth_locked),
    .ref_lost(clocks_stat.ref_lost), .phy_int(phy_int),
    .group_state(group_state), .tdd_state(tdd_state), .cor_state(cor_state), .udp_state(udp_state),
    .est_update(est_state_update), .est_delta(est_delta),
    .cor_update(cor_state_update), .cor_delta(cor_delta), .ctl_event(ctl_event),
    .table_write(table_write), .table_read(table_read), .table_read_active(table_read_active),
    .table_addr(table_addr), .table_wdata(table_wdata), .table_rdone(table_rdone),
    .table_rdata(table_rdata), .table_commit(table_commit), .table_busy(table_busy),
    .table_state(table_state), .table_commit_done(table_commit_done),
    .hist_read(hist_read), .hist_chain(hist_chain), .hist_record(hist_record),
    .hist_word(hist_word), .hist_rdone(hist_rdone), .hist_rdata(hist_rdata),
    .hist_state(hist_state),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
    .phy_reset_n(phy_reset_n), .irq_drive(irq_drive)
  );

  // CONFIGURATION TABLE
  jc_ctl_table table_unit (
    .ctl_clk(ctl_clk), .ctl_rst_n(est_pair_ctl_n),
    .write(table_write), .write_addr(table_addr), .write_data(table_wdata),
    .read(table_read), .read_active(table_read_active), .read_addr(table_addr),
    .read_done(table_rdone), .read_data(table_rdata),
    .commit(table_commit), .busy(table_busy), .state_bits(table_state),
    .commit_done(table_commit_done),
    .est_clk(est_clk), .est_rst_n(est_pair_est_n), .est_own_rst_n(est_rst_n),
    .cfg_req(cfg_req), .cfg_chain(cfg_chain), .cfg_ack(cfg_ack), .cfg_row(cfg_row),
    .job_start(job_start), .job_done(job_done)
  );

  // ESTIMATE HISTORY
  jc_ctl_history history (
    .est_clk(est_clk), .est_rst_n(est_pair_est_n), .rec(rec), .rec_valid(rec_valid),
    .missed(hist_missed),
    .ctl_clk(ctl_clk), .ctl_rst_n(est_pair_ctl_n), .frame_active(frame_active),
    .read(hist_read), .read_chain(hist_chain), .read_record(hist_record),
    .read_word(hist_word), .read_done(hist_rdone), .read_data(hist_rdata),
    .state_bits(hist_state)
  );

  // TDD TIMING
  // The frame headers are registered once on their way from the link
  // receiver to the capture logic, which is placed with the correction
  // clock's logic at the far side of the die. Only the header's values are
  // captured, so the extra cycle changes no capture time.
  dfr_bus_t dfr_tdd;

  always_ff @(posedge est_clk or negedge cap_est_n)
    if (!cap_est_n) begin
      dfr_tdd <= '0;
    end else begin
      dfr_tdd       <= '0;
      dfr_tdd.start <= dfr.start;
      dfr_tdd.hdr   <= dfr.hdr;
    end

  jc_ctl_tdd tdd_unit (
    .cor_clk(cor_clk), .cor_rst_n(cor_rst_n), .radio_frame(radio_frame), .tdd(tdd),
    .cor_sent(cor_stat.sent), .cor_sent_event(cor_stat.sent_event), .cor_late(cor_late),
    .cor_untimed(tdd_untimed), .misaligned(tdd_misaligned), .missing(tdd_missing),
    .est_clk(est_clk), .cap_est_rst_n(cap_est_n), .cap_cor_rst_n(cap_cor_n), .dfr(dfr_tdd)
  );

endmodule
