// Control unit: SPI registers, configuration table, health, TDD timing, estimate history and MDIO.
module jc_ctl
  import jc_pkg::*;
  import jc_ctl_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    ctl_clk,
  input  logic                    ctl_rst_n,
  input  logic                    est_clk,
  input  logic                    est_rst_n,
  input  logic                    cor_clk,
  input  logic                    cor_rst_n,
  input  logic                    link_rst_n,       // asynchronous level
  input  logic                    eth_rst_n,        // asynchronous level
  output logic                    link_soft_reset,  // ctl_clk, held by register
  output logic                    est_soft_reset,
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
  input  logic                    link_clock_present, // ctl_clk

  // LINK, EST_CLK
  output link_cfg_placeholder_t   link_cfg,
  input  link_stat_placeholder_t  link_stat,
  input  dfr_bus_t                dfr,

  // GROUPS AND ESTIMATORS, EST_CLK
  output group_cfg_placeholder_t  group_cfg,
  input  group_stat_placeholder_t [GROUPS-1:0] group_stat,
  output est_cfg_placeholder_t    est_cfg,
  input  est_stat_placeholder_t   [GROUPS-1:0] est_stat,
  input  logic [GROUPS-1:0]       job_start,
  input  logic [GROUPS-1:0]       job_done,
  input  logic [GROUPS-1:0]       cfg_req,
  input  logic [GROUPS-1:0][4:0]  cfg_chain,
  output logic [GROUPS-1:0]       cfg_ack,
  output cfg_row_t                cfg_row,

  // ESTIMATE RECORDS, EST_CLK
  input  est_rec_t                rec,
  input  logic                    rec_valid,

  // UDP STREAMER, EST_CLK
  output udp_cfg_placeholder_t    udp_cfg,
  input  udp_stat_placeholder_t   udp_stat,

  // CORRECTION TRANSMITTER, COR_CLK
  input  logic                    radio_frame,
  output tdd_time_t               tdd,
  output cor_cfg_placeholder_t    cor_cfg,
  input  cor_stat_placeholder_t   cor_stat,
  input  logic                    cor_sent,
  input  logic [15:0]             cor_sent_event,
  output logic                    cor_late
);

  // RESETS
  // Each crossing is reset from both of its ends at once and released in each
  // clock on its own, so no request or toggle survives on one side only.
  logic [4:0] soft_reset;
  logic       unit_arst_n;
  logic       unit_rst_n;
  logic       est_pair_arst_n, est_pair_ctl_n, est_pair_est_n;
  logic       cor_pair_arst_n, cor_pair_ctl_n, cor_pair_cor_n;
  logic       cap_arst_n, cap_est_n, cap_cor_n;

  assign unit_arst_n     = ctl_rst_n & !soft_reset[ST_CTL];
  assign est_pair_arst_n = unit_arst_n & est_rst_n;
  assign cor_pair_arst_n = unit_arst_n & cor_rst_n;
  assign cap_arst_n      = est_rst_n & cor_rst_n;

  jc_reset_sync unit_sync     (.clk(ctl_clk), .arst_n(unit_arst_n),     .rst_n(unit_rst_n));
  jc_reset_sync est_pair_ctl  (.clk(ctl_clk), .arst_n(est_pair_arst_n), .rst_n(est_pair_ctl_n));
  jc_reset_sync est_pair_est  (.clk(est_clk), .arst_n(est_pair_arst_n), .rst_n(est_pair_est_n));
  jc_reset_sync cor_pair_ctl  (.clk(ctl_clk), .arst_n(cor_pair_arst_n), .rst_n(cor_pair_ctl_n));
  jc_reset_sync cor_pair_cor  (.clk(cor_clk), .arst_n(cor_pair_arst_n), .rst_n(cor_pair_cor_n));
  jc_reset_sync cap_est       (.clk(est_clk), .arst_n(cap_arst_n),      .rst_n(cap_est_n));
  jc_reset_sync cap_cor       (.clk(cor_clk), .arst_n(cap_arst_n),      .rst_n(cap_cor_n));

  assign link_soft_reset = soft_reset[ST_LINK];
  assign est_soft_reset  = soft_reset[ST_EST];
  assign cor_soft_reset  = soft_reset[ST_COR];
  assign eth_soft_reset  = soft_reset[ST_ETH];

  // LEVELS INTO CTL_CLK
  logic link_up, est_up, cor_up, eth_up;
  logic ref_locked, eth_locked, phy_int;

  jc_sync_bits #(.WIDTH(7), .INIT(7'b0000001)) sync_levels (
    .clk(ctl_clk), .rst_n(ctl_rst_n),
    .d({link_rst_n, est_rst_n, cor_rst_n, eth_rst_n, ref_pll_locked, eth_pll_locked, !phy_int_n}),
    .q({link_up, est_up, cor_up, eth_up, ref_locked, eth_locked, phy_int})
  );

  logic [9:0] lane_trained;
  logic       frame_lock;
  logic       link_running;

  jc_sync_bits #(.WIDTH(12)) sync_link (
    .clk(ctl_clk), .rst_n(est_pair_ctl_n),
    .d({link_stat.lane_trained, link_stat.frame_lock, link_stat.link_up}),
    .q({lane_trained, frame_lock, link_running})
  );

  // CONFIGURATION INTO EST_CLK
  // A write marks the bus dirty and it is sent at once. After either end's
  // reset the ctl copy is sent again, and the domain counts as not ready until
  // that handshake is complete.
  localparam int EST_CFG_BITS = $bits(link_cfg_placeholder_t) + $bits(group_cfg_placeholder_t) +
                                $bits(est_cfg_placeholder_t) + $bits(udp_cfg_placeholder_t);

  link_cfg_placeholder_t  link_cfg_ctl;
  group_cfg_placeholder_t group_cfg_ctl;
  est_cfg_placeholder_t   est_cfg_ctl;
  udp_cfg_placeholder_t   udp_cfg_ctl;
  cor_cfg_placeholder_t   cor_cfg_ctl;
  logic                   est_write, cor_write;
  logic                   est_dirty, est_resend, est_hs_busy;
  logic                   cor_dirty, cor_resend, cor_hs_busy;
  logic [EST_CFG_BITS-1:0] est_bus;
  logic                   est_update;

  always_ff @(posedge ctl_clk or negedge est_pair_ctl_n)
    if (!est_pair_ctl_n) begin
      est_dirty  <= 1'b1;
      est_resend <= 1'b1;
    end else begin
      if (est_write)                       est_dirty  <= 1'b1;
      else if (!est_hs_busy)               est_dirty  <= 1'b0;
      if (!est_dirty && !est_hs_busy)      est_resend <= 1'b0;
    end

  jc_hs_bus #(.WIDTH(EST_CFG_BITS)) est_cfg_bus (
    .src_clk(ctl_clk), .src_rst_n(est_pair_ctl_n), .src_load(est_dirty),
    .src_data({link_cfg_ctl, group_cfg_ctl, est_cfg_ctl, udp_cfg_ctl}), .src_busy(est_hs_busy),
    .dst_clk(est_clk), .dst_rst_n(est_pair_est_n), .dst_data(est_bus), .dst_update(est_update)
  );

  // The unit sees its reset values only after its own reset, never because
  // the ctl side was reset.
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      link_cfg  <= LINK_CFG_DEFAULT;
      group_cfg <= GROUP_CFG_DEFAULT;
      est_cfg   <= EST_CFG_DEFAULT;
      udp_cfg   <= UDP_CFG_DEFAULT;
    end else if (est_update) begin
      {link_cfg, group_cfg, est_cfg, udp_cfg} <= est_bus;
    end

  // CONFIGURATION INTO COR_CLK
  cor_cfg_placeholder_t cor_bus;
  logic                 cor_update;

  always_ff @(posedge ctl_clk or negedge cor_pair_ctl_n)
    if (!cor_pair_ctl_n) begin
      cor_dirty  <= 1'b1;
      cor_resend <= 1'b1;
    end else begin
      if (cor_write)                       cor_dirty  <= 1'b1;
      else if (!cor_hs_busy)               cor_dirty  <= 1'b0;
      if (!cor_dirty && !cor_hs_busy)      cor_resend <= 1'b0;
    end

  jc_hs_bus #(.WIDTH($bits(cor_cfg_placeholder_t))) cor_cfg_bus (
    .src_clk(ctl_clk), .src_rst_n(cor_pair_ctl_n), .src_load(cor_dirty),
    .src_data(cor_cfg_ctl), .src_busy(cor_hs_busy),
    .dst_clk(cor_clk), .dst_rst_n(cor_pair_cor_n), .dst_data(cor_bus), .dst_update(cor_update)
  );

  always_ff @(posedge cor_clk or negedge cor_rst_n)
    if (!cor_rst_n)      cor_cfg <= COR_CFG_DEFAULT;
    else if (cor_update) cor_cfg <= cor_bus;

  // EVENTS FROM EST_CLK
  localparam int EST_EVENTS = 5 + 3 * GROUPS + 5;

  logic [EST_EVENTS-1:0] est_event;
  logic [EST_EVENTS-1:0] est_event_ctl;
  logic                  hist_missed;

  always_comb begin
    est_event = {link_stat.crc_error, link_stat.header_error, link_stat.cut_frame,
                 link_stat.frame_ok, link_stat.link_loss,
                 udp_stat.est_packet, udp_stat.est_drop, udp_stat.raw_packet, udp_stat.raw_drop,
                 hist_missed, {3*GROUPS{1'b0}}};
    for (int g = 0; g < GROUPS; g++) begin
      est_event[3*g]     = group_stat[g].dropped;
      est_event[3*g + 1] = est_stat[g].reacq;
      est_event[3*g + 2] = est_stat[g].lag_move;
    end
  end

  for (genvar i = 0; i < EST_EVENTS; i++) begin : g_est_event
    jc_pulse_sync sync (
      .src_clk(est_clk), .src_rst_n(est_pair_est_n), .src_pulse(est_event[i]),
      .dst_clk(ctl_clk), .dst_rst_n(est_pair_ctl_n), .dst_pulse(est_event_ctl[i])
    );
  end

  // EVENTS FROM COR_CLK
  logic       tdd_untimed, tdd_misaligned, tdd_missing;
  logic [6:0] cor_event;
  logic [6:0] cor_event_ctl;

  assign cor_event = {cor_sent, cor_stat.repeat_sent, cor_stat.overflow,
                      cor_late, tdd_misaligned, tdd_missing, tdd_untimed};

  for (genvar i = 0; i < 7; i++) begin : g_cor_event
    jc_pulse_sync sync (
      .src_clk(cor_clk), .src_rst_n(cor_pair_cor_n), .src_pulse(cor_event[i]),
      .dst_clk(ctl_clk), .dst_rst_n(cor_pair_ctl_n), .dst_pulse(cor_event_ctl[i])
    );
  end

  // TDD STATE INTO CTL_CLK
  logic [9:0] tdd_state;
  logic [9:0] tdd_snapshot;
  logic       tdd_busy;
  logic       tdd_update;

  jc_hs_bus #(.WIDTH(10)) tdd_bus (
    .src_clk(cor_clk), .src_rst_n(cor_pair_cor_n), .src_load(!tdd_busy),
    .src_data({tdd.locked, tdd.slot, tdd.symbol}), .src_busy(tdd_busy),
    .dst_clk(ctl_clk), .dst_rst_n(cor_pair_ctl_n), .dst_data(tdd_snapshot), .dst_update(tdd_update)
  );

  always_ff @(posedge ctl_clk or negedge cor_pair_ctl_n)
    if (!cor_pair_ctl_n) tdd_state <= '0;
    else if (tdd_update) tdd_state <= tdd_snapshot;

  // COUNT INCREMENTS
  logic [COUNTERS-1:0][3:0] count_inc;

  function automatic logic [3:0] ones(logic [GROUPS-1:0] bits);
    ones = '0;
    for (int g = 0; g < GROUPS; g++) ones = ones + 4'(bits[g]);
  endfunction

  always_comb begin
    logic [GROUPS-1:0] dropped, reacq, lag_move;
    for (int g = 0; g < GROUPS; g++) begin
      dropped[g]  = est_event_ctl[3*g];
      reacq[g]    = est_event_ctl[3*g + 1];
      lag_move[g] = est_event_ctl[3*g + 2];
    end
    count_inc                  = '0;
    count_inc[C_CRC_ERRORS]    = 4'(est_event_ctl[3*GROUPS + 9]);
    count_inc[C_HDR_ERRORS]    = 4'(est_event_ctl[3*GROUPS + 8]);
    count_inc[C_CUT_FRAMES]    = 4'(est_event_ctl[3*GROUPS + 7]);
    count_inc[C_FRAMES_OK]     = 4'(est_event_ctl[3*GROUPS + 6]);
    count_inc[C_LINK_LOSSES]   = 4'(est_event_ctl[3*GROUPS + 5]);
    count_inc[C_EST_PACKETS]   = 4'(est_event_ctl[3*GROUPS + 4]);
    count_inc[C_EST_DROPS]     = 4'(est_event_ctl[3*GROUPS + 3]);
    count_inc[C_RAW_PACKETS]   = 4'(est_event_ctl[3*GROUPS + 2]);
    count_inc[C_RAW_DROPS]     = 4'(est_event_ctl[3*GROUPS + 1]);
    count_inc[C_HIST_MISSED]   = 4'(est_event_ctl[3*GROUPS]);
    count_inc[C_DROPPED]       = ones(dropped);
    count_inc[C_REACQS]        = ones(reacq);
    count_inc[C_LAG_MOVES]     = ones(lag_move);
    count_inc[C_COR_SENT]      = 4'(cor_event_ctl[6]);
    count_inc[C_COR_REPEATS]   = 4'(cor_event_ctl[5]);
    count_inc[C_COR_OVERFLOWS] = 4'(cor_event_ctl[4]);
    count_inc[C_COR_LATE]      = 4'(cor_event_ctl[3]);
    count_inc[C_MISALIGNED]    = 4'(cor_event_ctl[2]);
    count_inc[C_MISSING]       = 4'(cor_event_ctl[1]);
    count_inc[C_UNTIMED]       = 4'(cor_event_ctl[0]);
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
    .est_resend(est_resend), .cor_resend(cor_resend),
    .est_busy(est_dirty | est_hs_busy), .cor_busy(cor_dirty | cor_hs_busy),
    .est_write(est_write), .cor_write(cor_write),
    .link_cfg(link_cfg_ctl), .group_cfg(group_cfg_ctl), .est_cfg(est_cfg_ctl),
    .udp_cfg(udp_cfg_ctl), .cor_cfg(cor_cfg_ctl),
    .lane_trained(lane_trained), .frame_lock(frame_lock), .link_running(link_running),
    .clock_present(link_clock_present), .ref_locked(ref_locked), .eth_locked(eth_locked),
    .phy_int(phy_int), .tdd_state(tdd_state), .count_inc(count_inc),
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
  jc_ctl_tdd tdd_unit (
    .cor_clk(cor_clk), .cor_rst_n(cor_rst_n), .radio_frame(radio_frame), .tdd(tdd),
    .cor_sent(cor_sent), .cor_sent_event(cor_sent_event), .cor_late(cor_late),
    .cor_untimed(tdd_untimed), .misaligned(tdd_misaligned), .missing(tdd_missing),
    .est_clk(est_clk), .cap_est_rst_n(cap_est_n), .cap_cor_rst_n(cap_cor_n), .dfr(dfr)
  );

endmodule
