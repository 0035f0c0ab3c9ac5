// Register file of the tree beside an earlier copy, random requests and inputs, every output compared.
module tb_ctl_regs_lockstep;
  import jc_pkg::*;
  import jc_ctl_pkg::*;

  // SIGNALS
  logic clk = 1'b0;
  logic                              rst_n;
  logic                              unit_rst_n;
  logic [15:0]                       spi_addr;
  logic                              spi_write;
  logic [31:0]                       spi_wdata;
  logic                              spi_read;
  logic                              spi_error;
  cause_t                            spi_error_cause;
  logic [15:0]                       spi_error_addr;
  logic                              spi_error_write;
  logic                              link_up;
  logic                              est_up;
  logic                              cor_up;
  logic                              eth_up;
  logic                              est_resend;
  logic                              cor_resend;
  logic                              eth_resend;
  logic                              est_busy;
  logic                              cor_busy;
  logic                              eth_busy;
  jc_link_pkg::link_stat_t           link_stat;
  logic                              ref_locked;
  logic                              eth_locked;
  logic                              ref_lost;
  logic                              phy_int;
  logic [GROUPS-1:0][7:0]            group_state;
  logic [9:0]                        tdd_state;
  logic [79:0]                       cor_state;
  logic [80:0]                       udp_state;
  logic                              est_update;
  logic [COUNTERS-1:0][7:0]          est_delta;
  logic                              cor_update;
  logic [COUNTERS-1:0][7:0]          cor_delta;
  logic [COUNTERS-1:0]               ctl_event;
  logic                              table_rdone;
  logic [31:0]                       table_rdata;
  logic                              table_busy;
  logic [3:0]                        table_state;
  logic                              table_commit_done;
  logic                              hist_rdone;
  logic [31:0]                       hist_rdata;
  logic [11:0]                       hist_state;
  logic                              mdio_in;
  logic                              bus_rdone, bus_rdone_ref;
  logic [31:0]                       bus_rdata, bus_rdata_ref;
  cause_t                            bus_rcause, bus_rcause_ref;
  logic [7:0]                        status_byte, status_byte_ref;
  logic [4:0]                        soft_reset, soft_reset_ref;
  logic                              est_write, est_write_ref;
  logic                              cor_write, cor_write_ref;
  logic                              eth_write, eth_write_ref;
  jc_link_pkg::link_cfg_t            link_cfg, link_cfg_ref;
  jc_group_pkg::group_cfg_t          group_cfg, group_cfg_ref;
  jc_est_pkg::est_cfg_t              est_cfg, est_cfg_ref;
  jc_out_pkg::cor_cfg_t              cor_cfg, cor_cfg_ref;
  jc_out_pkg::udp_cfg_t              udp_cfg, udp_cfg_ref;
  logic                              table_write, table_write_ref;
  logic                              table_read, table_read_ref;
  logic                              table_read_active, table_read_active_ref;
  logic [5:0]                        table_addr, table_addr_ref;
  logic [31:0]                       table_wdata, table_wdata_ref;
  logic                              table_commit, table_commit_ref;
  logic                              hist_read, hist_read_ref;
  logic [4:0]                        hist_chain, hist_chain_ref;
  logic [4:0]                        hist_record, hist_record_ref;
  logic [1:0]                        hist_word, hist_word_ref;
  logic                              mdc, mdc_ref;
  logic                              mdio_out, mdio_out_ref;
  logic                              mdio_oe, mdio_oe_ref;
  logic                              phy_reset_n, phy_reset_n_ref;
  logic                              irq_drive, irq_drive_ref;

  always #8 clk = ~clk;

  jc_ctl_regs dut (
    .clk,
    .rst_n,
    .unit_rst_n,
    .spi_addr,
    .spi_write,
    .spi_wdata,
    .spi_read,
    .bus_rdone,
    .bus_rdata,
    .bus_rcause,
    .spi_error,
    .spi_error_cause,
    .spi_error_addr,
    .spi_error_write,
    .status_byte,
    .soft_reset,
    .link_up,
    .est_up,
    .cor_up,
    .eth_up,
    .est_resend,
    .cor_resend,
    .eth_resend,
    .est_busy,
    .cor_busy,
    .eth_busy,
    .est_write,
    .cor_write,
    .eth_write,
    .link_cfg,
    .group_cfg,
    .est_cfg,
    .cor_cfg,
    .udp_cfg,
    .link_stat,
    .ref_locked,
    .eth_locked,
    .ref_lost,
    .phy_int,
    .group_state,
    .tdd_state,
    .cor_state,
    .udp_state,
    .est_update,
    .est_delta,
    .cor_update,
    .cor_delta,
    .ctl_event,
    .table_write,
    .table_read,
    .table_read_active,
    .table_addr,
    .table_wdata,
    .table_rdone,
    .table_rdata,
    .table_commit,
    .table_busy,
    .table_state,
    .table_commit_done,
    .hist_read,
    .hist_chain,
    .hist_record,
    .hist_word,
    .hist_rdone,
    .hist_rdata,
    .hist_state,
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in,
    .phy_reset_n,
    .irq_drive
  );

  jc_ctl_regs_ref reference (
    .clk,
    .rst_n,
    .unit_rst_n,
    .spi_addr,
    .spi_write,
    .spi_wdata,
    .spi_read,
    .bus_rdone(bus_rdone_ref),
    .bus_rdata(bus_rdata_ref),
    .bus_rcause(bus_rcause_ref),
    .spi_error,
    .spi_error_cause,
    .spi_error_addr,
    .spi_error_write,
    .status_byte(status_byte_ref),
    .soft_reset(soft_reset_ref),
    .link_up,
    .est_up,
    .cor_up,
    .eth_up,
    .est_resend,
    .cor_resend,
    .eth_resend,
    .est_busy,
    .cor_busy,
    .eth_busy,
    .est_write(est_write_ref),
    .cor_write(cor_write_ref),
    .eth_write(eth_write_ref),
    .link_cfg(link_cfg_ref),
    .group_cfg(group_cfg_ref),
    .est_cfg(est_cfg_ref),
    .cor_cfg(cor_cfg_ref),
    .udp_cfg(udp_cfg_ref),
    .link_stat,
    .ref_locked,
    .eth_locked,
    .ref_lost,
    .phy_int,
    .group_state,
    .tdd_state,
    .cor_state,
    .udp_state,
    .est_update,
    .est_delta,
    .cor_update,
    .cor_delta,
    .ctl_event,
    .table_write(table_write_ref),
    .table_read(table_read_ref),
    .table_read_active(table_read_active_ref),
    .table_addr(table_addr_ref),
    .table_wdata(table_wdata_ref),
    .table_rdone,
    .table_rdata,
    .table_commit(table_commit_ref),
    .table_busy,
    .table_state,
    .table_commit_done,
    .hist_read(hist_read_ref),
    .hist_chain(hist_chain_ref),
    .hist_record(hist_record_ref),
    .hist_word(hist_word_ref),
    .hist_rdone,
    .hist_rdata,
    .hist_state,
    .mdc(mdc_ref),
    .mdio_out(mdio_out_ref),
    .mdio_oe(mdio_oe_ref),
    .mdio_in,
    .phy_reset_n(phy_reset_n_ref),
    .irq_drive(irq_drive_ref)
  );

  // ADDRESSES
  // Every register and window start, one word past each window, and the
  // first word past each block.
  localparam int          ADDRESS_COUNT = 90;
  localparam logic [15:0] ADDRESSES [ADDRESS_COUNT] = '{
    A_ID, A_VERSION, A_STATUS, A_SOFT_RESET, A_IRQ_ENABLE, A_IRQ_STATUS, A_HEALTH, A_SCRATCH,
    A_ERROR_INFO, 16'h0009, A_LINK_CONTROL, A_LINK_LOSS_LIMIT, A_LINK_STATUS, A_LINK_SLIPS,
    A_LINK_DELAY, A_LINK_DELAY + 16'd5, A_LINK_DELAY + 16'd10, A_LINK_DELAY + 16'd11,
    A_LINK_CRC_ERRORS, A_LINK_CRC_ERRORS + 16'd6, A_LINK_CRC_ERRORS + 16'd7,
    A_GROUP_TIMEOUT, A_CORR_ENERGY, A_CORR_PEAK, A_CORR_SPREAD, 16'h0204,
    A_GROUP_ACCEPTED, A_GROUP_ACCEPTED + 16'd8, A_GROUP_ACCEPTED + 16'd9,
    A_GROUP_STATE, A_GROUP_STATE + 16'd7, A_GROUP_STATE + 16'd8,
    A_EST_LAMBDA, A_EST_P_LOG2, A_EST_HOLD, A_EST_LAG, 16'h0284,
    A_REC_UPDATED, A_REC_UPDATED + 16'd6, A_REC_UPDATED + 16'd7, A_EST_REACQS, A_EST_LAG_MOVES,
    A_COR_CONTROL, 16'h0301, A_TDD_STATUS, A_COR_KNOWN, A_COR_SENT, A_COR_REPEATS, A_COR_LATE,
    A_COR_DROPS, A_TDD_MISALIGNED, A_TDD_MISSING, A_COR_UNTIMED, 16'h0317,
    A_UDP_CONTROL, A_UDP_SRC_MAC_HI, A_UDP_SRC_MAC_LO, A_UDP_DST_MAC_HI, A_UDP_DST_MAC_LO,
    A_UDP_SRC_IP, A_UDP_DST_IP, A_UDP_SRC_PORT, A_UDP_EST_PORT, A_UDP_RAW_PORT, A_UDP_STATUS,
    16'h040B, A_UDP_EST_SENT, A_UDP_EST_DROPPED, A_UDP_RAW_SENT, A_UDP_RAW_DROPPED,
    A_UDP_REC_DROPPED, 16'h0415, A_MDIO_COMMAND, A_MDIO_STATUS, A_PHY_CONTROL, 16'h0503,
    A_TABLE_COMMIT, A_TABLE_STATUS, 16'h0602, A_HIST_MISSED, A_HIST_STATE, 16'h0702,
    A_TABLE_SHADOW, A_TABLE_SHADOW + 16'd63, A_TABLE_ACTIVE, A_TABLE_ACTIVE + 16'd63,
    A_TABLE_ACTIVE + 16'd64, A_HISTORY, A_HISTORY + 16'h0FFF, A_HISTORY + 16'h1000
  };

  function automatic logic [31:0] word();
    unique case ($urandom_range(3))
      0:       return '0;
      1:       return '1;
      default: return $urandom;
    endcase
  endfunction

  // STIMULUS
  // Inputs change at the falling edge. The two resets are pulsed now and
  // then, and the domains are mostly up so that most writes are taken.
  int unsigned cycles;
  int unsigned compared = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;
    rst_n = 1'b0;
    unit_rst_n = 1'b0;
    spi_addr = '0; spi_write = 1'b0; spi_wdata = '0; spi_read = 1'b0;
    spi_error = 1'b0; spi_error_cause = CAUSE_NONE; spi_error_addr = '0; spi_error_write = 1'b0;
    link_up = 1'b1; est_up = 1'b1; cor_up = 1'b1; eth_up = 1'b1;
    est_resend = 1'b0; cor_resend = 1'b0; eth_resend = 1'b0;
    est_busy = 1'b0; cor_busy = 1'b0; eth_busy = 1'b0;
    link_stat = '0; ref_locked = 1'b1; eth_locked = 1'b1; ref_lost = 1'b0; phy_int = 1'b0;
    group_state = '0; tdd_state = '0; cor_state = '0; udp_state = '0;
    est_update = 1'b0; est_delta = '0; cor_update = 1'b0; cor_delta = '0; ctl_event = '0;
    table_rdone = 1'b0; table_rdata = '0; table_busy = 1'b0; table_state = '0; table_commit_done = 1'b0;
    hist_rdone = 1'b0; hist_rdata = '0; hist_state = '0; mdio_in = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    unit_rst_n = 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      rst_n      = $urandom_range(20000) != 0;
      unit_rst_n = rst_n && $urandom_range(5000) != 0;

      spi_addr  = $urandom_range(9) == 0 ? 16'($urandom) : ADDRESSES[$urandom_range(ADDRESS_COUNT - 1)];
      spi_write = $urandom_range(3) == 0;
      spi_read  = !spi_write && $urandom_range(3) == 0;
      spi_wdata = word();
      writes   += int'(spi_write);
      reads    += int'(spi_read);

      spi_error       = $urandom_range(63) == 0;
      spi_error_cause = cause_t'($urandom_range(6));
      spi_error_addr  = 16'($urandom);
      spi_error_write = 1'($urandom);

      link_up    = $urandom_range(99) != 0;
      est_up     = $urandom_range(99) != 0;
      cor_up     = $urandom_range(99) != 0;
      eth_up     = $urandom_range(99) != 0;
      est_resend = $urandom_range(99) == 0;
      cor_resend = $urandom_range(99) == 0;
      eth_resend = $urandom_range(99) == 0;
      est_busy   = $urandom_range(7) == 0;
      cor_busy   = $urandom_range(7) == 0;
      eth_busy   = $urandom_range(7) == 0;

      link_stat  = $bits(link_stat)'({$urandom, $urandom, $urandom, $urandom});
      ref_locked = $urandom_range(99) != 0;
      eth_locked = $urandom_range(99) != 0;
      ref_lost   = $urandom_range(999) == 0;
      phy_int    = $urandom_range(99) == 0;
      if ($urandom_range(15) == 0) begin
        group_state = {$urandom, $urandom};
        tdd_state   = 10'($urandom);
        cor_state   = {$urandom, $urandom, $urandom};
        udp_state   = {$urandom, $urandom, $urandom};
      end

      est_update = $urandom_range(63) == 0;
      if (est_update) for (int i = 0; i < COUNTERS; i++) est_delta[i] = 8'($urandom);
      cor_update = $urandom_range(63) == 0;
      if (cor_update) for (int i = 0; i < COUNTERS; i++) cor_delta[i] = 8'($urandom);
      ctl_event = COUNTERS'($urandom) & COUNTERS'($urandom) & COUNTERS'($urandom);

      table_rdone       = $urandom_range(3) == 0;
      table_rdata       = $urandom;
      table_busy        = $urandom_range(7) == 0;
      table_state       = 4'($urandom);
      table_commit_done = $urandom_range(31) == 0;
      hist_rdone        = $urandom_range(3) == 0;
      hist_rdata        = $urandom;
      hist_state        = 12'($urandom);
      mdio_in           = 1'($urandom);
    end

    $display("lockstep: %0d cycles compared, %0d writes, %0d reads", compared, writes, reads);
    $display("PASS tb_ctl_regs_lockstep");
    $finish;
  end

  // COMPARE
  initial $display("lockstep: reference bound in %m");

  always @(posedge clk) begin
    compared++;
    if (bus_rdone !== bus_rdone_ref) $fatal(1, "lockstep: bus_rdone differs at cycle %0d: %h, reference %h", compared, bus_rdone, bus_rdone_ref);
    if (bus_rdata !== bus_rdata_ref) $fatal(1, "lockstep: bus_rdata differs at cycle %0d: %h, reference %h", compared, bus_rdata, bus_rdata_ref);
    if (bus_rcause !== bus_rcause_ref) $fatal(1, "lockstep: bus_rcause differs at cycle %0d: %h, reference %h", compared, bus_rcause, bus_rcause_ref);
    if (status_byte !== status_byte_ref) $fatal(1, "lockstep: status_byte differs at cycle %0d: %h, reference %h", compared, status_byte, status_byte_ref);
    if (soft_reset !== soft_reset_ref) $fatal(1, "lockstep: soft_reset differs at cycle %0d: %h, reference %h", compared, soft_reset, soft_reset_ref);
    if (est_write !== est_write_ref) $fatal(1, "lockstep: est_write differs at cycle %0d: %h, reference %h", compared, est_write, est_write_ref);
    if (cor_write !== cor_write_ref) $fatal(1, "lockstep: cor_write differs at cycle %0d: %h, reference %h", compared, cor_write, cor_write_ref);
    if (eth_write !== eth_write_ref) $fatal(1, "lockstep: eth_write differs at cycle %0d: %h, reference %h", compared, eth_write, eth_write_ref);
    if (link_cfg !== link_cfg_ref) $fatal(1, "lockstep: link_cfg differs at cycle %0d: %h, reference %h", compared, link_cfg, link_cfg_ref);
    if (group_cfg !== group_cfg_ref) $fatal(1, "lockstep: group_cfg differs at cycle %0d: %h, reference %h", compared, group_cfg, group_cfg_ref);
    if (est_cfg !== est_cfg_ref) $fatal(1, "lockstep: est_cfg differs at cycle %0d: %h, reference %h", compared, est_cfg, est_cfg_ref);
    if (cor_cfg !== cor_cfg_ref) $fatal(1, "lockstep: cor_cfg differs at cycle %0d: %h, reference %h", compared, cor_cfg, cor_cfg_ref);
    if (udp_cfg !== udp_cfg_ref) $fatal(1, "lockstep: udp_cfg differs at cycle %0d: %h, reference %h", compared, udp_cfg, udp_cfg_ref);
    if (table_write !== table_write_ref) $fatal(1, "lockstep: table_write differs at cycle %0d: %h, reference %h", compared, table_write, table_write_ref);
    if (table_read !== table_read_ref) $fatal(1, "lockstep: table_read differs at cycle %0d: %h, reference %h", compared, table_read, table_read_ref);
    if (table_read_active !== table_read_active_ref) $fatal(1, "lockstep: table_read_active differs at cycle %0d: %h, reference %h", compared, table_read_active, table_read_active_ref);
    if (table_addr !== table_addr_ref) $fatal(1, "lockstep: table_addr differs at cycle %0d: %h, reference %h", compared, table_addr, table_addr_ref);
    if (table_wdata !== table_wdata_ref) $fatal(1, "lockstep: table_wdata differs at cycle %0d: %h, reference %h", compared, table_wdata, table_wdata_ref);
    if (table_commit !== table_commit_ref) $fatal(1, "lockstep: table_commit differs at cycle %0d: %h, reference %h", compared, table_commit, table_commit_ref);
    if (hist_read !== hist_read_ref) $fatal(1, "lockstep: hist_read differs at cycle %0d: %h, reference %h", compared, hist_read, hist_read_ref);
    if (hist_chain !== hist_chain_ref) $fatal(1, "lockstep: hist_chain differs at cycle %0d: %h, reference %h", compared, hist_chain, hist_chain_ref);
    if (hist_record !== hist_record_ref) $fatal(1, "lockstep: hist_record differs at cycle %0d: %h, reference %h", compared, hist_record, hist_record_ref);
    if (hist_word !== hist_word_ref) $fatal(1, "lockstep: hist_word differs at cycle %0d: %h, reference %h", compared, hist_word, hist_word_ref);
    if (mdc !== mdc_ref) $fatal(1, "lockstep: mdc differs at cycle %0d: %h, reference %h", compared, mdc, mdc_ref);
    if (mdio_out !== mdio_out_ref) $fatal(1, "lockstep: mdio_out differs at cycle %0d: %h, reference %h", compared, mdio_out, mdio_out_ref);
    if (mdio_oe !== mdio_oe_ref) $fatal(1, "lockstep: mdio_oe differs at cycle %0d: %h, reference %h", compared, mdio_oe, mdio_oe_ref);
    if (phy_reset_n !== phy_reset_n_ref) $fatal(1, "lockstep: phy_reset_n differs at cycle %0d: %h, reference %h", compared, phy_reset_n, phy_reset_n_ref);
    if (irq_drive !== irq_drive_ref) $fatal(1, "lockstep: irq_drive differs at cycle %0d: %h, reference %h", compared, irq_drive, irq_drive_ref);
  end

endmodule
