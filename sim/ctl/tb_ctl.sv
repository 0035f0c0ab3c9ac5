// Development smoke testbench of jc_ctl, driving SPI at 10 MHz.
`timescale 1ps / 1ps

module tb_ctl;
  import jc_pkg::*;
  import jc_clocks_pkg::*;
  import jc_ctl_pkg::*;

  // CLOCKS
  logic ctl_clk = 0, est_clk = 0, cor_clk = 0, eth_clk = 0;

  logic ctl_stop = 0;                  // holds ctl_clk low, as an unlocked PLL may

  always #8138 ctl_clk = !ctl_clk && !ctl_stop;     // 61.44 MHz
  always #5425 est_clk = !est_clk;     // 92.16 MHz
  always #4069 cor_clk = !cor_clk;     // 122.88 MHz
  always #4000 eth_clk = !eth_clk;     // 125 MHz

  // RESETS
  // Each domain reset is asserted at once and released in its own clock, as
  // the clock and reset unit does. The board reset and the reference PLL
  // lock reset every domain, the forces one domain alone.
  logic por_n = 0;
  logic board_reset_n = 1, ref_locked = 1;
  logic ctl_force = 0, est_force = 0, cor_force = 0, link_force = 0, eth_force = 0;
  logic ctl_rst_n, est_rst_n, cor_rst_n, link_rst_n, eth_rst_n;
  logic est_soft_reset, cor_soft_reset, eth_soft_reset;
  logic sources_n;

  jc_link_pkg::link_cfg_t link_cfg;

  assign sources_n = por_n && board_reset_n && ref_locked;

  jc_reset_sync rs_ctl (.clk(ctl_clk), .arst_n(sources_n && !ctl_force), .rst_n(ctl_rst_n));
  jc_reset_sync rs_est (.clk(est_clk), .arst_n(sources_n && !est_soft_reset && !est_force), .rst_n(est_rst_n));
  jc_reset_sync rs_cor (.clk(cor_clk), .arst_n(sources_n && !cor_soft_reset && !cor_force), .rst_n(cor_rst_n));
  jc_reset_sync rs_link (.clk(est_clk), .arst_n(sources_n && !link_cfg.hold && !link_force), .rst_n(link_rst_n));
  jc_reset_sync rs_eth (.clk(eth_clk), .arst_n(sources_n && !eth_soft_reset && !eth_force), .rst_n(eth_rst_n));

  // DUT
  logic spi_sck = 0, spi_cs_n = 1, spi_mosi = 0;
  logic spi_miso, spi_miso_oe, irq_drive;
  logic mdc, mdio_out, mdio_oe, phy_reset_n;
  logic phy_int_n = 1;
  logic phy_drive = 0, phy_bit = 1;
  logic mdio_line;

  assign mdio_line = mdio_oe ? mdio_out : (phy_drive ? phy_bit : 1'b1);

  jc_link_pkg::link_stat_t link_stat = '0;
  clocks_stat_t            clocks_stat = '0;
  dfr_bus_t                dfr = '0;
  jc_group_pkg::group_cfg_t  group_cfg;
  jc_est_pkg::est_cfg_t    est_cfg;
  jc_group_pkg::group_stat_t [GROUPS-1:0] group_stat = '0;
  jc_est_pkg::est_stat_t   [GROUPS-1:0] est_stat = '0;
  logic [GROUPS-1:0]       job_start = '0, job_done = '0, cfg_req = '0, cfg_ack;
  logic [GROUPS-1:0][4:0]  cfg_chain = '0;
  cfg_row_t                cfg_row;
  est_rec_t                rec = '0;
  logic                    rec_valid = 0;
  jc_out_pkg::udp_cfg_t    udp_cfg;
  jc_out_pkg::udp_stat_t   udp_stat = '0;
  logic                    radio_frame = 0;
  tdd_time_t               tdd;
  jc_out_pkg::cor_cfg_t    cor_cfg;
  jc_out_pkg::cor_stat_t   cor_stat = '0;
  logic                    cor_late;

  jc_ctl dut (
    .ctl_clk, .ctl_rst_n, .est_clk, .est_rst_n, .cor_clk, .cor_rst_n, .eth_clk, .eth_rst_n,
    .link_rst_n, .est_soft_reset, .cor_soft_reset, .eth_soft_reset,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe, .irq_drive,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_line), .phy_reset_n, .phy_int_n,
    .ref_pll_locked(ref_locked), .eth_pll_locked(1'b1), .clocks_stat,
    .link_cfg, .link_stat, .dfr, .group_cfg, .group_stat, .est_cfg, .est_stat,
    .job_start, .job_done, .cfg_req, .cfg_chain, .cfg_ack, .cfg_row,
    .rec, .rec_valid, .udp_cfg, .udp_stat,
    .radio_frame, .tdd, .cor_cfg, .cor_stat, .cor_late
  );

  // CHECKING
  int  failures = 0;
  int  checks = 0;
  bit  plant;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (plant && what == "ID") want = ~want;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %08h, want %08h at %0t ns", what, got, want, $time / 1000);
    end
  endtask

  // SPI MASTER
  logic [7:0] last_status;

  task automatic spi_xfer(input logic [7:0] tx[], output logic [7:0] rx[]);
    rx = new[tx.size()];
    spi_cs_n = 0;
    #100ns;
    foreach (tx[i])
      for (int b = 7; b >= 0; b--) begin
        spi_mosi = tx[i][b];
        #50ns;
        spi_sck  = 1;
        rx[i][b] = spi_miso;
        #50ns;
        spi_sck  = 0;
      end
    #50ns;
    spi_cs_n = 1;
    #200ns;
    last_status = rx[0];
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] words[]);
    logic [7:0] tx[], rx[];
    tx = new[3 + 4 * words.size()];
    tx[0] = CMD_WRITE;
    tx[1] = addr[15:8];
    tx[2] = addr[7:0];
    foreach (words[j])
      for (int k = 0; k < 4; k++) tx[3 + 4*j + k] = words[j][31 - 8*k -: 8];
    spi_xfer(tx, rx);
  endtask

  task automatic spi_read(input logic [15:0] addr, input int count, output logic [31:0] words[]);
    logic [7:0] tx[], rx[];
    tx = new[4 + 4 * count];
    foreach (tx[i]) tx[i] = 8'h00;
    tx[0] = CMD_READ;
    tx[1] = addr[15:8];
    tx[2] = addr[7:0];
    spi_xfer(tx, rx);
    words = new[count];
    foreach (words[j])
      for (int k = 0; k < 4; k++) words[j][31 - 8*k -: 8] = rx[4 + 4*j + k];
  endtask

  task automatic write1(input logic [15:0] addr, input logic [31:0] data);
    spi_write(addr, '{data});
  endtask

  task automatic read1(input logic [15:0] addr, output logic [31:0] data);
    logic [31:0] words[];
    spi_read(addr, 1, words);
    data = words[0];
  endtask

  task automatic clear_error();
    write1(A_STATUS, 32'h80);
  endtask

  // Pieces of a frame, for frames cut by a reset
  task automatic spi_select();
    spi_cs_n = 0;
    #100ns;
  endtask

  task automatic spi_shift(input logic [63:0] bits, input int count);
    for (int b = count - 1; b >= 0; b--) begin
      spi_mosi = bits[b];
      #50ns;
      spi_sck  = 1;
      #50ns;
      spi_sck  = 0;
    end
  endtask

  task automatic spi_deselect();
    #50ns;
    spi_cs_n = 1;
    #200ns;
  endtask

  // EST SIDE DRIVERS
  task automatic fetch_row(input int g, input int chain, output cfg_row_t row);
    @(negedge est_clk);
    cfg_req[g] = 1'b1;
    cfg_chain[g] = 5'(chain);
    @(negedge est_clk);
    cfg_req[g] = 1'b0;
    while (!cfg_ack[g]) @(negedge est_clk);
    row = cfg_row;
  endtask

  task automatic send_correction(input logic [15:0] event_id);
    @(negedge cor_clk);
    cor_stat.sent        = 1'b1;
    cor_stat.sent_event  = event_id;
    cor_stat.fresh_count = cor_stat.fresh_count + 16'd1;
    @(negedge cor_clk);
    cor_stat.sent        = 1'b0;
  endtask

  task automatic push_record(input int chain, input logic [15:0] event_id);
    @(negedge est_clk);
    rec.chain = 5'(chain);
    rec.event_id = event_id;
    rec.gain = 16'(chain * 256 + event_id);
    rec.phase = 16'h1000 + event_id;
    rec.delay = 16'h2000 + event_id;
    rec.flags = 8'h21;
    rec_valid = 1'b1;
    @(negedge est_clk);
    rec_valid = 1'b0;
  endtask

  // RADIO FRAME
  // Pulses two cor_clk periods wide, counted in cor_clk so that the next one
  // can be placed on the exact frame boundary.
  int cor_count = 0;
  int pulse_at = 0;

  always @(posedge cor_clk) cor_count++;

  task automatic radio_pulse();
    @(negedge cor_clk);
    radio_frame = 1'b1;
    pulse_at    = cor_count;
    repeat (2) @(negedge cor_clk);
    radio_frame = 1'b0;
  endtask

  // PHY MODEL
  // Answers clause 22 reads with 0xBEEF, driving after each MDC rising edge.
  initial begin
    int ones = 0;
    int index = -1;
    logic [12:0] head = '0;
    logic [15:0] answer = 16'hBEEF;
    forever begin
      @(posedge mdc);
      if (index < 0) begin
        if (mdio_line) ones++;
        else if (ones >= 32) index = 1;
        else ones = 0;
      end else begin
        index++;
        if (index <= 14) head = {head[11:0], mdio_line};
        #20ns;
        if (index == 15 && head[11:10] == 2'b10) begin
          phy_drive = 1;
          phy_bit   = 1'b0;
        end else if (index >= 16 && index <= 31 && phy_drive) begin
          phy_bit = answer[31 - index];
        end else if (index == 32) begin
          phy_drive = 0;
          index     = -1;
          ones      = 0;
        end
      end
    end
  end

  // FETCH TIME MONITOR
  // Longest wait of the SPI target for read data, in ctl_clk cycles.
  int fetch_cycles = 0, fetch_worst = 0;
  bit fetching = 0;

  always @(posedge ctl_clk) begin
    if (dut.bus_read) begin
      fetching     = 1;
      fetch_cycles = 0;
    end else if (fetching) begin
      fetch_cycles++;
    end
    if (dut.bus_rdone && fetching) begin
      fetching = 0;
      if (fetch_cycles > fetch_worst) fetch_worst = fetch_cycles;
    end
  end

  // RESET TIMING MONITOR
  // Reports how many ctl_clk cycles after the est reset ended each register
  // write was decided, for the accesses placed right after a reset.
  int since_est = 1000, since_cor = 1000, since_eth = 1000;
  int est_ready_cycles = -1, cor_ready_cycles = -1;

  always @(posedge ctl_clk) begin
    since_est = est_rst_n ? since_est + 1 : 0;
    since_cor = cor_rst_n ? since_cor + 1 : 0;
    since_eth = eth_rst_n ? since_eth + 1 : 0;
    if (dut.regs.bus_write && eth_rst_n && since_eth < 20)
      $display("write to %04h decided %0d ctl cycles after eth reset ended", dut.regs.bus_addr, since_eth);
    if (dut.regs.bus_write && est_rst_n && since_est < 20)
      $display("write to %04h decided %0d ctl cycles after est reset ended", dut.regs.bus_addr, since_est);
    if (dut.regs.bus_write && cor_rst_n && since_cor < 20)
      $display("write to %04h decided %0d ctl cycles after cor reset ended", dut.regs.bus_addr, since_cor);
    if (dut.regs.est_ok && est_ready_cycles < 0 && since_est < 100) est_ready_cycles = since_est;
    if (!dut.regs.est_ok) est_ready_cycles = -1;
    if (dut.regs.cor_ok && cor_ready_cycles < 0 && since_cor < 100) cor_ready_cycles = since_cor;
    if (!dut.regs.cor_ok) cor_ready_cycles = -1;
  end

  // FRAMES CUT BY A RESET
  // A board reset (source 0) or a reference PLL unlock (source 1) resets
  // every domain. In source 2 ctl_clk stops 20 ns into the unlock and starts
  // again as the lock returns, so only the three edges before the release
  // can update the pin synchronizers. The host cannot see any of these
  // resets, so it may go on clocking a frame whose CS is still low. Nothing may be taken until CS has risen, but a frame whose
  // CS falls in the first ctl_clk cycle after ctl_rst_n rises, or later, must
  // be taken. SCRATCH shows which writes were taken, and its reset value is 0.
  task automatic reset_pulse(input int source);
    case (source)
      0: begin
        board_reset_n = 0;
        #300ns board_reset_n = 1;
      end
      1: begin
        ref_locked = 0;
        #1us ref_locked = 1;
      end
      default: begin
        ref_locked = 0;
        #20ns ctl_stop = 1;
        #980ns;
        ctl_stop   = 0;
        ref_locked = 1;
      end
    endcase
  endtask

  task automatic cut_frames(input int source);
    string       what;
    logic [31:0] value;

    what = source == 0 ? "board reset" : source == 1 ? "PLL unlock" : "PLL unlock with ctl_clk stopped";

    // Rest of a cut burst
    // The reset comes 200 ns after the SCK rise of the first word's last
    // bit. The rest of the host's burst happens to read as a frame of its
    // own, a write of 0x33333333 to SCRATCH followed by eight bits.
    write1(A_SCRATCH, 32'h1111_1111);
    spi_select();
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h2222_2222}, 56);
    #150ns;
    reset_pulse(source);
    #2us;
    spi_shift({CMD_WRITE, A_SCRATCH, 32'h3333_3333, 8'h00}, 64);
    spi_deselect();
    read1(A_SCRATCH, value);
    check({what, ": rest of a cut burst not taken"}, value, 0);
    check({what, ": rest of a cut burst sets no error"}, 32'(last_status[ST_ERROR]), 0);
    write1(A_SCRATCH, 32'h6666_6666);
    read1(A_SCRATCH, value);
    check({what, ": next frame after a cut burst"}, value, 32'h6666_6666);

    // CS falls during the reset
    fork
      reset_pulse(source);
      #150ns spi_cs_n = 0;
    join
    #2us;
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h4444_4444}, 56);
    spi_deselect();
    read1(A_SCRATCH, value);
    check({what, ": frame selected in the reset not taken"}, value, 0);
    write1(A_SCRATCH, 32'h7777_7777);
    read1(A_SCRATCH, value);
    check({what, ": next frame after one selected in the reset"}, value, 32'h7777_7777);

    // CS falls in the first ctl_clk cycle after the reset
    reset_pulse(source);
    @(posedge ctl_rst_n);
    #1ns;
    spi_select();
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h5555_5555}, 56);
    spi_deselect();
    read1(A_SCRATCH, value);
    check({what, ": frame selected in the first cycle after the reset"}, value, 32'h5555_5555);

    // CS falls four cycles later
    reset_pulse(source);
    @(posedge ctl_rst_n);
    repeat (4) @(posedge ctl_clk);
    #1ns;
    spi_select();
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h5A5A_5A5A}, 56);
    spi_deselect();
    read1(A_SCRATCH, value);
    check({what, ": frame selected in the fifth cycle after the reset"}, value, 32'h5A5A_5A5A);
  endtask

  // TEST SEQUENCE
  logic [31:0] value;
  logic [31:0] words[];
  cfg_row_t    row;

  initial begin
    plant = $test$plusargs("plant");
    #200ns por_n = 1;
    #5us;

    // Identity and scratch
    read1(A_ID, value);
    check("ID", value, ID_VALUE);
    check("status after reset", 32'(last_status), 32'h00);
    spi_write(A_SCRATCH, '{32'h1234_5678});
    spi_read(A_SCRATCH, 2, words);
    check("scratch", words[0], 32'h1234_5678);
    check("burst into error info", words[1], 32'h0);
    read1(A_STATUS, value);
    check("table ready", value, 32'h00);
    // The PHY has not pulled phy_int_n low, so the PHY bit stays clear.
    read1(A_IRQ_STATUS, value);
    check("no PHY interrupt after reset", 32'(value[IRQ_PHY]), 0);
    // Both PLLs are locked throughout, so neither unlock bit is set.
    check("no PLL unlock after reset", 32'(value[IRQ_ETH_UNLOCK:IRQ_REF_UNLOCK]), 0);

    // Reset values
    spi_read(A_LINK_CONTROL, 2, words);
    check("LINK_CONTROL reset", words[0], 32'h5);
    check("LINK_LOSS_LIMIT reset", words[1], 32'h208);
    spi_read(A_GROUP_TIMEOUT, 4, words);
    check("GROUP_TIMEOUT reset", words[0], 32'hE67);
    check("CORR_ENERGY reset", words[1], 32'h4000);
    check("CORR_PEAK reset", words[2], 32'h30080);
    check("CORR_SPREAD reset", words[3], 32'hD3A);
    spi_read(A_EST_LAMBDA, 4, words);
    check("EST_LAMBDA reset", words[0], 32'hE);
    check("EST_P_LOG2 reset", words[1], 32'h3F00);
    check("EST_HOLD reset", words[2], 32'h10);
    check("EST_LAG reset", words[3], 32'h0302_0266);
    read1(A_COR_CONTROL, value);
    check("COR_CONTROL reset", value, 32'h0100_0003);
    spi_read(A_UDP_CONTROL, 11, words);
    check("UDP_CONTROL reset", words[0], 32'h0);
    check("UDP_SRC_MAC_HI reset", words[1], 32'h200);
    check("UDP_SRC_MAC_LO reset", words[2], 32'h1);
    check("UDP_DST_MAC_HI reset", words[3], 32'hFFFF);
    check("UDP_DST_MAC_LO reset", words[4], 32'hFFFF_FFFF);
    check("UDP_SRC_IP reset", words[5], 32'hC0A8_010A);
    check("UDP_DST_IP reset", words[6], 32'hC0A8_0101);
    check("UDP_SRC_PORT reset", words[7], 32'hC000);
    check("UDP_EST_PORT reset", words[8], 32'hC001);
    check("UDP_RAW_PORT reset", words[9], 32'hC002);
    check("UDP_STATUS reset", words[10], 32'h0);
    spi_read(A_UDP_EST_SENT, 5, words);
    check("UDP counts at zero", words[0] | words[1] | words[2] | words[3] | words[4], 0);
    spi_read(A_LINK_DELAY, 11, words);
    check("lane delays at zero", words[0] | words[5] | words[10], 0);
    read1(A_STATUS, value);
    check("no error after the reset sweep", value[7], 0);

    // Link skew range and slips
    // A range step moves the range and every slip in one cycle. A step
    // between the LINK_STATUS and LINK_SLIPS reads shows in the two copies
    // of the range, and LINK_SLIPS alone stays consistent.
    @(negedge ctl_clk);
    link_stat.skew_range = 2'd2;
    link_stat.skew_unfit = 1'b1;
    link_stat.frame_slip = 2'd3;
    link_stat.lane_slip  = 20'h5_A5A5;
    read1(A_LINK_STATUS, value);
    check("LINK_STATUS range, unfit and frame slip", value & 32'h7C0, 32'h6C0);
    @(negedge ctl_clk);
    link_stat.skew_range = 2'd3;
    link_stat.skew_unfit = 1'b0;
    link_stat.frame_slip = 2'd0;
    link_stat.lane_slip  = 20'hF_0F0F;
    read1(A_LINK_SLIPS, value);
    check("LINK_SLIPS after a step", value, 32'hC_F0F0F);
    read1(A_LINK_STATUS, value);
    check("LINK_STATUS after a step", value & 32'h7C0, 32'h300);
    @(negedge ctl_clk);
    link_stat = '0;

    // Frame errors
    begin
      logic [7:0] tx[], rx[];
      tx = '{8'h00};
      spi_xfer(tx, rx);
      read1(A_STATUS, value);
      check("status-only frame leaves no error", value[7], 0);
      tx = '{8'h55, 8'h00};
      spi_xfer(tx, rx);
      read1(A_ERROR_INFO, value);
      check("unknown command refused", value, {12'h0, CAUSE_COMMAND, 1'b0, 16'h0});
      clear_error();
      tx = '{CMD_WRITE, 8'h00, 8'h07, 8'hAB, 8'hCD};
      spi_xfer(tx, rx);
      read1(A_ERROR_INFO, value);
      check("short write word refused", value, {12'h0, CAUSE_SHORT, 1'b1, A_SCRATCH});
      clear_error();
      read1(A_SCRATCH, value);
      check("short write changed nothing", value, 32'h1234_5678);
    end

    // Configuration into est_clk
    write1(A_EST_LAMBDA, 32'd10);
    #1us;
    check("forget exponent in est", 32'(est_cfg.lambda_shift), 32'd10);
    check("group timeout default", 32'(group_cfg.timeout), 32'd3687);
    write1(A_COR_CONTROL, 32'h0200_0003);
    #1us;
    check("repeat gap in cor", 32'(cor_cfg.repeat_gap), 32'h0200);

    // Unmapped and read-only
    write1(16'h0EEE, 32'h1);
    read1(A_STATUS, value);
    check("unmapped sets error", value[7], 1'b1);
    read1(A_ERROR_INFO, value);
    check("error info unmapped", value, {12'h0, CAUSE_UNMAPPED, 1'b1, 16'h0EEE});
    clear_error();
    read1(A_STATUS, value);
    check("error cleared", value[7], 1'b0);

    // Table write and commit
    spi_write(A_TABLE_SHADOW + 16'd10, '{32'h8003_0100, 32'h0200_0300});
    read1(A_TABLE_SHADOW + 16'd10, value);
    check("shadow word 0", value, 32'h8003_0100);
    write1(A_TABLE_COMMIT, 32'h1);
    #2us;
    read1(A_TABLE_STATUS, value);
    check("commit done, bank 1", value, 32'h10);
    fetch_row(1, 5, row);
    check("row 5 enable", 32'(row.enable), 1);
    check("row 5 lag", 32'(row.base_lag), 3);
    check("row 5 gain", 32'(row.gain_target), 32'h0100);
    check("row 5 delay", 32'(row.delay_target), 32'h0300);

    // Second commit keeps chain 5
    write1(A_TABLE_SHADOW + 16'd12, 32'h8001_0042);
    write1(A_TABLE_COMMIT, 32'h1);
    #2us;
    fetch_row(1, 5, row);
    check("row 5 kept after second commit", 32'(row.gain_target), 32'h0100);
    fetch_row(1, 6, row);
    check("row 6 new", 32'(row.gain_target), 32'h0042);
    read1(A_TABLE_ACTIVE + 16'd10, value);
    check("active window", value, 32'h8003_0100);

    // Commit waits for a busy group and refuses writes meanwhile
    @(negedge est_clk) job_start[2] = 1'b1;
    @(negedge est_clk) job_start[2] = 1'b0;
    write1(A_TABLE_SHADOW + 16'd14, 32'h8000_0077);
    write1(A_TABLE_COMMIT, 32'h1);
    #2us;
    read1(A_TABLE_STATUS, value);
    check("switching while group 2 busy", value, 32'h15);
    write1(A_TABLE_SHADOW + 16'd14, 32'h8000_0099);
    read1(A_ERROR_INFO, value);
    check("table write refused busy", value, {12'h0, CAUSE_BUSY, 1'b1, A_TABLE_SHADOW + 16'd14});
    clear_error();
    fetch_row(2, 7, row);
    check("group 2 still on old bank", 32'(row.gain_target), 0);
    @(negedge est_clk) job_done[2] = 1'b1;
    @(negedge est_clk) job_done[2] = 1'b0;
    #2us;
    read1(A_TABLE_STATUS, value);
    check("commit finished", value, 32'h10);
    fetch_row(2, 7, row);
    check("row 7 committed value", 32'(row.gain_target), 32'h0077);

    // History
    for (int e = 0; e < 40; e++) push_record(3, 16'(100 + e));
    spi_read(A_HISTORY + 16'd3 * 16'd128, 8, words);
    check("newest event", words[0], {16'd139, 16'(3 * 256 + 139)});
    check("newest phase and delay", words[1], {16'h1000 + 16'd139, 16'h2000 + 16'd139});
    check("newest flags", words[2], 32'h8000_0021);
    check("second newest event", words[4][31:16], 16'd138);
    spi_read(A_HISTORY + 16'd4 * 16'd128, 3, words);
    check("empty ring invalid", words[2], 32'h0);

    fork
      spi_read(A_HISTORY + 16'd3 * 16'd128, 64, words);
      begin
        #10us;
        push_record(3, 16'd500);
        push_record(4, 16'd501);
      end
    join
    check("frozen ring unchanged", words[0][31:16], 16'd139);
    read1(A_HIST_MISSED, value);
    check("one record missed", value, 1);
    spi_read(A_HISTORY + 16'd4 * 16'd128, 1, words);
    check("other chain written while frozen", words[0][31:16], 16'd501);
    spi_read(A_HISTORY + 16'd3 * 16'd128 + 16'd124, 8, words);
    check("oldest record of chain 3", words[0][31:16], 16'd108);
    check("burst into chain 4", words[4][31:16], 16'd501);

    // Group and record counters
    @(negedge est_clk);
    for (int g = 0; g < GROUPS; g++) group_stat[g].drop_busy = 1'b1;
    group_stat[3].accepted    = 1'b1;
    group_stat[5].free_halves = 4'd6;
    group_stat[5].queued      = 4'd2;
    for (int g = 0; g < 3; g++) est_stat[g].reacq = 1'b1;
    @(negedge est_clk);
    for (int g = 0; g < GROUPS; g++) group_stat[g].drop_busy = 1'b0;
    group_stat[3].accepted = 1'b0;
    est_stat = '0;
    #2us;
    read1(A_GROUP_ACCEPTED + 16'(C_DROP_BUSY - C_ACCEPTED), value);
    check("eight drops in one cycle", value, 8);
    read1(A_GROUP_ACCEPTED, value);
    check("one accepted", value, 1);
    read1(A_EST_REACQS, value);
    check("three re-acquisitions", value, 3);
    read1(A_GROUP_STATE + 16'd5, value);
    check("group 5 state", value, 32'h0000_0206);
    spi_read(A_REC_UPDATED, 7, words);
    check("records held", words[C_REC_HELD - C_REC_UPDATED], 42);
    check("records updated", words[0], 0);
    check("records", words[C_RECORDS - C_REC_UPDATED], 42);

    // Arbiter latency with every group asking at once
    begin
      int latency [GROUPS];
      int worst;
      @(negedge est_clk);
      for (int g = 0; g < GROUPS; g++) begin
        cfg_req[g]   = 1'b1;
        cfg_chain[g] = 5'(4 * g);
        latency[g]   = -1;
      end
      @(negedge est_clk);
      cfg_req = '0;
      for (int t = 1; t < 100; t++) begin
        for (int g = 0; g < GROUPS; g++) if (cfg_ack[g]) latency[g] = t;
        @(negedge est_clk);
      end
      worst = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (latency[g] < 0) worst = 1000;
        else if (latency[g] > worst) worst = latency[g];
      end
      $display("table arbiter: worst latency %0d est_clk cycles with eight requests at once", worst);
      check("arbiter latency within 27", 32'(worst <= 27), 1);
    end

    // Counters and interrupt
    write1(A_IRQ_ENABLE, 32'h1 << IRQ_CRC_ERROR);
    write1(A_IRQ_STATUS, 32'hFFFF);
    for (int i = 0; i < 3; i++) begin
      @(negedge est_clk) link_stat.crc_error = 1'b1;
      @(negedge est_clk) link_stat.crc_error = 1'b0;
      repeat (20) @(negedge est_clk);
    end
    #1us;
    check("irq asserted", 32'(irq_drive), 1);
    read1(A_LINK_CRC_ERRORS, value);
    check("crc errors", value, 3);
    write1(A_IRQ_STATUS, 32'h1 << IRQ_CRC_ERROR);
    #200ns;
    check("irq released", 32'(irq_drive), 0);
    phy_int_n = 0;
    #1us;
    read1(A_IRQ_STATUS, value);
    check("PHY interrupt taken", 32'(value[IRQ_PHY]), 1);
    phy_int_n = 1;
    #1us;
    write1(A_IRQ_STATUS, 32'h1 << IRQ_PHY);
    read1(A_IRQ_STATUS, value);
    check("PHY interrupt cleared", 32'(value[IRQ_PHY]), 0);

    // MDIO read
    write1(A_MDIO_COMMAND, {5'h0, 1'b1, 5'd1, 5'd2, 16'h0});
    #40us;
    read1(A_MDIO_STATUS, value);
    check("mdio read data", value, 32'h0000_BEEF);

    // Est reset alone
    write1(A_SOFT_RESET, 32'h2);
    #1us;
    write1(A_EST_LAMBDA, 32'd7);
    check("status shows est in reset", 32'(last_status[ST_EST]), 1);
    read1(A_ERROR_INFO, value);
    check("write refused in reset", value, {12'h0, CAUSE_NOT_READY, 1'b1, A_EST_LAMBDA});
    clear_error();
    read1(A_EST_LAMBDA, value);
    check("read refused in reset returns zero", value, 0);
    read1(A_STATUS, value);
    check("read refused sets error", value[7], 1);
    clear_error();
    check("est sees its default", 32'(est_cfg.lambda_shift), 14);
    read1(A_SCRATCH, value);
    check("global register in est reset", value, 32'h1234_5678);
    write1(A_SOFT_RESET, 32'h0);
    #3us;
    $display("est ready %0d ctl cycles after its reset ended", est_ready_cycles);
    check("est ready within 22 cycles", 32'(est_ready_cycles >= 0 && est_ready_cycles <= 22), 1);
    read1(A_STATUS, value);
    check("est ready again", value[ST_EST], 0);
    check("est configuration re-sent", 32'(est_cfg.lambda_shift), 10);

    // Access in the first cycles after est reset ends
    est_force = 1;
    #1us;
    fork
      write1(A_EST_LAMBDA, 32'd9);
      begin
        #(100ns + 55 * 100ns + 81ns);
        est_force = 0;
      end
    join
    read1(A_ERROR_INFO, value);
    check("write just after est reset refused", value, {12'h0, CAUSE_NOT_READY, 1'b1, A_EST_LAMBDA});
    clear_error();
    #2us;
    write1(A_EST_LAMBDA, 32'd9);
    read1(A_STATUS, value);
    check("later write accepted", value[7], 0);

    // Late correction
    #1us;
    radio_pulse();
    @(negedge est_clk);
    dfr.start = 1'b1;
    dfr.hdr.event_id = 16'd77;
    dfr.hdr.slot = 5'd0;
    dfr.hdr.symbol = 4'd0;
    @(negedge est_clk) dfr.start = 1'b0;
    #100us;
    send_correction(16'd77);
    #500us;
    send_correction(16'd77);
    #2us;
    read1(A_COR_LATE, value);
    check("one late correction", value, 1);
    read1(A_COR_SENT, value);
    check("two fresh corrections", value, 2);
    read1(A_COR_UNTIMED, value);
    check("none untimed", value, 0);

    // TDD lock and a misaligned pulse
    wait (cor_count == pulse_at + TDD_FRAME_CYCLES - 1);
    radio_pulse();
    #3us;
    read1(A_TDD_STATUS, value);
    check("TDD locked on the second pulse", value[0], 1);
    check("TDD slot 0 after the pulse", value[12:8], 0);
    repeat (1000) @(negedge cor_clk);
    radio_pulse();
    #4us;
    read1(A_TDD_MISALIGNED, value);
    check("one misaligned pulse", value, 1);
    read1(A_TDD_STATUS, value);
    check("TDD unlocked after it", value[0], 0);

    // Access in the first cycles after cor reset ends
    cor_force = 1;
    #1us;
    fork
      write1(A_COR_CONTROL, 32'h0300_0003);
      begin
        #(100ns + 55 * 100ns + 97ns);
        cor_force = 0;
      end
    join
    read1(A_ERROR_INFO, value);
    check("write just after cor reset refused", value, {12'h0, CAUSE_NOT_READY, 1'b1, A_COR_CONTROL});
    clear_error();
    #2us;
    $display("cor ready %0d ctl cycles after its reset ended", cor_ready_cycles);
    check("cor ready within 22 cycles", 32'(cor_ready_cycles >= 0 && cor_ready_cycles <= 22), 1);
    check("cor configuration re-sent", 32'(cor_cfg.repeat_gap), 32'h0200);

    // Cor reset alone by register
    write1(A_SOFT_RESET, 32'h8);
    #1us;
    write1(A_COR_CONTROL, 32'h0300_0003);
    check("status shows cor in reset", 32'(last_status[ST_COR]), 1);
    read1(A_ERROR_INFO, value);
    check("cor write refused in reset", value, {12'h0, CAUSE_NOT_READY, 1'b1, A_COR_CONTROL});
    clear_error();
    check("cor sees its default", 32'(cor_cfg.repeat_gap), 32'd256);
    read1(A_COR_LATE, value);
    check("late counter kept through cor reset", value, 1);
    write1(A_SOFT_RESET, 32'h0);
    #3us;
    check("cor configuration back", 32'(cor_cfg.repeat_gap), 32'h0200);

    // Eth reset alone
    write1(A_UDP_SRC_PORT, 32'd2345);
    #1us;
    write1(A_SOFT_RESET, 32'h10);
    #1us;
    check("PHY held in eth reset", 32'(phy_reset_n), 0);
    check("udp copy kept in eth reset", 32'(udp_cfg.src_port), 32'd2345);
    write1(A_UDP_SRC_PORT, 32'd1234);
    read1(A_ERROR_INFO, value);
    check("udp write refused in eth reset", value, {12'h0, CAUSE_NOT_READY, 1'b1, A_UDP_SRC_PORT});
    clear_error();
    write1(A_MDIO_COMMAND, {5'h0, 1'b1, 5'd1, 5'd2, 16'h0});
    read1(A_ERROR_INFO, value);
    check("mdio refused with PHY in reset", value, {12'h0, CAUSE_NOT_READY, 1'b1, A_MDIO_COMMAND});
    clear_error();
    write1(A_SOFT_RESET, 32'h0);
    #3us;
    check("PHY released", 32'(phy_reset_n), 1);
    write1(A_UDP_SRC_PORT, 32'd1234);
    #1us;
    check("udp port in eth", 32'(udp_cfg.src_port), 32'd1234);

    // Access in the first cycles after eth reset ends
    eth_force = 1;
    #1us;
    fork
      write1(A_UDP_SRC_PORT, 32'd4321);
      begin
        #(100ns + 55 * 100ns + 97ns);
        eth_force = 0;
      end
    join
    read1(A_ERROR_INFO, value);
    check("write just after eth reset refused", value, {12'h0, CAUSE_NOT_READY, 1'b1, A_UDP_SRC_PORT});
    clear_error();
    #2us;
    check("udp port re-sent after eth reset", 32'(udp_cfg.src_port), 32'd1234);

    // Link reset alone
    write1(A_SOFT_RESET, 32'h1);
    #1us;
    check("link hold", 32'(link_cfg.hold), 1);
    write1(A_LINK_DELAY + 16'd10, 32'h55);
    read1(A_STATUS, value);
    check("status shows link in reset, no error", value, 32'h01);
    check("frame lane delay", 32'(link_cfg.lane_delay[10]), 32'h55);
    write1(A_SOFT_RESET, 32'h0);

    // Ctl reset alone
    check("lambda before ctl reset", 32'(est_cfg.lambda_shift), 9);
    ctl_force = 1;
    #1us;
    check("est keeps its value in ctl reset", 32'(est_cfg.lambda_shift), 9);
    check("MISO released in ctl reset", 32'(spi_miso_oe), 0);
    check("PHY held in ctl reset", 32'(phy_reset_n), 0);
    ctl_force = 0;
    #5us;
    check("est defaults after ctl reset", 32'(est_cfg.lambda_shift), 14);
    read1(A_SCRATCH, value);
    check("scratch cleared by ctl reset", value, 0);
    read1(A_TABLE_STATUS, value);
    check("table cleared and idle after ctl reset", value, 0);
    write1(A_SCRATCH, 32'h1234_5678);

    // Ctl software reset
    write1(A_SOFT_RESET, 32'h4);
    read1(A_LINK_CRC_ERRORS, value);
    check("counter refused in ctl reset", value, 0);
    read1(A_ERROR_INFO, value);
    check("counter read refused", value, {12'h0, CAUSE_NOT_READY, 1'b0, A_LINK_CRC_ERRORS});
    clear_error();
    read1(A_SCRATCH, value);
    check("scratch kept", value, 32'h1234_5678);
    write1(A_SOFT_RESET, 32'h0);
    #3us;
    read1(A_LINK_CRC_ERRORS, value);
    check("counter cleared by ctl reset", value, 0);
    check("est defaults re-sent", 32'(est_cfg.lambda_shift), 32'd14);
    check("frame lane delay back to default", 32'(link_cfg.lane_delay[10]), 32'h0);

    // Ctl reset in mid-frame
    // The host clocks a two-word write to UDP_SRC_IP to its end with CS low.
    // The reset comes after bit 12 and is released 10 ns after the SCK rise of
    // bit 31, while the host goes on clocking. Nothing of the frame may be
    // taken after the release, although bits 32 on read as a write of
    // 0x5A5AA5A5 to SCRATCH.
    fork
      spi_write(A_UDP_SRC_IP, '{{8'hA5, CMD_WRITE, A_SCRATCH}, 32'h5A5A_A5A5});
      begin
        #1300ns ctl_force = 1;
        #1us;
        check("mid-frame ctl reset releases MISO", 32'(spi_miso_oe), 0);
        #960ns ctl_force = 0;
      end
    join

    read1(A_STATUS, value);
    check("mid-frame ctl reset sets no error", value[7], 0);
    read1(A_ERROR_INFO, value);
    check("mid-frame ctl reset leaves ERROR_INFO clear", value, 0);
    read1(A_SCRATCH, value);
    check("mid-frame ctl reset takes nothing of the rest", value, 0);
    spi_read(A_UDP_SRC_IP, 2, words);
    check("mid-frame ctl reset leaves UDP_SRC_IP at reset", words[0], 32'hC0A8_010A);
    check("mid-frame ctl reset leaves UDP_DST_IP at reset", words[1], 32'hC0A8_0101);

    write1(A_SCRATCH, 32'h0BAD_F00D);
    read1(A_SCRATCH, value);
    check("mid-frame ctl reset, next write taken", value, 32'h0BAD_F00D);

    // Frames cut by a board reset and a PLL unlock
    cut_frames(0);
    cut_frames(1);
    cut_frames(2);

    $display("longest read fetch %0d ctl cycles", fetch_worst);
    check("fetch within the turnaround", 32'(fetch_worst < 49), 1);
    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "smoke test failed");
    $finish;
  end

  initial begin
    #80ms;
    $fatal(1, "time-out");
  end

endmodule
