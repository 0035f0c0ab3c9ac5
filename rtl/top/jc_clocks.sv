// Reference and Ethernet PLLs and the reset of every clock domain.
module jc_clocks
  import jc_clocks_pkg::*;
(
  input  logic         ref_clk,         // 122.88 MHz pad
  input  logic         xtal_25m,        // 25 MHz pad
  input  logic         board_reset_n,

  // CLOCKS
  output logic         est_clk,         // 92.16 MHz
  output logic         ctl_clk,         // 61.44 MHz
  output logic         cor_clk,         // 122.88 MHz
  output logic         eth_clk,         // 125 MHz
  output logic         eth_clk90,       // 125 MHz, 2 ns after eth_clk

  // DOMAIN RESETS
  output logic         link_arst_n,     // asynchronous, released by jc_link_rx in link_clk
  output logic         ref_locked,      // asynchronous level
  output logic         eth_locked,      // asynchronous level
  output logic         est_rst_n,       // on a global line
  output logic         est_rst_level_n, // est_rst_n at its synchronizer, on fabric wires
  output logic         ctl_rst_n,
  output logic         cor_rst_n,
  output logic         eth_rst_n,

  // CROSSING RESETS
  output logic         ctl_est_rst_n,   // ctl_clk, ctl or est in reset
  output logic         ctl_cor_rst_n,   // ctl_clk, ctl or cor in reset
  output logic         ctl_eth_rst_n,   // ctl_clk, ctl or eth in reset
  output logic         est_cor_rst_n,   // est_clk, est or cor in reset
  output logic         cor_est_rst_n,   // cor_clk, est or cor in reset
  output logic         est_eth_rst_n,   // est_clk, est or eth in reset
  output logic         eth_est_rst_n,   // eth_clk, est or eth in reset

  // CONTROL
  input  clocks_cfg_t  cfg,             // ctl_clk
  output clocks_stat_t stat             // ctl_clk
);

  // REFERENCE PLL
  // The VCO runs at 737.28 MHz. CLKOP is cor_clk and closes the feedback
  // loop, so cor_clk is aligned with the reference pad.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .CLKFB_DIV      (1),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (6),
    .CLKOP_CPHASE   (5),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (8),
    .CLKOS_CPHASE   (7),
    .CLKOS_FPHASE   (0),
    .CLKOS2_ENABLE  ("ENABLED"),
    .CLKOS2_DIV     (12),
    .CLKOS2_CPHASE  (11),
    .CLKOS2_FPHASE  (0),
    .CLKOS3_ENABLE  ("DISABLED"),
    .PLLRST_ENA     ("DISABLED"),
    .INTFB_WAKE     ("DISABLED"),
    .STDBY_ENABLE   ("DISABLED"),
    .DPHASE_SOURCE  ("DISABLED")
  ) ref_pll (
    .CLKI         (ref_clk),
    .CLKFB        (cor_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (cor_clk),
    .CLKOS        (est_clk),
    .CLKOS2       (ctl_clk),
    .CLKOS3       (),
    .LOCK         (ref_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // ETHERNET PLL
  // The VCO runs at 500 MHz, so one VCO cycle of CLKOS phase is exactly the
  // 90 degrees that RGMII transmit needs between data and TXC.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .CLKFB_DIV      (5),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (4),
    .CLKOP_CPHASE   (3),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (4),
    .CLKOS_CPHASE   (4),
    .CLKOS_FPHASE   (0),
    .CLKOS2_ENABLE  ("DISABLED"),
    .CLKOS3_ENABLE  ("DISABLED"),
    .PLLRST_ENA     ("DISABLED"),
    .INTFB_WAKE     ("DISABLED"),
    .STDBY_ENABLE   ("DISABLED"),
    .DPHASE_SOURCE  ("DISABLED")
  ) eth_pll (
    .CLKI         (xtal_25m),
    .CLKFB        (eth_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_clk),
    .CLKOS        (eth_clk90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (eth_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // RESET SOURCES
  // Every domain also resets with ctl, so the control side of a crossing
  // never outlives the configuration it holds.
  logic ctl_arst_n;
  logic est_arst_n;
  logic cor_arst_n;
  logic eth_arst_n;

  assign ctl_arst_n  = board_reset_n & ref_locked;
  assign est_arst_n  = ctl_arst_n & !cfg.est;
  assign cor_arst_n  = ctl_arst_n & !cfg.cor;
  assign eth_arst_n  = ctl_arst_n & eth_locked & !cfg.eth;
  assign link_arst_n = ctl_arst_n;

  // DOMAIN RESETS
  jc_reset_sync ctl_sync (.clk(ctl_clk), .arst_n(ctl_arst_n), .rst_n(ctl_rst_n));
  // The estimator reset reaches about 8,500 flops across the device. It
  // leaves its synchronizer on a global line through a DCCA, so that the
  // router does not build that tree from fabric wires; synthesis folds the
  // two inversions into the flops' reset inputs. Its release is timed from
  // the synchronizer through the buffer like any est_clk path.
  logic est_rst_n_local;
  logic est_rst_global;

  jc_reset_sync est_sync (.clk(est_clk), .arst_n(est_arst_n), .rst_n(est_rst_n_local));

  DCCA est_rst_buf (.CLKI(!est_rst_n_local), .CE(1'b1), .CLKO(est_rst_global));

  assign est_rst_n = !est_rst_global;

  // The control unit samples the estimator reset as a status level in
  // ctl_clk. Through the buffer that level would reach its synchronizer
  // through two inverters and the DCCA, and the crossing check allows no
  // logic before a first stage, so the control unit takes the reset at the
  // synchronizer's flop. Both nets leave the same flop, so every estimator
  // flip-flop still leaves reset at the same edge.
  assign est_rst_level_n = est_rst_n_local;
  jc_reset_sync cor_sync (.clk(cor_clk), .arst_n(cor_arst_n), .rst_n(cor_rst_n));
  jc_reset_sync eth_sync (.clk(eth_clk), .arst_n(eth_arst_n), .rst_n(eth_rst_n));

  // CROSSING RESETS
  jc_reset_sync ctl_est_sync (.clk(ctl_clk), .arst_n(est_arst_n), .rst_n(ctl_est_rst_n));
  jc_reset_sync ctl_cor_sync (.clk(ctl_clk), .arst_n(cor_arst_n), .rst_n(ctl_cor_rst_n));
  jc_reset_sync ctl_eth_sync (.clk(ctl_clk), .arst_n(eth_arst_n), .rst_n(ctl_eth_rst_n));

  jc_reset_sync est_cor_sync (.clk(est_clk), .arst_n(est_arst_n & cor_arst_n), .rst_n(est_cor_rst_n));
  jc_reset_sync cor_est_sync (.clk(cor_clk), .arst_n(est_arst_n & cor_arst_n), .rst_n(cor_est_rst_n));
  jc_reset_sync est_eth_sync (.clk(est_clk), .arst_n(est_arst_n & eth_arst_n), .rst_n(est_eth_rst_n));
  jc_reset_sync eth_est_sync (.clk(eth_clk), .arst_n(est_arst_n & eth_arst_n), .rst_n(eth_est_rst_n));

  // REFERENCE LOSS
  // The flag lives in the crystal's domain, which keeps running while the
  // reference PLL is unlocked and ctl is held in reset.
  logic xtal_rst_n;
  logic ref_locked_eth;
  logic ref_locked_seen;
  logic ref_lost;

  jc_reset_sync xtal_sync (.clk(eth_clk), .arst_n(board_reset_n & eth_locked), .rst_n(xtal_rst_n));

  jc_sync_bits #(.WIDTH(1)) ref_lock_sync (
    .clk(eth_clk), .rst_n(xtal_rst_n), .d(ref_locked), .q(ref_locked_eth)
  );

  always_ff @(posedge eth_clk or negedge xtal_rst_n)
    if (!xtal_rst_n) begin
      ref_locked_seen <= 1'b0;
      ref_lost        <= 1'b0;
    end else begin
      if (ref_locked_eth)                    ref_locked_seen <= 1'b1;
      if (ref_locked_seen && !ref_locked_eth) ref_lost        <= 1'b1;
    end

  // STATUS
  jc_sync_bits #(.WIDTH(3)) status_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     ({ref_locked, eth_locked, ref_lost}),
    .q     ({stat.ref_locked, stat.eth_locked, stat.ref_lost})
  );

  assign stat.est_reset = !ctl_est_rst_n;
  assign stat.cor_reset = !ctl_cor_rst_n;
  assign stat.eth_reset = !ctl_eth_rst_n;

endmodule
