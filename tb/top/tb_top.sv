// Top-level testbench of the tracker against the C++ model.
`timescale 1ns / 1ps

// The settings, Ethernet and correction probes are also brought out of the
// netlist by its shell. The reset leaves are reached in the RTL only.
`ifdef TB_RTL_PROBES
`define TB_SIDE_PROBES
`endif

module tb_top;
  import tb_regs_pkg::*;

  // MODEL INTERFACE
  import "DPI-C" function int  tb_begin(input string name, input int seed);
  import "DPI-C" function real tb_param(input string name);
  import "DPI-C" function int  tb_link_word(input longint index, input real now, output longint unsigned bits);
  import "DPI-C" function void tb_link_state(input real now, input int up);
  import "DPI-C" function void tb_dfr(input real now, input int flags, input int chain, input int carrier,
                                      input int event_id, input int slot, input int symbol, input int sfn,
                                      input int offset, input int row, input longint unsigned ref_row,
                                      input longint unsigned fb_row);
  import "DPI-C" function void tb_job(input real now, input int group, input int event_id, input int carrier,
                                      input int bits, input longint unsigned peak_lag,
                                      input longint unsigned lag_one);
  import "DPI-C" function void tb_job_done(input real now, input int group);
  import "DPI-C" function void tb_job_offer(input real now, input int group, input int event_id, input int present);
  import "DPI-C" function void tb_record(input real now, input int chain, input int carrier, input int flags,
                                         input int event_id, input longint unsigned estimate,
                                         input longint unsigned correction, input int lag, input int p_exp,
                                         input int skipped, input int p_diag_max);
  import "DPI-C" function void tb_cor_sample(input real now, input int data);
  import "DPI-C" function void tb_cor_edge(input real now, input real setup, input real hold);
  import "DPI-C" function void tb_rgmii(input real now, input int rise_data, input int rise_ctl,
                                        input int fall_data, input int fall_ctl);
  import "DPI-C" function void tb_check(input string name, input int pass, input string message);
  import "DPI-C" function void tb_note(input string message);
  import "DPI-C" function int  tb_planted(input string name);
  import "DPI-C" function int  tb_base_lag(input int chain);
  import "DPI-C" function void tb_est_reset(input real now);
  import "DPI-C" function void tb_cfg_row(input real now, input int group, input int chain, input int enable,
                                          input int base_lag, input int gain, input int phase, input int delay);
  import "DPI-C" function void tb_target(input real now, input int commit, input int chain, input int gain,
                                         input int phase, input int delay);
  import "DPI-C" function void tb_est_settings(input real now, input int lambda_shift, input int p_bound_log2,
                                               input int p_init_log2, input int hold_windows, input int move_windows,
                                               input int reacq_windows, input int move_threshold);
  import "DPI-C" function void tb_setting_write(input real now, input int address, input int data, input int group);
  import "DPI-C" function void tb_history(input int chain, input int index, input int word0, input int word1,
                                          input int word2);
  import "DPI-C" function void tb_history_start(input real now, input int chain);
  import "DPI-C" function void tb_reset_window(input real start, input real stop, input int domain);
  import "DPI-C" function int  tb_end(input real now);
  import "DPI-C" function void tb_udp_settings(input real now, input int side, input int bits);
  import "DPI-C" function void tb_eth_level(input real now, input int up);
  import "DPI-C" function void tb_udp_write(input real now, input int data, input int kind);
  import "DPI-C" function void tb_first_access(input real ready, input real decided, input int accepted);
  import "DPI-C" function void tb_cor_sent(input real now, input int chain, input int event_id);
  import "DPI-C" function void tb_cor_mark(input real now, input int late, input int untimed);
  import "DPI-C" function void tb_cor_counts(input int late, input int untimed);

  // PINS
  logic       link_clk_in = 1'b0;
  logic       link_frame  = 1'b0;
  logic [9:0] link_data   = '0;
  logic       ref_clk     = 1'b0;
  logic       radio_frame = 1'b0;
  wire        cor_clk_out;
  wire  [1:0] cor_data;
  logic       xtal_25m    = 1'b0;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  logic       spi_sck     = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic       spi_mosi    = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  logic       board_reset_n = 1'b1;

  jc_top dut (
    .link_clk_in,
    .link_frame,
    .link_data,
    .ref_clk,
    .radio_frame,
    .cor_clk_out,
    .cor_data,
    .xtal_25m,
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd,
    .rgmii_rxc    (1'b0),
    .rgmii_rx_ctl (1'b0),
    .rgmii_rxd    (4'h0),
    .mdc,
    .mdio,
    .phy_reset_n,
    .phy_int_n    (1'b1),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .irq_n,
    .board_reset_n
  );

  // CASE
  string case_name;
  int    seed = 1;
  real   end_us;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "tb_smoke";
    if ($value$plusargs("seed=%d", seed)) ;
    if (tb_begin(case_name, seed) != 0) $fatal(1, "unknown case %s", case_name);
    tb_note({"stand-ins: ", `TB_STAND_INS});
    end_us = tb_param("end_us");
  end

  // BOARD CLOCKS
  // Each edge is placed at its exact time, so rounding to the picosecond
  // never builds up into a frequency error.
  real  ref_half;
  real  xtal_half;
  logic ref_hold  = 1'b0;         // stops the reference, so its PLL loses lock
  logic xtal_hold = 1'b0;         // stops the crystal, so the Ethernet PLL loses lock

  initial begin
    real t;
    #0;
    ref_half = 1000.0 / 122.88 / 2.0 * (1.0 + tb_param("ref_ppm") * 1.0e-6);
    t = 1.0;
    forever begin
      t = t + ref_half;
      #(t - $realtime) if (!ref_hold) ref_clk = !ref_clk;
    end
  end

  initial begin
    real t;
    #0;
    xtal_half = 20.0 * (1.0 + tb_param("xtal_ppm") * 1.0e-6);
    t = 3.0;
    forever begin
      t = t + xtal_half;
      #(t - $realtime) if (!xtal_hold) xtal_25m = !xtal_25m;
    end
  end

  // RADIO FRAME PULSE
  initial begin
    real first;
    #0;
    first = tb_param("radio_frame_us") * 1000.0;
    #(first);
    forever begin
      @(posedge ref_clk) radio_frame <= 1'b1;
      @(posedge ref_clk) radio_frame <= 1'b0;
      #(10.0e6 - 2.0 * 2.0 * ref_half);
    end
  end

  // LINK
  // Data changes at the start of each bit and the forwarded clock toggles in
  // its middle. Drift moves the bit period linearly from drift_start_ppm to
  // drift_end_ppm over the run. Jitter moves each clock edge alone, within
  // plus or minus jitter_ps.
  longint link_index = 0;

  initial begin
    real    t;
    real    bit_ns;
    real    ppm_start;
    real    ppm_end;
    real    jitter;
    real    span;
    real    edge_at;
    longint unsigned bits;
    int     clock_on;

    #0;
    ppm_start = tb_param("drift_start_ppm");
    ppm_end   = tb_param("drift_end_ppm");
    jitter    = tb_param("jitter_ps") / 1000.0;
    span      = end_us * 1000.0;
    t         = tb_param("link_start_us") * 1000.0;
    #(t);

    forever begin
      clock_on = tb_link_word(link_index, t, bits);
      for (int k = 0; k < 4; k++) begin
        bit_ns = 1000.0 / 600.0 * (1.0 + (ppm_start + (ppm_end - ppm_start) * t / span) * 1.0e-6);
        #(t - $realtime);
        for (int l = 0; l < 10; l++) link_data[l] = bits[4*l + k];
        link_frame = bits[40 + k];
        edge_at = t + bit_ns / 2.0 + jitter * (2.0 * real'($urandom_range(1000)) / 1000.0 - 1.0);
        #(edge_at - $realtime);
        if (clock_on != 0) link_clk_in = !link_clk_in;
        t = t + bit_ns;
      end
      link_index++;
    end
  end

  // Link state is reported as frame lock in bit 0, trained lanes in bit 1 and
  // the skew range in bits 3:2, sampled on ctl_clk, where the last two live.
  logic [3:0] link_state = 4'b0011;

  always @(posedge dut.ctl_clk)
    if ({dut.link_stat.skew_range, dut.link_stat.trained, dut.link.link_up} != link_state) begin
      link_state = {dut.link_stat.skew_range, dut.link_stat.trained, dut.link.link_up};
      tb_link_state($realtime, int'(link_state));
    end

  // INTERNAL BUSES
  // Sampled at est_clk edges, so every value is the one its consumer takes.
  // Monitors start at the first release of their domain's reset, because
  // before it the flops hold their random power-up values.
  logic est_started = 1'b0;
  logic eth_started = 1'b0;

  always @(posedge dut.est_rst_n) est_started = 1'b1;
  always @(negedge dut.est_rst_n) if (est_started) tb_est_reset($realtime);
  always @(posedge dut.eth_rst_n) eth_started = 1'b1;

  logic [7:0] job_offered = '0;

  // The estimator settings are reported before the jobs of the same edge,
  // because a job takes the value that est_cfg holds at its accept. The
  // netlist shell brings est_cfg out as a probe, so the setting cases run on
  // a netlist too.
  real settings_changed_at = 0.0;
`ifdef TB_SIDE_PROBES
  jc_est_pkg::est_cfg_t settings_last;
  logic                 settings_reported = 1'b0;
`endif

  // First record of each group's running job while its next job waits, and
  // the time from it to that job's accept, for placing setting writes. The
  // collector passes the last record of a job after the next accept, so only
  // records seen while a job waits count. Where the next job starts after the
  // settle round, before the records, its accept follows its own offer, made
  // while the running job ends, by the settle round, and the later of the two
  // marks is used. job_done comes a cycle before that offer, so it cannot
  // mark a job that waits.
  logic [7:0]  record_begun = '0;
  real         record_begun_at [8];
  int unsigned record_begins [8];
  real         record_to_accept = 0.0;
  logic [7:0]  offer_seen = '0;
  real         offer_at [8];
  int unsigned offers [8];
  real         offer_to_accept = 0.0;
  logic        accept_after_offer = 1'b0;

  initial
    for (int g = 0; g < 8; g++) begin
      record_begun_at[g] = 0.0;
      record_begins[g]   = 0;
      offer_at[g]        = 0.0;
      offers[g]          = 0;
    end

  always @(posedge dut.est_clk) if (est_started && dut.est_rst_n) begin
`ifdef TB_SIDE_PROBES
    if (!settings_reported || dut.est_cfg != settings_last) begin
      tb_est_settings($realtime, int'(dut.est_cfg.lambda_shift), int'(dut.est_cfg.p_bound_log2),
                      int'(dut.est_cfg.p_init_log2), int'(dut.est_cfg.hold_windows), int'(dut.est_cfg.move_windows),
                      int'(dut.est_cfg.reacq_windows), int'(dut.est_cfg.move_threshold));
      if (settings_reported) settings_changed_at = $realtime;
      settings_last     = dut.est_cfg;
      settings_reported = 1'b1;
    end
`endif

    for (int g = 0; g < 8; g++) begin
      if (dut.rec_valid && int'(dut.rec.chain) / 4 == g && dut.job_valid[g] && !record_begun[g]) begin
        record_begun[g]    = 1'b1;
        record_begun_at[g] = $realtime;
        record_begins[g]++;
      end
      if (dut.job_valid[g] && !dut.job_ready[g] && !offer_seen[g]) begin
        offer_seen[g] = 1'b1;
        offer_at[g]   = $realtime;
        offers[g]++;
      end
      if (dut.job_valid[g] && dut.job_ready[g]) begin
        if (offer_at[g] > record_begun_at[g]) begin
          offer_to_accept    = $realtime - offer_at[g];
          accept_after_offer = 1'b1;
        end else if (record_begun_at[g] > 0.0) begin
          record_to_accept   = $realtime - record_begun_at[g];
          accept_after_offer = 1'b0;
        end
        record_begun[g]    = 1'b0;
        record_begun_at[g] = 0.0;
        offer_seen[g]      = 1'b0;
        offer_at[g]        = 0.0;
      end
    end

    if (dut.dfr.start || dut.dfr.row_valid || dut.dfr.done)
      tb_dfr($realtime, {28'd0, dut.dfr.start, dut.dfr.row_valid, dut.dfr.done, dut.dfr.ok},
             int'(dut.dfr.hdr.chain), int'(dut.dfr.hdr.carrier), int'(dut.dfr.hdr.event_id),
             int'(dut.dfr.hdr.slot), int'(dut.dfr.hdr.symbol), int'(dut.dfr.hdr.sfn),
             int'(dut.dfr.hdr.offset), int'(dut.dfr.row), 64'(dut.dfr.ref_row), 64'(dut.dfr.fb_row));

    for (int g = 0; g < 8; g++) begin
      if (dut.job_valid[g] && !job_offered[g])
        tb_job_offer($realtime, g, int'(dut.job[g].event_id), int'(dut.job[g].present));
      job_offered[g] = dut.job_valid[g];
      if (dut.job_valid[g] && dut.job_ready[g])
        tb_job($realtime, g, int'(dut.job[g].event_id), int'(dut.job[g].carrier),
               int'({dut.job[g].peak_far, dut.job[g].half, dut.job[g].excite, dut.job[g].present}),
               64'(dut.job[g].peak_lag), 64'({dut.job[g].rho1_re, dut.job[g].rho1_im}));
      if (dut.job_done[g]) tb_job_done($realtime, g);
      if (dut.cfg_ack[g])
        tb_cfg_row($realtime, g, int'(dut.cfg_chain[g]), int'(dut.cfg_row.enable), int'(dut.cfg_row.base_lag),
                   int'(dut.cfg_row.gain_target), int'(dut.cfg_row.phase_target), int'(dut.cfg_row.delay_target));
    end

    if (dut.rec_valid)
      tb_record($realtime, int'(dut.rec.chain), int'(dut.rec.carrier), int'(dut.rec.flags),
                int'(dut.rec.event_id), 64'({dut.rec.gain, dut.rec.phase, dut.rec.delay}),
                64'({dut.rec.cor_gain, dut.rec.cor_phase, dut.rec.cor_delay}), int'(dut.rec.lag),
                int'(dut.rec.p_exp), int'(dut.rec.skipped), int'(dut.rec.p_diag_max));
  end

  // CORRECTION OUTPUT
  // The ASIC samples on the rising edge of cor_clk_out. Setup and hold are
  // measured from the last data change to the edge and from the edge to the
  // next change.
  realtime cor_change = 0.0;
  realtime cor_rise   = -1.0;
  realtime cor_setup  = 0.0;

  always @(cor_data) begin
    if (cor_rise >= 0.0) tb_cor_edge(cor_rise, cor_setup, $realtime - cor_rise);
    cor_rise   = -1.0;
    cor_change = $realtime;
  end

  logic cor_started = 1'b0;

  always @(posedge dut.cor_rst_n) cor_started = 1'b1;

  always @(posedge cor_clk_out) if (cor_started) begin
    tb_cor_sample($realtime, int'(cor_data));
    cor_setup = $realtime - cor_change;
    cor_rise  = $realtime;
  end

`ifdef TB_RTL_PROBES
  // RESET LEAVES
  // Taken at each edge of its clock, every leaf of a domain must equal its
  // root at this edge and at the one before, and it must fall within 1 ps of
  // the root. Each domain is checked from the first edge with its root low,
  // because the leaves and the root power up unrelated.
  logic [1:0] leaf_armed    = '0;
  logic [1:0] leaf_root     = '0;
  logic [1:0] leaf_expected = '0;
  int         leaf_releases [2] = '{0, 0};
  int         leaf_errors   = 0;
  string      leaf_error    = "";

  function automatic void leaf_compare(input int domain, input string name, input logic root, input logic all_high,
                                       input logic any_high);
    logic expected;

    if (!leaf_armed[domain]) begin
      leaf_armed[domain] = (root === 1'b0);
      leaf_root[domain]  = root;
      return;
    end

    expected = leaf_root[domain] & root;
    if (expected ? all_high !== 1'b1 : any_high !== 1'b0) begin
      leaf_errors++;
      if (leaf_error == "")
        leaf_error = $sformatf("%s leaves not all %b at %.3f us (root %b at the edge before, %b now)", name,
                               expected, $realtime / 1000.0, leaf_root[domain], root);
    end
    if (expected && !leaf_expected[domain]) leaf_releases[domain]++;
    leaf_expected[domain] = expected;
    leaf_root[domain]     = root;
  endfunction

  function automatic void leaf_assert(input string name, input logic any_high);
    if (any_high !== 1'b0) begin
      leaf_errors++;
      if (leaf_error == "")
        leaf_error = $sformatf("%s leaves still released 1 ps after their root fell at %.3f us", name,
                               ($realtime - 0.001) / 1000.0);
    end
  endfunction

  always @(posedge dut.cor_clk)
    leaf_compare(0, "cor", dut.cor_rst_n, dut.cor_tx_rst_n & dut.cor_ctl_rst_n, dut.cor_tx_rst_n | dut.cor_ctl_rst_n);
  always @(posedge dut.eth_clk)
    leaf_compare(1, "eth", dut.eth_rst_n, dut.eth_udp_rst_n & dut.eth_ctl_rst_n, dut.eth_udp_rst_n | dut.eth_ctl_rst_n);

  always @(negedge dut.cor_rst_n) if (leaf_armed[0]) begin
    #0.001;
    leaf_assert("cor", dut.cor_tx_rst_n | dut.cor_ctl_rst_n);
  end
  always @(negedge dut.eth_rst_n) if (leaf_armed[1]) begin
    #0.001;
    leaf_assert("eth", dut.eth_udp_rst_n | dut.eth_ctl_rst_n);
  end
`endif

  // RGMII OUTPUT
  logic [3:0] rgmii_rise_data;
  logic       rgmii_rise_ctl;

  always @(posedge rgmii_txc) begin
    rgmii_rise_data = rgmii_txd;
    rgmii_rise_ctl  = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) if (eth_started)
    tb_rgmii($realtime, int'(rgmii_rise_data), int'(rgmii_rise_ctl), int'(rgmii_txd), int'(rgmii_tx_ctl));

  // SPI MASTER
  // Mode 0 at spi_ns per bit. MOSI changes while SCK is low and MISO is
  // taken at the rising edge.
  real spi_ns = 100.0;
  byte unsigned spi_rx[$];

  task automatic spi_frame(input byte unsigned tx[$], input int after_ctl_reset = 0);
    spi_rx = {};
    if (after_ctl_reset != 0) begin
      @(posedge dut.ctl_rst_n);
      #(1.0);
    end
    spi_cs_n = 1'b0;
    #(spi_ns);
    foreach (tx[i]) begin
      byte unsigned got;
      got = 0;
      for (int b = 7; b >= 0; b--) begin
        spi_mosi = tx[i][b];
        #(spi_ns / 2.0);
        got[b] = spi_miso;
        spi_sck = 1'b1;
        #(spi_ns / 2.0);
        spi_sck = 1'b0;
      end
      spi_rx.push_back(got);
    end
    #(spi_ns / 2.0);
    spi_cs_n = 1'b1;
    #(spi_ns);
  endtask

  task automatic wait_until(input real at_ns);
    if (at_ns > $realtime) #(at_ns - $realtime);
  endtask

  byte unsigned spi_status;

  task automatic spi_write(input shortint unsigned addr, input int unsigned data, input int after_ctl_reset = 0);
    spi_frame('{CMD_WRITE, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0]},
              after_ctl_reset);
    spi_status = spi_rx[0];
  endtask

  task automatic spi_read(input shortint unsigned addr, output int unsigned data);
    spi_frame('{CMD_READ, addr[15:8], addr[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    spi_status = spi_rx[0];
    data = {spi_rx[4], spi_rx[5], spi_rx[6], spi_rx[7]};
  endtask

  task automatic check(input string name, input bit pass, input string message);
    tb_check(name, int'(pass), message);
  endtask

  // STATUS AND ERROR
  // Writing the error bit of the status register clears the sticky error.
  task automatic clear_error();
    spi_write(A_STATUS, 32'h80);
  endtask

  task automatic expect_refused(input string name, input shortint unsigned addr, input int domain);
    int unsigned data;
    int unsigned status_word;
    clear_error();
    spi_read(addr, data);
    check(name, spi_status[domain] == !tb_planted(name),
          $sformatf("status byte 0x%02x during the reset of domain %0d", spi_status, domain));
    spi_read(A_STATUS, status_word);
    // The link unit's registers are held in ctl_clk and stay accessible
    // during a link reset, so only there the access must be served.
    if (domain == DOMAIN_LINK)
      check(name, spi_status[ST_ERROR] == 1'(tb_planted(name)),
            $sformatf("access to 0x%04x during the link reset was refused (status 0x%02x)", addr, spi_status));
    else
      check(name, spi_status[ST_ERROR] == 1'b1,
            $sformatf("access to 0x%04x during the reset left no sticky error (status 0x%02x)", addr, spi_status));
  endtask

  // CONFIGURATION
  task automatic configure();
    int unsigned id;
    int unsigned data;
    int unsigned status_word;

    spi_read(A_ID, id);
    check("spi_id", id == (ID_VALUE ^ 32'(tb_planted("spi_id"))), $sformatf("ID register reads 0x%08x", id));
    clear_error();

    spi_write(A_UDP_SRC_MAC_HI, 32'(TB_SRC_MAC >> 32));
    spi_write(A_UDP_SRC_MAC_LO, 32'(TB_SRC_MAC));
    spi_write(A_UDP_DST_MAC_HI, 32'(TB_DST_MAC >> 32));
    spi_write(A_UDP_DST_MAC_LO, 32'(TB_DST_MAC));
    spi_write(A_UDP_SRC_IP, TB_SRC_IP);
    spi_write(A_UDP_DST_IP, TB_DST_IP);
    spi_write(A_UDP_SRC_PORT, TB_SRC_PORT);
    spi_write(A_UDP_EST_PORT, TB_EST_PORT);
    spi_write(A_UDP_RAW_PORT, TB_RAW_PORT);
    spi_write(A_UDP_CONTROL, {19'd0, 5'(int'(tb_param("raw_chain"))), 6'd0, 2'b11});
    spi_write(A_PHY_CONTROL, 32'h1);

    if (tb_param("hold_windows") >= 0.0) spi_write(A_EST_HOLD, 32'(int'(tb_param("hold_windows"))));

    // Every chain enabled with the targets of commit 0.
    write_targets(0, 0, 32);
    commit_targets(0, 0, 32);

    spi_read(A_UDP_EST_PORT, data);
    check("spi_configure", data == (TB_EST_PORT ^ 32'(tb_planted("spi_configure"))),
          $sformatf("estimate port reads back as %0d", data));
    spi_read(A_STATUS, status_word);
    check("spi_configure", spi_status[ST_ERROR] == 1'b0 && spi_status[ST_CTL] == 1'b0,
          $sformatf("status byte 0x%02x after configuration", spi_status));
  endtask

  // DOMAIN RESET IN MID-TRAFFIC
  // The first access after a board reset lowers CS 1 ns after ctl_rst_n
  // rises, in the first ctl_clk cycle after the reset. A software reset is
  // ended by an SPI write, so the first access after it is the next frame.
  task automatic domain_reset(input int domain, input shortint unsigned probe);
    int unsigned data;
    real         start;
    string       name;

    name  = $sformatf("reset_%0d", domain);
    start = $realtime;
    if (domain == DOMAIN_CTL) begin
      board_reset_n = 1'b0;
      #(tb_param("reset_us") * 1000.0);
      fork
        begin
          #(spi_ns);
          board_reset_n = 1'b1;
        end
        spi_write(A_SCRATCH, 32'h5A5A_0001, 1);
      join
      spi_read(A_SCRATCH, data);
      check("reset_first_access", data == (32'h5A5A_0001 ^ 32'(tb_planted("reset_first_access"))),
            $sformatf("scratch reads 0x%08x after a write in the first cycle after the board reset", data));
      configure();
      tb_reset_window(start, $realtime, domain);
      return;
    end

    spi_write(A_SOFT_RESET, 32'(1) << domain);
    expect_refused("reset_refused", probe, domain);
    #(tb_param("reset_us") * 1000.0);
    spi_write(A_SOFT_RESET, 32'h0);
    spi_read(probe, data);
    tb_note($sformatf("first access after the release of domain %0d: status 0x%02x at %.3f us", domain, spi_status,
                      $realtime / 1000.0));

    // The domain must report ready again, and then take accesses without
    // error.
    for (int poll = 0; poll < 50 && spi_status[domain]; poll++) begin
      #(2000.0);
      spi_read(probe, data);
    end
    check("reset_recovery", spi_status[domain] == 1'(tb_planted("reset_recovery")),
          $sformatf("domain %0d still shows reset 100 us after its release (status 0x%02x)", domain, spi_status));
    clear_error();
    spi_read(probe, data);
    check("reset_recovery", spi_status[ST_ERROR] == 1'b0,
          $sformatf("access to 0x%04x after domain %0d recovered set the error (status 0x%02x)", probe, domain,
                    spi_status));

    // An est reset clears the configuration table, so every chain is
    // disabled until the table is written and committed again.
    if (domain == DOMAIN_EST) begin
      write_targets(0, 0, 32);
      commit_targets(0, 0, 32);
    end
    tb_reset_window(start, $realtime, domain);
  endtask

  // SPI FRAMES CUT BY A RESET
  // A board reset (pll 0) or a reference PLL unlock (pll 1) resets the
  // control unit in the middle of the host's frames, and the host goes on as
  // if nothing happened. SCRATCH shows which writes were taken, and its reset
  // value is 0. The reference stops for 300 ns, the PLL model drops LOCK four
  // reference periods later and locks again about 10 us after the return.
  task automatic spi_shift(input logic [63:0] bits, input int count);
    for (int b = count - 1; b >= 0; b--) begin
      spi_mosi = bits[b];
      #(spi_ns / 2.0);
      spi_sck = 1'b1;
      #(spi_ns / 2.0);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_deselect();
    #(spi_ns / 2.0);
    spi_cs_n = 1'b1;
    #(spi_ns);
  endtask

  task automatic cut_reset(input bit pll);
    if (pll) begin
      ref_hold = 1'b1;
      #(300.0);
      check("spi_cut_reset", (dut.ctl_rst_n === 1'b0) != tb_planted("spi_cut_reset"),
            "ctl_rst_n not asserted 300 ns after the reference stopped");
      ref_hold = 1'b0;
    end else begin
      board_reset_n = 1'b0;
      #(300.0);
      check("spi_cut_reset", (dut.ctl_rst_n === 1'b0) != tb_planted("spi_cut_reset"),
            "ctl_rst_n not asserted at the end of the board reset");
      board_reset_n = 1'b1;
    end
    wait (dut.ctl_rst_n === 1'b1);
  endtask

  task automatic cut_next(input string what, input int unsigned data);
    int unsigned got;
    spi_write(A_SCRATCH, data);
    spi_read(A_SCRATCH, got);
    check("spi_cut_next", got == (data ^ 32'(tb_planted("spi_cut_next"))),
          $sformatf("SCRATCH reads 0x%08x after a write of 0x%08x that followed %s", got, data, what));
  endtask

  task automatic spi_cut(input bit pll);
    int unsigned data;
    real         start;
    string       source;

    source = pll ? "PLL unlock" : "board reset";
    start  = $realtime;

    // Rest of a cut burst
    // The reset comes 200 ns after the SCK rise of the first word's last
    // bit, and the host clocks the rest 2 us after the release. Those bits
    // happen to read as a write of 0x33333333 to SCRATCH and eight more bits.
    spi_write(A_SCRATCH, 32'h1111_1111);
    spi_cs_n = 1'b0;
    #(spi_ns);
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h2222_2222}, 56);
    #(150.0);
    cut_reset(pll);
    #(2000.0);
    spi_shift({CMD_WRITE, A_SCRATCH, 32'h3333_3333, 8'h00}, 64);
    spi_deselect();
    spi_read(A_SCRATCH, data);
    check("spi_cut_rest", (data == 0 && !spi_status[ST_ERROR]) != tb_planted("spi_cut_rest"),
          $sformatf("SCRATCH reads 0x%08x, status 0x%02x after the rest of a burst cut by a %s", data, spi_status,
                    source));
    cut_next("the cut burst", 32'h6666_6666);

    // CS falls in the reset
    fork
      cut_reset(pll);
      begin
        wait (dut.ctl_rst_n === 1'b0);
        #(150.0);
        spi_cs_n = 1'b0;
      end
    join
    #(2000.0);
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h4444_4444}, 56);
    spi_deselect();
    spi_read(A_SCRATCH, data);
    check("spi_cut_held", (data == 0) != tb_planted("spi_cut_held"),
          $sformatf("SCRATCH reads 0x%08x after a frame whose CS fell in a %s", data, source));
    cut_next("a frame selected in the reset", 32'h7777_7777);

    // CS falls in the first ctl_clk cycle after the reset
    cut_reset(pll);
    #(1.0);
    spi_cs_n = 1'b0;
    #(spi_ns);
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h5555_5555}, 56);
    spi_deselect();
    spi_read(A_SCRATCH, data);
    check("spi_cut_first", data == (32'h5555_5555 ^ 32'(tb_planted("spi_cut_first"))),
          $sformatf("SCRATCH reads 0x%08x after a frame selected in the first cycle after a %s", data, source));

    // CS falls in the fifth cycle
    cut_reset(pll);
    repeat (4) @(posedge dut.ctl_clk);
    #(1.0);
    spi_cs_n = 1'b0;
    #(spi_ns);
    spi_shift({8'h00, CMD_WRITE, A_SCRATCH, 32'h5A5A_5A5A}, 56);
    spi_deselect();
    spi_read(A_SCRATCH, data);
    check("spi_cut_later", data == (32'h5A5A_5A5A ^ 32'(tb_planted("spi_cut_later"))),
          $sformatf("SCRATCH reads 0x%08x after a frame selected in the fifth cycle after a %s", data, source));
    clear_error();
    tb_reset_window(start, $realtime, DOMAIN_CTL);
  endtask

  // TARGETS
  // Commit k gives every field of a chain its own value, so a row read half
  // old and half new shows in the correction.
  function automatic int target_gain(input int commit, input int chain);
    return 64 * commit + chain;
  endfunction

  function automatic int target_phase(input int commit, input int chain);
    return 512 * commit + 3 * chain;
  endfunction

  function automatic int target_delay(input int commit, input int chain);
    return 16 * commit - chain;
  endfunction

  task automatic write_targets(input int commit, input int first, input int count);
    byte unsigned frame[$];
    frame = '{CMD_WRITE, 8'h20, 8'(2 * first)};
    for (int c = first; c < first + count; c++) begin
      int unsigned word0;
      int unsigned word1;
      word0 = {1'b1, 7'd0, 8'(tb_base_lag(c)), 16'(target_gain(commit, c))};
      word1 = {16'(target_phase(commit, c)), 16'(target_delay(commit, c))};
      frame.push_back(word0[31:24]);
      frame.push_back(word0[23:16]);
      frame.push_back(word0[15:8]);
      frame.push_back(word0[7:0]);
      frame.push_back(word1[31:24]);
      frame.push_back(word1[23:16]);
      frame.push_back(word1[15:8]);
      frame.push_back(word1[7:0]);
    end
    spi_frame(frame);
    check("cfg_write", spi_rx[0][ST_TABLE] == 1'(tb_planted("cfg_write")), $sformatf("table busy at commit %0d", commit));
  endtask

  task automatic commit_targets(input int commit, input int first, input int count);
    int unsigned status_word;
    spi_write(A_TABLE_COMMIT, 32'h1);
    for (int c = first; c < first + count; c++)
      tb_target($realtime, commit, c, target_gain(commit, c), target_phase(commit, c), target_delay(commit, c));
    for (int poll = 0; poll < 40; poll++) begin
      #(2000.0);
      spi_read(A_TABLE_STATUS, status_word);
      if (!status_word[0]) break;
    end
    check("cfg_commit", status_word[0] == 1'(tb_planted("cfg_commit")), $sformatf("commit %0d still busy after 40 polls", commit));
  endtask

  // A new commit about every window. Each changes eight chains, because a
  // burst of all 32 rows takes 205 us at 10 MHz.
  task automatic cfg_every_window();
    for (int k = 1; k <= int'(tb_param("commits")); k++) begin
      real start;
      start = $realtime;
      write_targets(k, 8 * (k % 4), 8);
      commit_targets(k, 8 * (k % 4), 8);
      wait_until(start + tb_param("commit_every_us") * 1000.0);
    end
  endtask

  // Two commits of different chains. Chain 0 must keep its first new target
  // after chain 1's commit.
  task automatic cfg_double_commit();
    int unsigned word0;
    write_targets(1, 0, 1);
    commit_targets(1, 0, 1);
    write_targets(2, 1, 1);
    commit_targets(2, 1, 1);
    spi_read(A_TABLE_ACTIVE, word0);
    check("cfg_double_commit", word0[15:0] == 16'(target_gain(1, 0) ^ tb_planted("cfg_double_commit")) && word0[31] == 1'b1,
          $sformatf("chain 0 active row word 0 reads 0x%08x after chain 1's commit", word0));
  endtask

  // ESTIMATOR SETTING WRITES
  // A write aimed at a group's accept holds SCK low before the last bit of
  // its word until the group's next mark above (its running job's first
  // record or its next job's waiting offer), then places the rise so that the setting reaches est_cfg offset est_clk
  // periods from the accept. The interface sets no lowest SCK rate, so the
  // held clock is legal. The time from the SCK rise to est_cfg is the mean
  // of the writes before.
  real setting_latency  = 0.0;
  int  setting_arrivals = 0;

  task automatic setting_write(input shortint unsigned addr, input int unsigned data, input int group = -1,
                               input real offset = 0.0);
    logic [55:0] bits;
    real         est_ns;
    real         rise;
    real         at;
    int unsigned begins;
    logic        after_offer;

    est_ns = 1000.0 / 92.16 * (1.0 + tb_param("ref_ppm") * 1.0e-6);
    bits = {CMD_WRITE, addr, data};
    spi_cs_n = 1'b0;
    #(spi_ns);
    for (int b = 55; b >= 0; b--) begin
      spi_mosi = bits[b];
      #(spi_ns / 2.0);
      if (b == 0 && group >= 0) begin
        after_offer = accept_after_offer;
        begins = after_offer ? offers[group] : record_begins[group];
        for (int poll = 0; poll < 40000 && (after_offer ? offers[group] : record_begins[group]) == begins; poll++)
          #(5.0);
        at = (after_offer ? offer_at[group] + offer_to_accept : record_begun_at[group] + record_to_accept)
             - setting_latency + offset * est_ns;
        if ((after_offer ? offers[group] : record_begins[group]) == begins)
          tb_note($sformatf("no %s of group %0d within 200 us", after_offer ? "waiting offer" : "record", group));
        else if (at > $realtime) #(at - $realtime);
        else tb_note($sformatf("setting write for group %0d placed %.1f ns late", group, $realtime - at));
      end
      spi_sck = 1'b1;
      rise = $realtime;
      if (b == 0) tb_setting_write(rise, int'(addr), int'(data), group);
      #(spi_ns / 2.0);
      spi_sck = 1'b0;
    end
    #(spi_ns / 2.0);
    spi_cs_n = 1'b1;

    for (int poll = 0; poll < 200 && settings_changed_at <= rise; poll++) #(10.0);
    if (settings_changed_at > rise) begin
      setting_latency = (setting_latency * setting_arrivals + settings_changed_at - rise) / (setting_arrivals + 1);
      setting_arrivals++;
    end
    #(spi_ns);
  endtask

  // The first write reaches est_clk while group 0 alone runs a job and
  // changes two settings, the second while every group runs one. The rest
  // toggle the forgetting exponent on each group's accept in events 2 and 3,
  // aimed alternately at the accept's edge and the edge after it.
  task automatic setting_writes();
    real dither [3] = '{0.0, 0.33, -0.33};
    wait_until(tb_param("setting_first_us") * 1000.0);
    setting_write(A_EST_P_LOG2, {18'd0, 6'(-3), 2'd0, 6'(-10)});
    wait_until(tb_param("setting_all_us") * 1000.0);
    setting_write(A_EST_LAMBDA, 32'd12);
    wait_until(tb_param("setting_edge_us") * 1000.0);
    for (int k = 0; k < 16; k++)
      setting_write(A_EST_LAMBDA, k % 2 == 0 ? 32'd13 : 32'd12, k % 8, real'(k % 2) + dither[(k / 2) % 3]);
  endtask

  // A whole ring read in one burst while records keep arriving.
  task automatic history_dump(input int chain);
    byte unsigned frame[$];
    int unsigned words[$];
    frame = '{CMD_READ, 8'(16'(A_HISTORY + 128 * chain) >> 8), 8'(A_HISTORY + 128 * chain), 8'h00};
    for (int i = 0; i < 4 * 128; i++) frame.push_back(8'h00);
    tb_history_start($realtime, chain);
    spi_frame(frame);
    for (int i = 0; i < 128; i++)
      words.push_back({spi_rx[4 + 4*i], spi_rx[5 + 4*i], spi_rx[6 + 4*i], spi_rx[7 + 4*i]});
    for (int r = 0; r < 32; r++)
      tb_history(chain, r, int'(words[4*r]), int'(words[4*r + 1]), int'(words[4*r + 2]));
  endtask

  // ETHERNET RESET IN A SETTINGS WRITE
  // The crystal stops after one of its rising edges, and the PLL model drops
  // LOCK four input periods later, which resets the Ethernet domain alone at
  // a time chosen to the nanosecond. The SCK rise of the cut write comes
  // eth_reset_after_ns before the drop. The crystal runs again once LOCK is
  // low, and the PLL locks again about 10 us later.
  task automatic settings_write_cut(input int unsigned data);
    logic [55:0] bits;
    real         last_rise;
    real         lock_drop;

    bits = {CMD_WRITE, A_UDP_CONTROL, data};
    spi_cs_n = 1'b0;
    #(spi_ns);
    for (int b = 55; b >= 0; b--) begin
      spi_mosi = bits[b];
      #(spi_ns / 2.0);
      if (b == 0) begin
        // Rising edges of the crystal fall at 3 ns plus odd multiples of its
        // half period.
        last_rise = $realtime + tb_param("eth_reset_after_ns") - 8.0 * xtal_half;
        last_rise = 3.0 + xtal_half * (2.0 * $ceil((last_rise - 3.0 - xtal_half) / (2.0 * xtal_half)) + 1.0);
        if (last_rise < $realtime) last_rise = last_rise + 2.0 * xtal_half;
        lock_drop = last_rise + 8.0 * xtal_half;
        fork
          begin
            wait_until(last_rise + 1.0);
            xtal_hold = 1'b1;
          end
        join_none
        wait_until(lock_drop - tb_param("eth_reset_after_ns"));
        tb_udp_write($realtime, int'(data), 1);
      end
      spi_sck = 1'b1;
      #(spi_ns / 2.0);
      spi_sck = 1'b0;
    end
    #(spi_ns / 2.0);
    spi_cs_n = 1'b1;
    #(spi_ns);
  endtask

  // The write's last bit waits for the release, and its SCK rise comes
  // first_access_ns after the request of the configuration resend falls, so
  // that the write is decided in the first ctl_clk cycle with the domain ready.
  task automatic settings_write_first(input int unsigned data);
    logic [55:0] bits;

    bits = {CMD_WRITE, A_UDP_CONTROL, data};
    spi_cs_n = 1'b0;
    #(spi_ns);
    for (int b = 55; b >= 0; b--) begin
      spi_mosi = bits[b];
      #(spi_ns / 2.0);
      if (b == 0) begin
        wait (dut.eth_rst_n === 1'b1);
`ifdef TB_SIDE_PROBES
        @(negedge dut.ctl.eth_cfg_bus.req);
`endif
        #(tb_param("first_access_ns"));
        tb_udp_write($realtime, int'(data), 2);
      end
      spi_sck = 1'b1;
      #(spi_ns / 2.0);
      spi_sck = 1'b0;
    end
    #(spi_ns / 2.0);
    spi_cs_n = 1'b1;
    #(spi_ns);
  endtask

  task automatic eth_setting_reset();
    int unsigned data;
    real         start;

    wait_until(tb_param("eth_reset_at_us") * 1000.0);
    start = $realtime;
    fork
      settings_write_cut({19'd0, 5'(int'(tb_param("cut_chain"))), 6'd0, 2'b11});
      begin
        // The netlist has no probe of the lock, which drops 160 ns after
        // the crystal stops.
`ifdef TB_SIDE_PROBES
        wait (dut.eth_locked === 1'b0);
        #(100.0);
`else
        wait (xtal_hold === 1'b1);
        #(400.0);
`endif
        xtal_hold = 1'b0;
      end
    join
    settings_write_first({19'd0, 5'(int'(tb_param("first_chain"))), 6'd0, 2'b11});
    spi_read(A_STATUS, data);
    tb_note($sformatf("status 0x%02x after the first access", spi_status));
    spi_read(A_ERROR_INFO, data);
    tb_note($sformatf("ERROR_INFO 0x%08x after the first access", data));
    clear_error();
    tb_reset_window(start, $realtime, DOMAIN_ETH);
  endtask

  // Stream settings on both sides of the streamer's crossing, and the first
  // ctl_clk cycle with the Ethernet domain ready after its reset against the
  // cycle that decides the first write after it.
  logic [6:0] udp_eth_bits = 7'h7F;
  logic [6:0] udp_est_bits = 7'h7F;
  logic       eth_watch    = 1'b0;
  real        eth_ready_at = -1.0;
  real        eth_write_at = -1.0;
  int         eth_accepted = 0;

  always @(dut.eth_rst_n) if (eth_started) tb_eth_level($realtime, int'(dut.eth_rst_n === 1'b1));

`ifdef TB_SIDE_PROBES
  always @(posedge dut.eth_clk)
    if (udp_eth_bits != {dut.udp_cfg.est_enable, dut.udp_cfg.raw_enable, dut.udp_cfg.raw_chain}) begin
      udp_eth_bits = {dut.udp_cfg.est_enable, dut.udp_cfg.raw_enable, dut.udp_cfg.raw_chain};
      tb_udp_settings($realtime, 0, int'(udp_eth_bits));
    end

  // The est_clk side is sampled out of its own reset only. During the reset
  // it holds its reset value, which the netlist reaches from its power-up
  // value at the first edge and the RTL at time zero.
  always @(posedge dut.est_clk)
    if (dut.est_rst_n === 1'b1 &&
        udp_est_bits != {dut.udp_tx.est_enable, dut.udp_tx.raw_enable, dut.udp_tx.raw_chain}) begin
      udp_est_bits = {dut.udp_tx.est_enable, dut.udp_tx.raw_enable, dut.udp_tx.raw_chain};
      tb_udp_settings($realtime, 1, int'(udp_est_bits));
    end

  always @(posedge dut.ctl_clk) if (eth_started) begin
    if (dut.eth_rst_n === 1'b0 && !eth_watch) begin
      eth_watch    = 1'b1;
      eth_ready_at = -1.0;
      eth_write_at = -1.0;
    end
    if (eth_watch && dut.eth_rst_n === 1'b1) begin
      if (dut.ctl.regs.eth_ok && eth_ready_at < 0.0) eth_ready_at = $realtime;
      if (dut.ctl.regs.bus_write && eth_write_at < 0.0) begin
        eth_write_at = $realtime;
        eth_accepted = int'(dut.ctl.eth_write);
      end
      if (eth_ready_at > 0.0 && eth_write_at > 0.0) begin
        tb_first_access(eth_ready_at, eth_write_at, eth_accepted);
        eth_watch = 1'b0;
      end
    end
  end

  // LATE CORRECTIONS
  // Every fresh correction the transmitter reports, and the late check's
  // answer four cycles later.
  always @(posedge dut.cor_clk) if (cor_started && dut.cor_rst_n) begin
    if (dut.cor_stat.sent) tb_cor_sent($realtime, int'(dut.cor_stat.sent_chain), int'(dut.cor_stat.sent_event));
    if (dut.ctl.cor_late || dut.ctl.tdd_untimed) tb_cor_mark($realtime, int'(dut.ctl.cor_late), int'(dut.ctl.tdd_untimed));
  end
`endif

  task automatic cor_late_counts();
    int unsigned late;
    int unsigned untimed;
    spi_read(A_COR_LATE, late);
    spi_read(A_COR_UNTIMED, untimed);
    tb_cor_counts(int'(late), int'(untimed));
  endtask

  // RUN
  int failures;

  initial begin
    int unsigned data;
    #1.0;
    board_reset_n = 1'b0;
    #(200.0);
    board_reset_n = 1'b1;
    wait (dut.ctl_rst_n === 1'b1);
    #(1000.0);
    if (tb_param("spi_cut") > 0.0) begin
      spi_cut(1'b0);
      spi_cut(1'b1);
    end
    configure();
    tb_note($sformatf("configured at %.3f us", $realtime / 1000.0));

    if (tb_param("reset_domain") >= 0.0) begin
      wait_until(tb_param("reset_at_us") * 1000.0);
      domain_reset(int'(tb_param("reset_domain")), shortint'(int'(tb_param("reset_probe"))));
    end

    if (tb_param("commits") > 0.0) begin
      wait_until(tb_param("cfg_at_us") * 1000.0);
      if (tb_param("commits") == 2.0 && case_name == "tb_cfg_double_commit") cfg_double_commit();
      else cfg_every_window();
    end

    if (tb_param("setting_writes") > 0.0) setting_writes();

    if (tb_param("eth_setting_reset") > 0.0) eth_setting_reset();

    if (tb_param("history_chain") >= 0.0) begin
      wait_until(tb_param("history_at_us") * 1000.0);
      history_dump(int'(tb_param("history_chain")));
    end

    wait_until(end_us * 1000.0);
    if (tb_param("late_check") > 0.0) cor_late_counts();
    spi_read(A_LINK_FRAMES_OK, data);
    tb_note($sformatf("control unit counts: link frames %0d", data));
    spi_read(A_LINK_CRC_ERRORS, data);
    tb_note($sformatf("control unit counts: CRC errors %0d", data));
    spi_read(A_UDP_RAW_PACKETS, data);
    tb_note($sformatf("control unit counts: raw packets %0d", data));
    spi_read(A_UDP_RAW_DROPS, data);
    tb_note($sformatf("control unit counts: raw windows dropped %0d", data));
    spi_read(A_COR_SENT, data);
    tb_note($sformatf("control unit counts: corrections sent %0d", data));
`ifdef TB_RTL_PROBES
    tb_note($sformatf("reset leaves released %0d cor, %0d eth times", leaf_releases[0], leaf_releases[1]));
    check("reset_leaves", leaf_errors == 0 && leaf_releases[0] > 0 && leaf_releases[1] > 0,
          leaf_errors != 0 ? $sformatf("%0d mismatches, first: %s", leaf_errors, leaf_error)
                           : "a domain was never seen leaving reset");
`endif
    failures = tb_end($realtime);
    if (failures != 0) $fatal(1, "%0d checks failed", failures);
    $finish;
  end

endmodule
