// Register file, refusal rules, health and interrupt.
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
  input  logic        eth_resend,
  input  logic        est_busy,           // configuration handshake in flight
  input  logic        cor_busy,
  input  logic        eth_busy,
  output logic        est_write,          // one cycle, a bound register changed
  output logic        cor_write,
  output logic        eth_write,

  // CONFIGURATION
  output jc_link_pkg::link_cfg_t  link_cfg,     // used in ctl_clk
  output jc_group_pkg::group_cfg_t group_cfg,
  output jc_est_pkg::est_cfg_t   est_cfg,
  output jc_out_pkg::cor_cfg_t   cor_cfg,
  output jc_out_pkg::udp_cfg_t   udp_cfg,

  // STATUS IN CTL_CLK
  /* verilator lint_off UNUSEDSIGNAL */
  input  jc_link_pkg::link_stat_t link_stat,    // ctl_clk fields only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ref_locked,
  input  logic        eth_locked,
  input  logic        ref_lost,           // reference lock lost since the board reset
  input  logic        phy_int,
  input  logic [GROUPS-1:0][7:0] group_state,  // free halves, queued
  input  logic [9:0]  tdd_state,          // locked, slot, symbol
  input  logic [79:0] cor_state,          // known, fresh, repeat, drop
  input  logic [80:0] udp_state,          // active, est sent, raw sent, est dropped, raw dropped, rec dropped
  input  logic        est_update,         // est_delta has just changed
  input  logic [COUNTERS-1:0][7:0] est_delta,
  input  logic        cor_update,
  input  logic [COUNTERS-1:0][7:0] cor_delta,
  input  logic [COUNTERS-1:0] ctl_event,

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
    G_GLOBAL, G_CTL, G_EST_CFG, G_EST_STAT, G_COR_CFG, G_COR_STAT,
    G_UDP_CFG, G_UDP_STAT, G_MDIO, G_COMMIT, G_TABLE, G_HIST, G_NONE
  } group_t;

  function automatic group_t group_of(logic [15:0] a);
    if (a <= A_ERROR_INFO)                                     return G_GLOBAL;
    if (a >= A_LINK_CONTROL && a <= A_LINK_SLIPS)              return G_CTL;
    if (a >= A_LINK_DELAY && a < A_LINK_DELAY + 16'd11)        return G_CTL;
    if (a >= A_LINK_CRC_ERRORS && a <= A_LINK_CRC_ERRORS + 16'd6) return G_CTL;
    if (a >= A_GROUP_TIMEOUT && a <= A_CORR_SPREAD)            return G_EST_CFG;
    if (a >= A_GROUP_ACCEPTED && a <= A_GROUP_ACCEPTED + 16'd8) return G_CTL;
    if (a >= A_GROUP_STATE && a < A_GROUP_STATE + 16'd8)       return G_EST_STAT;
    if (a >= A_EST_LAMBDA && a <= A_EST_LAG)                   return G_EST_CFG;
    if (a >= A_REC_UPDATED && a <= A_REC_UPDATED + 16'd6)      return G_CTL;
    if (a == A_EST_REACQS || a == A_EST_LAG_MOVES)             return G_CTL;
    if (a == A_COR_CONTROL)                                    return G_COR_CFG;
    if (a == A_TDD_STATUS || a == A_COR_KNOWN || a == A_COR_SENT ||
        a == A_COR_REPEATS || a == A_COR_DROPS)                return G_COR_STAT;
    if (a == A_COR_LATE || (a >= A_TDD_MISALIGNED && a <= A_COR_UNTIMED)) return G_CTL;
    if (a >= A_UDP_CONTROL && a <= A_UDP_RAW_PORT)             return G_UDP_CFG;
    if (a == A_UDP_STATUS || (a >= A_UDP_EST_SENT && a <= A_UDP_REC_DROPPED)) return G_UDP_STAT;
    if (a == A_MDIO_COMMAND)                                   return G_MDIO;
    if (a == A_MDIO_STATUS || a == A_PHY_CONTROL)              return G_CTL;
    if (a == A_TABLE_COMMIT)                                   return G_COMMIT;
    if (a == A_TABLE_STATUS)                                   return G_CTL;
    if (a == A_HIST_MISSED || a == A_HIST_STATE)               return G_CTL;
    if (a >= A_TABLE_SHADOW && a < A_TABLE_SHADOW + 16'd64)    return G_TABLE;
    if (a >= A_TABLE_ACTIVE && a < A_TABLE_ACTIVE + 16'd64)    return G_TABLE;
    if (a >= A_HISTORY && a < A_HISTORY + 16'h1000)            return G_HIST;
    return G_NONE;
  endfunction

  function automatic logic writable(logic [15:0] a);
    unique case (group_of(a))
      G_GLOBAL: return a == A_STATUS || a == A_SOFT_RESET || a == A_IRQ_ENABLE ||
                       a == A_IRQ_STATUS || a == A_SCRATCH;
      G_CTL:    return a == A_PHY_CONTROL || a == A_LINK_CONTROL || a == A_LINK_LOSS_LIMIT ||
                       (a >= A_LINK_DELAY && a < A_LINK_DELAY + 16'd11);
      G_EST_CFG, G_COR_CFG, G_UDP_CFG, G_MDIO, G_COMMIT: return 1'b1;
      G_TABLE:  return a < A_TABLE_ACTIVE;
      default:  return 1'b0;
    endcase
  endfunction

  function automatic logic [5:0] counter_of(logic [15:0] a);   // bit 5 set when no counter
    if (a >= A_LINK_CRC_ERRORS && a <= A_LINK_CRC_ERRORS + 16'd6)
      return 6'(C_CRC_ERRORS) + 6'(a - A_LINK_CRC_ERRORS);
    if (a >= A_GROUP_ACCEPTED && a <= A_GROUP_ACCEPTED + 16'd8)
      return 6'(C_ACCEPTED) + 6'(a - A_GROUP_ACCEPTED);
    if (a >= A_REC_UPDATED && a <= A_REC_UPDATED + 16'd6)
      return 6'(C_REC_UPDATED) + 6'(a - A_REC_UPDATED);
    unique case (a)
      A_HIST_MISSED:    return 6'(C_HIST_MISSED);
      A_EST_REACQS:     return 6'(C_EST_REACQS);
      A_EST_LAG_MOVES:  return 6'(C_EST_LAG_MOVES);
      A_COR_LATE:       return 6'(C_COR_LATE);
      A_COR_UNTIMED:    return 6'(C_COR_UNTIMED);
      A_TDD_MISALIGNED: return 6'(C_MISALIGNED);
      A_TDD_MISSING:    return 6'(C_MISSING);
      default:          return 6'h20;
    endcase
  endfunction

  // READ SELECT
  // One bit per readable register, plus the lane delay window, the group
  // state window and the counters.
  localparam int S_ID               = 0;
  localparam int S_VERSION          = 1;
  localparam int S_STATUS           = 2;
  localparam int S_SOFT_RESET       = 3;
  localparam int S_IRQ_STATUS       = 4;
  localparam int S_HEALTH           = 5;
  localparam int S_ERROR_INFO       = 6;
  localparam int S_LINK_CONTROL     = 7;
  localparam int S_LINK_LOSS_LIMIT  = 8;
  localparam int S_LINK_STATUS      = 9;
  localparam int S_LINK_SLIPS       = 10;
  localparam int S_CORR_PEAK        = 11;
  localparam int S_CORR_SPREAD      = 12;
  localparam int S_EST_LAMBDA       = 13;
  localparam int S_EST_P_LOG2       = 14;
  localparam int S_EST_HOLD         = 15;
  localparam int S_TDD_STATUS       = 16;
  localparam int S_COR_KNOWN        = 17;
  localparam int S_COR_SENT         = 18;
  localparam int S_COR_REPEATS      = 19;
  localparam int S_COR_DROPS        = 20;
  localparam int S_UDP_CONTROL      = 21;
  localparam int S_UDP_STATUS       = 22;
  localparam int S_UDP_EST_SENT     = 23;
  localparam int S_UDP_RAW_SENT     = 24;
  localparam int S_UDP_EST_DROPPED  = 25;
  localparam int S_UDP_RAW_DROPPED  = 26;
  localparam int S_UDP_REC_DROPPED  = 27;
  localparam int S_MDIO_STATUS      = 28;
  localparam int S_PHY_CONTROL      = 29;
  localparam int S_TABLE_STATUS     = 30;
  localparam int S_HIST_STATE       = 31;
  localparam int S_LANE_DELAY       = 32;
  localparam int S_GROUP_STATE      = 33;
  localparam int S_MEMORY           = 34;
  localparam int S_COUNTER          = 35;
  localparam int SELECTS            = 36;

  function automatic logic [SELECTS-1:0] select_of(logic [15:0] a);
    logic [SELECTS-1:0] sel;
    sel = '0;
    sel[S_ID]               = a == A_ID;
    sel[S_VERSION]          = a == A_VERSION;
    sel[S_STATUS]           = a == A_STATUS;
    sel[S_SOFT_RESET]       = a == A_SOFT_RESET;
    sel[S_IRQ_STATUS]       = a == A_IRQ_STATUS;
    sel[S_HEALTH]           = a == A_HEALTH;
    sel[S_ERROR_INFO]       = a == A_ERROR_INFO;
    sel[S_LINK_CONTROL]     = a == A_LINK_CONTROL;
    sel[S_LINK_LOSS_LIMIT]  = a == A_LINK_LOSS_LIMIT;
    sel[S_LINK_STATUS]      = a == A_LINK_STATUS;
    sel[S_LINK_SLIPS]       = a == A_LINK_SLIPS;
    sel[S_CORR_PEAK]        = a == A_CORR_PEAK;
    sel[S_CORR_SPREAD]      = a == A_CORR_SPREAD;
    sel[S_EST_LAMBDA]       = a == A_EST_LAMBDA;
    sel[S_EST_P_LOG2]       = a == A_EST_P_LOG2;
    sel[S_EST_HOLD]         = a == A_EST_HOLD;
    sel[S_TDD_STATUS]       = a == A_TDD_STATUS;
    sel[S_COR_KNOWN]        = a == A_COR_KNOWN;
    sel[S_COR_SENT]         = a == A_COR_SENT;
    sel[S_COR_REPEATS]      = a == A_COR_REPEATS;
    sel[S_COR_DROPS]        = a == A_COR_DROPS;
    sel[S_UDP_CONTROL]      = a == A_UDP_CONTROL;
    sel[S_UDP_STATUS]       = a == A_UDP_STATUS;
    sel[S_UDP_EST_SENT]     = a == A_UDP_EST_SENT;
    sel[S_UDP_RAW_SENT]     = a == A_UDP_RAW_SENT;
    sel[S_UDP_EST_DROPPED]  = a == A_UDP_EST_DROPPED;
    sel[S_UDP_RAW_DROPPED]  = a == A_UDP_RAW_DROPPED;
    sel[S_UDP_REC_DROPPED]  = a == A_UDP_REC_DROPPED;
    sel[S_MDIO_STATUS]      = a == A_MDIO_STATUS;
    sel[S_PHY_CONTROL]      = a == A_PHY_CONTROL;
    sel[S_TABLE_STATUS]     = a == A_TABLE_STATUS;
    sel[S_HIST_STATE]       = a == A_HIST_STATE;
    sel[S_LANE_DELAY]  = a >= A_LINK_DELAY && a < A_LINK_DELAY + 16'd11;
    sel[S_GROUP_STATE]      = a >= A_GROUP_STATE && a < A_GROUP_STATE + 16'd8;
    return sel;
  endfunction

  // READBACK MEMORY
  // The widest writable registers are read back from a copy in distributed
  // RAM, written in the same cycle as the register, instead of through the
  // read OR. The RAM has no reset, so a row reads as its register's reset
  // value until it is written after that reset.
  localparam int MEMORY_ROWS = 16;

  function automatic logic [4:0] memory_row_of(logic [15:0] a);   // bit 4 set when not in the memory
    unique case (a)
      A_SCRATCH:        return 5'd0;
      A_IRQ_ENABLE:     return 5'd1;
      A_GROUP_TIMEOUT:  return 5'd2;
      A_CORR_ENERGY:    return 5'd3;
      A_EST_LAG:        return 5'd4;
      A_COR_CONTROL:    return 5'd5;
      A_UDP_SRC_MAC_HI: return 5'd6;
      A_UDP_SRC_MAC_LO: return 5'd7;
      A_UDP_DST_MAC_HI: return 5'd8;
      A_UDP_DST_MAC_LO: return 5'd9;
      A_UDP_SRC_IP:     return 5'd10;
      A_UDP_DST_IP:     return 5'd11;
      A_UDP_SRC_PORT:   return 5'd12;
      A_UDP_EST_PORT:   return 5'd13;
      A_UDP_RAW_PORT:   return 5'd14;
      A_MDIO_COMMAND:   return 5'd15;
      default:          return 5'h10;
    endcase
  endfunction

  // Bits that a write keeps, which read as written
  function automatic logic [31:0] memory_mask(logic [3:0] row);
    unique case (row)
      4'd0, 4'd7, 4'd9, 4'd10, 4'd11: return 32'hFFFF_FFFF;
      4'd3:                           return 32'h003F_FFFF;
      4'd4:                           return 32'h0303_03FF;
      4'd5:                           return 32'hFFFF_0003;
      4'd15:                          return 32'h07FF_FFFF;
      default:                        return 32'h0000_FFFF;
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
  logic [4:0]  counter_index;
  logic [5:0]  counter_decoded;
  logic [SELECTS-1:0] read_sel;
  logic [4:0]  memory_decoded;
  logic [3:0]  memory_row;

  assign counter_decoded = counter_of(spi_addr);
  assign memory_decoded  = memory_row_of(spi_addr);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_addr      <= '0;
      bus_write     <= 1'b0;
      bus_wdata     <= '0;
      bus_read      <= 1'b0;
      bus_group     <= G_NONE;
      bus_writable  <= 1'b0;
      counter_index <= '0;
      memory_row    <= '0;
      read_sel      <= '0;
    end else begin
      bus_addr      <= spi_addr;
      bus_write     <= spi_write;
      bus_wdata     <= spi_wdata;
      bus_read      <= spi_read;
      bus_group     <= group_of(spi_addr);
      bus_writable  <= writable(spi_addr);
      counter_index <= counter_decoded[4:0];
      read_sel      <= select_of(spi_addr);
      memory_row    <= memory_decoded[3:0];
      read_sel[S_COUNTER] <= !counter_decoded[5];
      read_sel[S_MEMORY]  <= !memory_decoded[4];
    end

  // READINESS
  // ctl_ready follows the ctl software reset through the same three stages
  // as the reset synchronizer of the unit logic, so it is never ahead of it.
  logic [2:0] ready_pipe;
  logic       ctl_ready;
  logic       est_ok;
  logic       cor_ok;
  logic       eth_ok;
  logic       mdio_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ready_pipe <= '0;
    else        ready_pipe <= {ready_pipe[1:0], !soft_reset[ST_CTL]};

  assign ctl_ready = &ready_pipe && !soft_reset[ST_CTL];
  assign est_ok    = est_up && !est_resend;
  assign cor_ok    = cor_up && !cor_resend;
  assign eth_ok    = eth_up && !eth_resend;

  function automatic cause_t refusal(group_t g, logic can_write, logic is_write);
    if (g == G_NONE || (is_write && !can_write))   return CAUSE_UNMAPPED;
    if (g == G_GLOBAL)                             return CAUSE_NONE;
    if (!ctl_ready)                                return CAUSE_NOT_READY;
    unique case (g)
      G_EST_CFG:   if (!est_ok)                    return CAUSE_NOT_READY;
                   else if (est_busy)              return CAUSE_BUSY;
      G_EST_STAT:  if (!est_ok)                    return CAUSE_NOT_READY;
      G_COR_CFG:   if (!cor_ok)                    return CAUSE_NOT_READY;
                   else if (cor_busy)              return CAUSE_BUSY;
      G_COR_STAT:  if (!cor_ok)                    return CAUSE_NOT_READY;
      G_UDP_CFG:   if (!eth_ok)                    return CAUSE_NOT_READY;
                   else if (eth_busy)              return CAUSE_BUSY;
      G_UDP_STAT:  if (!eth_ok)                    return CAUSE_NOT_READY;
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
      soft_reset <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      error      <= 1'b0;
      error_info <= '0;
    end else begin
      if (write_ok) begin
        unique case (bus_addr)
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
  logic [3:0]  lane;
  logic [jc_link_pkg::LINK_LANES-1:0][6:0] lane_delay;
  jc_link_pkg::link_cfg_t      link_fields;   // all but the lane delays

  assign lane = 4'(bus_addr - A_LINK_DELAY);

  // The lane delays sit outside the struct because Icarus cannot write a
  // struct member's element at a variable index.
  always_ff @(posedge clk or negedge unit_rst_n)
    if (!unit_rst_n)
      lane_delay <= '0;
    else if (write_ok && bus_addr >= A_LINK_DELAY && bus_addr < A_LINK_DELAY + 16'(jc_link_pkg::LINK_LANES))
      lane_delay[lane] <= bus_wdata[6:0];

  always_comb begin
    link_cfg            = link_fields;
    link_cfg.lane_delay = lane_delay;
  end

  always_ff @(posedge clk or negedge unit_rst_n)
    if (!unit_rst_n) begin
      link_fields  <= jc_link_pkg::LINK_CFG_DEFAULT;
      group_cfg    <= jc_group_pkg::GROUP_CFG_DEFAULT;
      est_cfg      <= jc_est_pkg::EST_CFG_DEFAULT;
      cor_cfg      <= jc_out_pkg::COR_CFG_DEFAULT;
      udp_cfg      <= jc_out_pkg::UDP_CFG_DEFAULT;
      phy_hold     <= 1'b0;
    end else begin
      link_fields.hold <= soft_reset[ST_LINK];
      if (write_ok) begin
        unique case (bus_addr)
          A_LINK_CONTROL:    link_fields.clock_timeout  <= bus_wdata[3:0];
          A_LINK_LOSS_LIMIT: {link_fields.header_error_limit, link_fields.lane_error_limit} <= bus_wdata[11:0];
          A_GROUP_TIMEOUT:   group_cfg.timeout       <= bus_wdata[15:0];
          A_CORR_ENERGY:     group_cfg.corr.energy_min     <= bus_wdata[21:0];
          A_CORR_PEAK:       {group_cfg.corr.margin_shift, group_cfg.corr.peak_min} <= {bus_wdata[17:16], bus_wdata[9:0]};
          A_CORR_SPREAD:     {group_cfg.corr.rho2_tol, group_cfg.corr.rho1_max} <= {bus_wdata[13:8], bus_wdata[5:0]};
          A_EST_LAMBDA:      est_cfg.lambda_shift    <= bus_wdata[4:0];
          A_EST_P_LOG2:      {est_cfg.p_init_log2, est_cfg.p_bound_log2} <= {bus_wdata[13:8], bus_wdata[5:0]};
          A_EST_HOLD:        est_cfg.hold_windows    <= bus_wdata[5:0];
          A_EST_LAG:         {est_cfg.reacq_windows, est_cfg.move_windows, est_cfg.move_threshold}
                               <= {bus_wdata[25:24], bus_wdata[17:16], bus_wdata[9:0]};
          A_COR_CONTROL:     {cor_cfg.repeat_gap, cor_cfg.enable, cor_cfg.repeat_enable}
                               <= {bus_wdata[31:16], bus_wdata[1:0]};
          A_UDP_CONTROL:     {udp_cfg.raw_chain, udp_cfg.raw_enable, udp_cfg.est_enable}
                               <= {bus_wdata[12:8], bus_wdata[1:0]};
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
          default: ;
        endcase
      end
    end

  always_comb begin
    est_write = 1'b0;
    cor_write = 1'b0;
    eth_write = 1'b0;
    unique case (bus_group)
      G_EST_CFG: est_write = write_ok;
      G_COR_CFG: cor_write = write_ok;
      G_UDP_CFG: eth_write = write_ok;
      default: ;
    endcase
  end

  // READBACK COPY
  // Rows 0 and 1 are global registers and keep their copy through the ctl
  // software reset.
  logic [31:0]            readback [MEMORY_ROWS];
  logic [MEMORY_ROWS-1:0] memory_valid;
  logic [1:0]             global_valid;
  logic [MEMORY_ROWS-1:2] unit_valid;
  logic                   memory_write;
  logic [31:0]            memory_reset;
  logic [31:0]            memory_data;

  assign memory_write = write_ok && read_sel[S_MEMORY];

  always_ff @(posedge clk)
    if (memory_write) readback[memory_row] <= bus_wdata & memory_mask(memory_row);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                 global_valid <= '0;
    else if (memory_write && memory_row < 4'd2) global_valid[memory_row[0]] <= 1'b1;

  always_ff @(posedge clk or negedge unit_rst_n)
    if (!unit_rst_n)                             unit_valid <= '0;
    else if (memory_write && memory_row >= 4'd2) unit_valid[memory_row] <= 1'b1;

  assign memory_valid = {unit_valid, global_valid};

  /* verilator lint_off UNUSEDSIGNAL */
  jc_group_pkg::group_cfg_t group_reset;
  jc_est_pkg::est_cfg_t     est_reset;
  jc_out_pkg::cor_cfg_t     cor_reset;
  jc_out_pkg::udp_cfg_t     udp_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign group_reset = jc_group_pkg::GROUP_CFG_DEFAULT;
  assign est_reset   = jc_est_pkg::EST_CFG_DEFAULT;
  assign cor_reset   = jc_out_pkg::COR_CFG_DEFAULT;
  assign udp_reset   = jc_out_pkg::UDP_CFG_DEFAULT;

  always_comb
    unique case (memory_row)
      4'd2:    memory_reset = {16'h0, group_reset.timeout};
      4'd3:    memory_reset = {10'h0, group_reset.corr.energy_min};
      4'd4:    memory_reset = {6'h0, est_reset.reacq_windows, 6'h0, est_reset.move_windows, 6'h0, est_reset.move_threshold};
      4'd5:    memory_reset = {cor_reset.repeat_gap, 14'h0, cor_reset.enable, cor_reset.repeat_enable};
      4'd6:    memory_reset = {16'h0, udp_reset.src_mac[47:32]};
      4'd7:    memory_reset = udp_reset.src_mac[31:0];
      4'd8:    memory_reset = {16'h0, udp_reset.dst_mac[47:32]};
      4'd9:    memory_reset = udp_reset.dst_mac[31:0];
      4'd10:   memory_reset = udp_reset.src_ip;
      4'd11:   memory_reset = udp_reset.dst_ip;
      4'd12:   memory_reset = {16'h0, udp_reset.src_port};
      4'd13:   memory_reset = {16'h0, udp_reset.est_port};
      4'd14:   memory_reset = {16'h0, udp_reset.raw_port};
      default: memory_reset = '0;
    endcase

  assign memory_data = memory_valid[memory_row] ? readback[memory_row] : memory_reset;

  // COUNTERS
  logic [31:0] count_data;

  jc_ctl_counters counters (
    .clk(clk), .rst_n(unit_rst_n),
    .est_update(est_update), .est_delta(est_delta), .cor_update(cor_update), .cor_delta(cor_delta),
    .ctl_event(ctl_event), .read_index(counter_index), .read_data(count_data)
  );

  logic [COUNTERS-1:0] counted;

  always_comb
    for (int i = 0; i < COUNTERS; i++)
      counted[i] = (est_update && est_delta[i] != '0) || (cor_update && cor_delta[i] != '0) || ctl_event[i];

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
  logic [8:0] health;

  assign health = {ref_lost, tdd_state[9], phy_int, link_stat.state == jc_link_pkg::RESTART_RUN, link_stat.locked,
                   link_stat.trained, link_stat.clock_present, eth_locked, ref_locked};

  always_comb begin
    irq_set                   = '0;
    irq_set[IRQ_REF_UNLOCK]   = !ref_locked;
    irq_set[IRQ_ETH_UNLOCK]   = !eth_locked;
    irq_set[IRQ_CLOCK_ABSENT] = !link_stat.clock_present;
    irq_set[IRQ_LINK_DOWN]    = link_stat.state != jc_link_pkg::RESTART_RUN;
    irq_set[IRQ_FRAME_UNLOCK] = !link_stat.locked;
    irq_set[IRQ_CRC_ERROR]    = counted[C_CRC_ERRORS];
    irq_set[IRQ_HDR_ERROR]    = counted[C_HDR_ERRORS];
    irq_set[IRQ_CUT_FRAME]    = counted[C_CUT_FRAMES];
    irq_set[IRQ_DROPPED]      = counted[C_DROP_BUSY] || counted[C_DROP_STALE] ||
                                counted[C_DROP_DUPLICATE] || counted[C_DROP_CARRIER] ||
                                counted[C_FAILED];
    irq_set[IRQ_LATE]         = counted[C_COR_LATE];
    irq_set[IRQ_PHY]          = phy_int;
    irq_set[IRQ_TDD]          = !tdd_state[9] || counted[C_MISALIGNED] || counted[C_MISSING];
    irq_set[IRQ_MDIO_DONE]    = mdio_done;
    irq_set[IRQ_HIST_MISSED]  = counted[C_HIST_MISSED];
    irq_set[IRQ_COMMIT_DONE]  = table_commit_done;
    irq_set[IRQ_REF_LOST]     = ref_lost;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) irq_drive <= 1'b0;
    else        irq_drive <= |(irq_status & irq_enable);

  // STATUS BYTE
  always_comb begin
    status_byte           = '0;
    status_byte[ST_LINK]  = !link_up || soft_reset[ST_LINK];   // the software reset holds the link unit in restart
    status_byte[ST_EST]   = !est_ok;
    status_byte[ST_CTL]   = !ctl_ready;
    status_byte[ST_COR]   = !cor_ok;
    status_byte[ST_ETH]   = !eth_ok;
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

  logic [7:0] group_pick;

  assign group_pick = group_state[bus_addr[2:0]];

  // The read data is an OR of the selected values, so the address compares
  // are done once in the decode stage.
  always_comb begin
    local_data = '0;
    if (read_sel[S_ID])               local_data = local_data | ID_VALUE;
    if (read_sel[S_VERSION])          local_data = local_data | VERSION_VALUE;
    if (read_sel[S_STATUS])           local_data = local_data | {24'h0, status_byte};
    if (read_sel[S_SOFT_RESET])       local_data = local_data | {27'h0, soft_reset};
    if (read_sel[S_IRQ_STATUS])       local_data = local_data | 32'(irq_status);
    if (read_sel[S_HEALTH])           local_data = local_data | {23'h0, health};
    if (read_sel[S_ERROR_INFO])       local_data = local_data | {12'h0, error_info};
    if (read_sel[S_LINK_CONTROL])     local_data = local_data | {28'h0, link_cfg.clock_timeout};
    if (read_sel[S_LINK_LOSS_LIMIT])  local_data = local_data | {20'h0, link_cfg.header_error_limit, link_cfg.lane_error_limit};
    if (read_sel[S_LINK_STATUS])      local_data = local_data | {21'h0, link_stat.skew_unfit, link_stat.skew_range,
                               link_stat.frame_slip, link_stat.locked, link_stat.trained, link_stat.clock_present,
                               link_stat.state};
    if (read_sel[S_LINK_SLIPS])       local_data = local_data | {8'h0, link_stat.skew_range, link_stat.frame_slip,
                               link_stat.lane_slip};
    if (read_sel[S_CORR_PEAK])        local_data = local_data | {14'h0, group_cfg.corr.margin_shift, 6'h0, group_cfg.corr.peak_min};
    if (read_sel[S_CORR_SPREAD])      local_data = local_data | {18'h0, group_cfg.corr.rho2_tol, 2'h0, group_cfg.corr.rho1_max};
    if (read_sel[S_EST_LAMBDA])       local_data = local_data | {27'h0, est_cfg.lambda_shift};
    if (read_sel[S_EST_P_LOG2])       local_data = local_data | {18'h0, est_cfg.p_init_log2, 2'h0, est_cfg.p_bound_log2};
    if (read_sel[S_EST_HOLD])         local_data = local_data | {26'h0, est_cfg.hold_windows};
    if (read_sel[S_TDD_STATUS])       local_data = local_data | {12'h0, tdd_state[3:0], 3'h0, tdd_state[8:4], 7'h0, tdd_state[9]};
    if (read_sel[S_COR_KNOWN])        local_data = local_data | cor_state[79:48];
    if (read_sel[S_COR_SENT])         local_data = local_data | {16'h0, cor_state[47:32]};
    if (read_sel[S_COR_REPEATS])      local_data = local_data | {16'h0, cor_state[31:16]};
    if (read_sel[S_COR_DROPS])        local_data = local_data | {16'h0, cor_state[15:0]};
    if (read_sel[S_UDP_CONTROL])      local_data = local_data | {19'h0, udp_cfg.raw_chain, 6'h0, udp_cfg.raw_enable, udp_cfg.est_enable};
    if (read_sel[S_UDP_STATUS])       local_data = local_data | {31'h0, udp_state[80]};
    if (read_sel[S_UDP_EST_SENT])     local_data = local_data | {16'h0, udp_state[79:64]};
    if (read_sel[S_UDP_RAW_SENT])     local_data = local_data | {16'h0, udp_state[63:48]};
    if (read_sel[S_UDP_EST_DROPPED])  local_data = local_data | {16'h0, udp_state[47:32]};
    if (read_sel[S_UDP_RAW_DROPPED])  local_data = local_data | {16'h0, udp_state[31:16]};
    if (read_sel[S_UDP_REC_DROPPED])  local_data = local_data | {16'h0, udp_state[15:0]};
    if (read_sel[S_MDIO_STATUS])      local_data = local_data | {mdio_busy, 15'h0, mdio_rdata};
    if (read_sel[S_PHY_CONTROL])      local_data = local_data | {31'h0, phy_hold};
    if (read_sel[S_TABLE_STATUS])     local_data = local_data | {27'h0, table_state, table_busy};
    if (read_sel[S_HIST_STATE])       local_data = local_data | {20'h0, hist_state};
    if (read_sel[S_LANE_DELAY])       local_data = local_data | {25'h0, lane_delay[lane]};
    if (read_sel[S_GROUP_STATE])
      local_data = local_data | {20'h0, group_pick[3:0], 4'h0, group_pick[7:4]};
    if (read_sel[S_MEMORY])           local_data = local_data | memory_data;
    if (read_sel[S_COUNTER])          local_data = local_data | count_data;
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
