// Register file, refusal rules, counters, health and interrupt.
module jc_ctl_regs
  import jc_pkg::*;
  import jc_ctl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // ctl reset, keeps the global registers
  input  logic        unit_rst_n,         // ctl reset or the ctl software reset

  // SPI BUS
  input  logic [15:0] spi_addr,
  input  logic        spi_write,
  input  logic [31:0] spi_wdata,
  input  logic        spi_read,
  output logic        bus_rdone,
  output logic [31:0] bus_rdata,
  output cause_t      bus_rcause,         // refusal of this read, CAUSE_NONE if served
  input  logic        spi_error,
  input  cause_t      spi_error_cause,
  input  logic [15:0] spi_error_addr,
  input  logic        spi_error_write,
  output logic [7:0]  status_byte,

  // DOMAINS
  output logic [4:0]  soft_reset,         // link, est, ctl, cor, eth
  input  logic        link_up,            // synchronized reset releases
  input  logic        est_up,
  input  logic        cor_up,
  input  logic        eth_up,
  input  logic        est_resend,         // configuration not yet re-sent after a reset
  input  logic        cor_resend,
  input  logic        est_busy,           // configuration handshake in flight
  input  logic        cor_busy,
  output logic        est_write,          // one cycle, an est-bound register changed
  output logic        cor_write,

  // CONFIGURATION
  output link_cfg_placeholder_t  link_cfg,
  output group_cfg_placeholder_t group_cfg,
  output est_cfg_placeholder_t   est_cfg,
  output udp_cfg_placeholder_t   udp_cfg,
  output cor_cfg_placeholder_t   cor_cfg,

  // STATUS, SYNCHRONIZED
  input  logic [9:0]  lane_trained,
  input  logic        frame_lock,
  input  logic        link_running,
  input  logic        clock_present,
  input  logic        ref_locked,
  input  logic        eth_locked,
  input  logic        phy_int,
  input  logic [9:0]  tdd_state,          // locked, slot, symbol
  input  logic [COUNTERS-1:0][3:0] count_inc,

  // TABLE
  output logic        table_write,
  output logic        table_read,
  output logic        table_read_active,
  output logic [5:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_rdone,
  input  logic [31:0] table_rdata,
  output logic        table_commit,
  input  logic        table_busy,
  input  logic [3:0]  table_state,
  input  logic        table_commit_done,

  // HISTORY
  output logic        hist_read,
  output logic [4:0]  hist_chain,
  output logic [4:0]  hist_record,
  output logic [1:0]  hist_word,
  input  logic        hist_rdone,
  input  logic [31:0] hist_rdata,
  input  logic [11:0] hist_state,

  // PINS
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  output logic        irq_drive
);

  // ADDRESS DECODE
  typedef enum logic [3:0] {
    G_GLOBAL, G_CTL, G_LINK_CFG, G_LINK_STAT, G_EST_CFG, G_COR_CFG, G_COR_STAT,
    G_UDP_CFG, G_MDIO, G_COMMIT, G_TABLE, G_HIST, G_NONE
  } group_t;

  function automatic group_t group_of(logic [15:0] a);
    if (a <= A_ERROR_INFO)                                    return G_GLOBAL;
    if (a == A_LINK_CONTROL || a == A_LINK_LOSS_LIMIT)        return G_LINK_CFG;
    if (a >= A_LINK_DELAY && a < A_LINK_DELAY + 16'd10)       return G_LINK_CFG;
    if (a == A_LINK_STATUS)                                   return G_LINK_STAT;
    if (a >= A_LINK_CRC_ERRORS && a <= A_LINK_LOSSES)         return G_CTL;
    if (a >= A_GROUP_TIMEOUT && a <= A_EXCITE_SPREAD)         return G_EST_CFG;
    if (a >= A_EST_FORGET && a <= A_EST_HOLD_COUNT)           return G_EST_CFG;
    if (a == A_GROUP_DROPPED || a == A_EST_REACQS || a == A_EST_LAG_MOVES) return G_CTL;
    if (a == A_COR_CONTROL)                                   return G_COR_CFG;
    if (a == A_TDD_STATUS)                                    return G_COR_STAT;
    if (a >= A_COR_SENT && a <= A_COR_UNTIMED)                return G_CTL;
    if (a >= A_UDP_CONTROL && a <= A_UDP_RAW_PORT)            return G_UDP_CFG;
    if (a >= A_UDP_EST_PACKETS && a <= A_UDP_RAW_DROPS)       return G_CTL;
    if (a == A_MDIO_COMMAND)                                  return G_MDIO;
    if (a == A_MDIO_STATUS || a == A_PHY_CONTROL)             return G_CTL;
    if (a == A_TABLE_COMMIT)                                  return G_COMMIT;
    if (a == A_TABLE_STATUS)                                  return G_CTL;
    if (a == A_HIST_MISSED || a == A_HIST_STATE)              return G_CTL;
    if (a >= A_TABLE_SHADOW && a < A_TABLE_SHADOW + 16'd64)   return G_TABLE;
    if (a >= A_TABLE_ACTIVE && a < A_TABLE_ACTIVE + 16'd64)   return G_TABLE;
    if (a >= A_HISTORY && a < A_HISTORY + 16'h1000)           return G_HIST;
    return G_NONE;
  endfunction

  function automatic logic writable(logic [15:0] a);
    unique case (group_of(a))
      G_GLOBAL: return a == A_STATUS || a == A_SOFT_RESET || a == A_IRQ_ENABLE ||
                       a == A_IRQ_STATUS || a == A_SCRATCH;
      G_CTL:    return a == A_PHY_CONTROL;
      G_LINK_CFG, G_EST_CFG, G_COR_CFG, G_UDP_CFG, G_MDIO, G_COMMIT: return 1'b1;
      G_TABLE:  return a < A_TABLE_ACTIVE;
      default:  return 1'b0;
    endcase
  endfunction

  function automatic logic [5:0] counter_of(logic [15:0] a);   // bit 5 set when no counter
    unique case (a)
      A_LINK_CRC_ERRORS: return 6'(C_CRC_ERRORS);
      A_LINK_HDR_ERRORS: return 6'(C_HDR_ERRORS);
      A_LINK_CUT_FRAMES: return 6'(C_CUT_FRAMES);
      A_LINK_FRAMES_OK:  return 6'(C_FRAMES_OK);
      A_LINK_LOSSES:     return 6'(C_LINK_LOSSES);
      A_GROUP_DROPPED:   return 6'(C_DROPPED);
      A_EST_REACQS:      return 6'(C_REACQS);
      A_EST_LAG_MOVES:   return 6'(C_LAG_MOVES);
      A_COR_SENT:        return 6'(C_COR_SENT);
      A_COR_REPEATS:     return 6'(C_COR_REPEATS);
      A_COR_LATE:        return 6'(C_COR_LATE);
      A_COR_OVERFLOWS:   return 6'(C_COR_OVERFLOWS);
      A_TDD_MISALIGNED:  return 6'(C_MISALIGNED);
      A_TDD_MISSING:     return 6'(C_MISSING);
      A_COR_UNTIMED:     return 6'(C_UNTIMED);
      A_UDP_EST_PACKETS: return 6'(C_EST_PACKETS);
      A_UDP_EST_DROPS:   return 6'(C_EST_DROPS);
      A_UDP_RAW_PACKETS: return 6'(C_RAW_PACKETS);
      A_UDP_RAW_DROPS:   return 6'(C_RAW_DROPS);
      A_HIST_MISSED:     return 6'(C_HIST_MISSED);
      default:           return 6'h20;
    endcase
  endfunction

  // DECODE STAGE
  // Requests are registered with their decoded group before they act, which
  // keeps the address compares out of the paths into the table EBR.
  logic [15:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_read;
  group_t      bus_group;
  logic        bus_writable;
  logic [5:0]  counter_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_addr      <= '0;
      bus_write     <= 1'b0;
      bus_wdata     <= '0;
      bus_read      <= 1'b0;
      bus_group     <= G_NONE;
      bus_writable  <= 1'b0;
      counter_index <= 6'h20;
    end else begin
      bus_addr      <= spi_addr;
      bus_write     <= spi_write;
      bus_wdata     <= spi_wdata;
      bus_read      <= spi_read;
      bus_group     <= group_of(spi_addr);
      bus_writable  <= writable(spi_addr);
      counter_index <= counter_of(spi_addr);
    end

  // READINESS
  // ctl_ready follows the ctl software reset through the same three stages
  // as the reset synchronizer of the unit logic, so it is never ahead of it.
  logic [2:0] ready_pipe;
  logic       ctl_ready;
  logic       est_ok;
  logic       cor_ok;
  logic       mdio_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ready_pipe <= '0;
    else        ready_pipe <= {ready_pipe[1:0], !soft_reset[ST_CTL]};

  assign ctl_ready = &ready_pipe && !soft_reset[ST_CTL];
  assign est_ok    = est_up && !est_resend;
  assign cor_ok    = cor_up && !cor_resend;

  function automatic cause_t refusal(group_t g, logic can_write, logic is_write);
    if (g == G_NONE || (is_write && !can_write))   return CAUSE_UNMAPPED;
    if (g == G_GLOBAL)                             return CAUSE_NONE;
    if (!ctl_ready)                                return CAUSE_NOT_READY;
    unique case (g)
      G_LINK_CFG:  if (!link_up || !est_ok)        return CAUSE_NOT_READY;
                   else if (est_busy)              return CAUSE_BUSY;
      G_LINK_STAT: if (!link_up || !est_ok)        return CAUSE_NOT_READY;
      G_EST_CFG:   if (!est_ok)                    return CAUSE_NOT_READY;
                   else if (est_busy)              return CAUSE_BUSY;
      G_COR_CFG:   if (!cor_ok)                    return CAUSE_NOT_READY;
                   else if (cor_busy)              return CAUSE_BUSY;
      G_COR_STAT:  if (!cor_ok)                    return CAUSE_NOT_READY;
      G_UDP_CFG:   if (!est_ok || !eth_up)         return CAUSE_NOT_READY;
                   else if (est_busy)              return CAUSE_BUSY;
      G_MDIO:      if (is_write && !phy_reset_n)   return CAUSE_NOT_READY;
                   else if (is_write && mdio_busy) return CAUSE_BUSY;
      G_COMMIT, G_TABLE:
                   if (!est_ok)                    return CAUSE_NOT_READY;
                   else if (table_busy)            return CAUSE_BUSY;
      G_HIST:      if (!est_ok)                    return CAUSE_NOT_READY;
      default: ;
    endcase
    return CAUSE_NONE;
  endfunction

  // WRITE DECISION
  cause_t write_cause;
  logic   write_ok;

  assign write_cause = refusal(bus_group, bus_writable, 1'b1);
  assign write_ok    = bus_write && write_cause == CAUSE_NONE;

  // GLOBAL REGISTERS
  logic [31:0]          scratch;
  logic [IRQ_BITS-1:0]  irq_enable;
  logic [IRQ_BITS-1:0]  irq_status;
  logic [IRQ_BITS-1:0]  irq_set;
  logic                 error;
  logic [19:0]          error_info;
  logic                 refuse;
  cause_t               refuse_cause;
  logic [15:0]          refuse_addr;
  logic                 refuse_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch    <= '0;
      soft_reset <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      error      <= 1'b0;
      error_info <= '0;
    end else begin
      if (write_ok) begin
        unique case (bus_addr)
          A_SCRATCH:    scratch    <= bus_wdata;
          A_SOFT_RESET: soft_reset <= bus_wdata[4:0];
          A_IRQ_ENABLE: irq_enable <= bus_wdata[IRQ_BITS-1:0];
          default: ;
        endcase
      end

      // Sticky bits, a set in the same cycle as a clear wins
      irq_status <= (irq_status & ~((write_ok && bus_addr == A_IRQ_STATUS) ? bus_wdata[IRQ_BITS-1:0] : '0)) | irq_set;

      if (write_ok && bus_addr == A_STATUS && bus_wdata[ST_ERROR]) error <= 1'b0;
      if (refuse) begin
        error <= 1'b1;
        if (!error || (write_ok && bus_addr == A_STATUS && bus_wdata[ST_ERROR]))
          error_info <= {refuse_cause, refuse_write, refuse_addr};
      end
    end

  // CONFIGURATION COPIES
  logic        phy_hold;
  logic [31:0] mdio_command;

  always_ff @(posedge clk or negedge unit_rst_n)
    if (!unit_rst_n) begin
      link_cfg     <= LINK_CFG_DEFAULT;
      group_cfg    <= GROUP_CFG_DEFAULT;
      est_cfg      <= EST_CFG_DEFAULT;
      udp_cfg      <= UDP_CFG_DEFAULT;
      cor_cfg      <= COR_CFG_DEFAULT;
      phy_hold     <= 1'b0;
      mdio_command <= '0;
    end else if (write_ok) begin
      unique case (bus_addr)
        A_LINK_CONTROL:    link_cfg.delay_manual <= bus_wdata[0];
        A_LINK_LOSS_LIMIT: {link_cfg.header_loss_limit, link_cfg.frame_loss_limit} <= bus_wdata[15:0];
        A_GROUP_TIMEOUT:   group_cfg.timeout    <= bus_wdata[15:0];
        A_EXCITE_ENERGY:   group_cfg.energy_min <= bus_wdata[15:0];
        A_EXCITE_PEAK:     group_cfg.peak_min   <= bus_wdata[15:0];
        A_EXCITE_SPREAD:   group_cfg.spread_max <= bus_wdata[15:0];
        A_EST_FORGET:      est_cfg.forget_exp   <= bus_wdata[4:0];
        A_EST_PDIAG_BOUND: est_cfg.p_diag_bound <= bus_wdata;
        A_EST_HOLD_COUNT:  est_cfg.hold_count   <= bus_wdata[7:0];
        A_COR_CONTROL:     {cor_cfg.repeat_gap, cor_cfg.repeat_enable} <= {bus_wdata[31:16], bus_wdata[0]};
        A_UDP_CONTROL:     {udp_cfg.raw_chain, udp_cfg.raw_enable, udp_cfg.est_enable} <= {bus_wdata[12:8], bus_wdata[1:0]};
        A_UDP_SRC_MAC_HI:  udp_cfg.src_mac[47:32] <= bus_wdata[15:0];
        A_UDP_SRC_MAC_LO:  udp_cfg.src_mac[31:0]  <= bus_wdata;
        A_UDP_DST_MAC_HI:  udp_cfg.dst_mac[47:32] <= bus_wdata[15:0];
        A_UDP_DST_MAC_LO:  udp_cfg.dst_mac[31:0]  <= bus_wdata;
        A_UDP_SRC_IP:      udp_cfg.src_ip   <= bus_wdata;
        A_UDP_DST_IP:      udp_cfg.dst_ip   <= bus_wdata;
        A_UDP_SRC_PORT:    udp_cfg.src_port <= bus_wdata[15:0];
        A_UDP_EST_PORT:    udp_cfg.est_port <= bus_wdata[15:0];
        A_UDP_RAW_PORT:    udp_cfg.raw_port <= bus_wdata[15:0];
        A_PHY_CONTROL:     phy_hold <= bus_wdata[0];
        A_MDIO_COMMAND:    mdio_command <= {5'h0, bus_wdata[26:0]};
        default:
          if (bus_addr >= A_LINK_DELAY && bus_addr < A_LINK_DELAY + 16'd10)
            link_cfg.lane_delay[bus_addr[3:0] - 4'd8] <= bus_wdata[6:0];
      endcase
    end

  always_comb begin
    unique case (bus_group)
      G_LINK_CFG, G_EST_CFG, G_UDP_CFG: begin est_write = write_ok; cor_write = 1'b0;     end
      G_COR_CFG:                        begin est_write = 1'b0;     cor_write = write_ok; end
      default:                          begin est_write = 1'b0;     cor_write = 1'b0;     end
    endcase
  end

  // COUNTERS
  // Every counter is 32 bits in ctl_clk and wraps. A read returns its value in
  // one cycle, so an increment in that cycle shows in the next read.
  logic [COUNTERS-1:0][31:0] count;

  always_ff @(posedge clk or negedge unit_rst_n)
    if (!unit_rst_n) count <= '0;
    else
      for (int i = 0; i < COUNTERS; i++)
        count[i] <= count[i] + 32'(count_inc[i]);

  // MDIO
  logic        mdio_done;
  logic [15:0] mdio_rdata;

  jc_ctl_mdio mdio (
    .clk(clk), .rst_n(unit_rst_n),
    .start(write_ok && bus_addr == A_MDIO_COMMAND), .read(bus_wdata[26]),
    .phy(bus_wdata[25:21]), .register(bus_wdata[20:16]), .wdata(bus_wdata[15:0]),
    .busy(mdio_busy), .done(mdio_done), .rdata(mdio_rdata),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  always_ff @(posedge clk or negedge unit_rst_n)
    if (!unit_rst_n) phy_reset_n <= 1'b0;
    else             phy_reset_n <= eth_up && !phy_hold;

  // TABLE AND COMMIT
  assign table_write  = write_ok && bus_group == G_TABLE;
  assign table_wdata  = bus_wdata;
  assign table_commit = write_ok && bus_addr == A_TABLE_COMMIT && bus_wdata[0];

  // HEALTH AND INTERRUPT
  logic [7:0] health;

  assign health = {tdd_state[9], phy_int, link_running, frame_lock, &lane_trained,
                   clock_present, eth_locked, ref_locked};

  always_comb begin
    irq_set                   = '0;
    irq_set[IRQ_REF_UNLOCK]   = !ref_locked;
    irq_set[IRQ_ETH_UNLOCK]   = !eth_locked;
    irq_set[IRQ_CLOCK_ABSENT] = !clock_present;
    irq_set[IRQ_LINK_DOWN]    = !link_running || count_inc[C_LINK_LOSSES] != '0;
    irq_set[IRQ_FRAME_UNLOCK] = !frame_lock;
    irq_set[IRQ_CRC_ERROR]    = count_inc[C_CRC_ERRORS] != '0;
    irq_set[IRQ_HDR_ERROR]    = count_inc[C_HDR_ERRORS] != '0;
    irq_set[IRQ_CUT_FRAME]    = count_inc[C_CUT_FRAMES] != '0;
    irq_set[IRQ_DROPPED]      = count_inc[C_DROPPED] != '0;
    irq_set[IRQ_LATE]         = count_inc[C_COR_LATE] != '0;
    irq_set[IRQ_PHY]          = phy_int;
    irq_set[IRQ_TDD]          = !tdd_state[9] || count_inc[C_MISALIGNED] != '0 || count_inc[C_MISSING] != '0;
    irq_set[IRQ_MDIO_DONE]    = mdio_done;
    irq_set[IRQ_HIST_MISSED]  = count_inc[C_HIST_MISSED] != '0;
    irq_set[IRQ_COMMIT_DONE]  = table_commit_done;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) irq_drive <= 1'b0;
    else        irq_drive <= |(irq_status & irq_enable);

  // STATUS BYTE
  always_comb begin
    status_byte           = '0;
    status_byte[ST_LINK]  = !link_up;
    status_byte[ST_EST]   = !est_ok;
    status_byte[ST_CTL]   = !ctl_ready;
    status_byte[ST_COR]   = !cor_ok;
    status_byte[ST_ETH]   = !eth_up;
    status_byte[ST_TABLE] = table_busy;
    status_byte[ST_IRQ]   = irq_drive;
    status_byte[ST_ERROR] = error;
  end

  // READ
  typedef enum logic [1:0] {R_IDLE, R_LOCAL, R_TABLE, R_HIST} read_t;

  read_t       rstate;
  logic [31:0] local_data;
  cause_t      read_cause;

  assign read_cause = refusal(bus_group, bus_writable, 1'b0);

  always_comb begin
    local_data = '0;
    if (!counter_index[5]) local_data = count[counter_index[4:0]];
    unique case (bus_addr)
      A_ID:              local_data = ID_VALUE;
      A_VERSION:         local_data = VERSION_VALUE;
      A_STATUS:          local_data = {24'h0, status_byte};
      A_SOFT_RESET:      local_data = {27'h0, soft_reset};
      A_IRQ_ENABLE:      local_data = 32'(irq_enable);
      A_IRQ_STATUS:      local_data = 32'(irq_status);
      A_HEALTH:          local_data = {24'h0, health};
      A_SCRATCH:         local_data = scratch;
      A_ERROR_INFO:      local_data = {12'h0, error_info};
      A_LINK_CONTROL:    local_data = {31'h0, link_cfg.delay_manual};
      A_LINK_LOSS_LIMIT: local_data = {16'h0, link_cfg.header_loss_limit, link_cfg.frame_loss_limit};
      A_LINK_STATUS:     local_data = {19'h0, clock_present, link_running, frame_lock, lane_trained};
      A_GROUP_TIMEOUT:   local_data = {16'h0, group_cfg.timeout};
      A_EXCITE_ENERGY:   local_data = {16'h0, group_cfg.energy_min};
      A_EXCITE_PEAK:     local_data = {16'h0, group_cfg.peak_min};
      A_EXCITE_SPREAD:   local_data = {16'h0, group_cfg.spread_max};
      A_EST_FORGET:      local_data = {27'h0, est_cfg.forget_exp};
      A_EST_PDIAG_BOUND: local_data = est_cfg.p_diag_bound;
      A_EST_HOLD_COUNT:  local_data = {24'h0, est_cfg.hold_count};
      A_COR_CONTROL:     local_data = {cor_cfg.repeat_gap, 15'h0, cor_cfg.repeat_enable};
      A_TDD_STATUS:      local_data = {12'h0, tdd_state[3:0], 3'h0, tdd_state[8:4], 7'h0, tdd_state[9]};
      A_UDP_CONTROL:     local_data = {19'h0, udp_cfg.raw_chain, 6'h0, udp_cfg.raw_enable, udp_cfg.est_enable};
      A_UDP_SRC_MAC_HI:  local_data = {16'h0, udp_cfg.src_mac[47:32]};
      A_UDP_SRC_MAC_LO:  local_data = udp_cfg.src_mac[31:0];
      A_UDP_DST_MAC_HI:  local_data = {16'h0, udp_cfg.dst_mac[47:32]};
      A_UDP_DST_MAC_LO:  local_data = udp_cfg.dst_mac[31:0];
      A_UDP_SRC_IP:      local_data = udp_cfg.src_ip;
      A_UDP_DST_IP:      local_data = udp_cfg.dst_ip;
      A_UDP_SRC_PORT:    local_data = {16'h0, udp_cfg.src_port};
      A_UDP_EST_PORT:    local_data = {16'h0, udp_cfg.est_port};
      A_UDP_RAW_PORT:    local_data = {16'h0, udp_cfg.raw_port};
      A_MDIO_COMMAND:    local_data = mdio_command;
      A_MDIO_STATUS:     local_data = {mdio_busy, 15'h0, mdio_rdata};
      A_PHY_CONTROL:     local_data = {31'h0, phy_hold};
      A_TABLE_STATUS:    local_data = {27'h0, table_state, table_busy};
      A_HIST_STATE:      local_data = {20'h0, hist_state};
      default:
        if (bus_addr >= A_LINK_DELAY && bus_addr < A_LINK_DELAY + 16'd10)
          local_data = {25'h0, link_cfg.lane_delay[bus_addr[3:0] - 4'd8]};
    endcase
  end

  assign table_read        = bus_read && read_cause == CAUSE_NONE && bus_group == G_TABLE;
  assign table_read_active = bus_addr >= A_TABLE_ACTIVE;
  assign table_addr        = bus_addr[5:0];
  assign hist_read         = bus_read && read_cause == CAUSE_NONE && bus_group == G_HIST;
  assign hist_chain        = bus_addr[11:7];
  assign hist_record       = bus_addr[6:2];
  assign hist_word         = bus_addr[1:0];

  // A table or history read that loses its domain while it waits is answered
  // with zero and refused, so the SPI target always gets its answer. A read
  // refusal is only reported by the SPI target once the word is sent, because
  // the last prefetch of a burst is never clocked out.
  logic abort;

  assign abort = (rstate == R_TABLE || rstate == R_HIST) && (!est_ok || !ctl_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rstate     <= R_IDLE;
      bus_rdone  <= 1'b0;
      bus_rdata  <= '0;
      bus_rcause <= CAUSE_NONE;
    end else begin
      bus_rdone  <= 1'b0;
      bus_rcause <= CAUSE_NONE;
      unique case (rstate)
        R_IDLE:
          if (bus_read) begin
            if (read_cause != CAUSE_NONE) begin
              bus_rdone  <= 1'b1;
              bus_rdata  <= '0;
              bus_rcause <= read_cause;
            end else if (bus_group == G_TABLE) begin
              rstate <= R_TABLE;
            end else if (bus_group == G_HIST) begin
              rstate <= R_HIST;
            end else begin
              rstate <= R_LOCAL;
            end
          end
        R_LOCAL: begin
          bus_rdone <= 1'b1;
          bus_rdata <= local_data;
          rstate    <= R_IDLE;
        end
        R_TABLE, R_HIST:
          if (abort) begin
            bus_rdone  <= 1'b1;
            bus_rdata  <= '0;
            bus_rcause <= CAUSE_NOT_READY;
            rstate     <= R_IDLE;
          end else if (rstate == R_TABLE ? table_rdone : hist_rdone) begin
            bus_rdone <= 1'b1;
            bus_rdata <= rstate == R_TABLE ? table_rdata : hist_rdata;
            rstate    <= R_IDLE;
          end
      endcase
    end

  // REFUSALS
  always_comb begin
    refuse       = 1'b0;
    refuse_cause = CAUSE_NONE;
    refuse_addr  = bus_addr;
    refuse_write = 1'b0;
    if (bus_write && write_cause != CAUSE_NONE) begin
      refuse       = 1'b1;
      refuse_cause = write_cause;
      refuse_write = 1'b1;
    end else if (spi_error) begin
      refuse       = 1'b1;
      refuse_cause = spi_error_cause;
      refuse_addr  = spi_error_addr;
      refuse_write = spi_error_write;
    end
  end

endmodule
