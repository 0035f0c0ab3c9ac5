// Calibration tracker top level on the LFE5U-85F.
module jc_top
  import jc_pkg::*;
  import jc_clocks_pkg::*;
  import jc_link_pkg::*;
  import jc_group_pkg::*;
  import jc_est_pkg::*;
  import jc_out_pkg::*;
(
  // LINK INPUT
  input  logic       link_clk_in,
  input  logic       link_frame,
  input  logic [9:0] link_data,

  // REFERENCE AND CORRECTION OUTPUT
  input  logic       ref_clk,
  input  logic       radio_frame,
  output logic       cor_clk_out,
  output logic [1:0] cor_data,

  // ETHERNET
  input  logic       xtal_25m,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,
  input  logic       phy_int_n,

  // CONTROL
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output wire        irq_n,
  input  logic       board_reset_n
);

  // CLOCKS AND RESETS
  // The crossing resets of jc_clocks are left open. Each unit that owns a
  // crossing resets both of its ends itself (jc_afifo, jc_hs_bus pairs in
  // jc_ctl), so a shared pair reset would only duplicate them.
  logic         est_clk;
  logic         ctl_clk;
  logic         cor_clk;
  logic         eth_clk;
  logic         eth_clk90;
  logic         link_arst_n;
  logic         ref_locked;
  logic         eth_locked;
  logic         est_rst_n;
  logic         est_rst_level_n;
  logic         ctl_rst_n;
  logic         cor_rst_n;
  logic         eth_rst_n;
  clocks_cfg_t  clocks_cfg;
  clocks_stat_t clocks_stat;

  jc_clocks clocks (
    .ref_clk,
    .xtal_25m,
    .board_reset_n,
    .est_clk,
    .ctl_clk,
    .cor_clk,
    .eth_clk,
    .eth_clk90,
    .link_arst_n,
    .ref_locked,
    .eth_locked,
    .est_rst_n,
    .est_rst_level_n,
    .ctl_rst_n,
    .cor_rst_n,
    .eth_rst_n,
    .ctl_est_rst_n  (),
    .ctl_cor_rst_n  (),
    .ctl_eth_rst_n  (),
    .est_cor_rst_n  (),
    .cor_est_rst_n  (),
    .est_eth_rst_n  (),
    .eth_est_rst_n  (),
    .cfg            (clocks_cfg),
    .stat           (clocks_stat)
  );

  // LINK RECEIVER
  // link_up is left open because the control unit takes the same state in
  // ctl_clk from link_stat (state and locked).
  dfr_bus_t   dfr;
  link_cfg_t  link_cfg;
  link_stat_t link_stat;

  // RESET LEAVES
  // The correction and Ethernet resets get a leaf for each of their two
  // units, the output unit at its pins and the control unit. The estimator
  // reset stays one net: split per unit, it cost the placement 11% more wire
  // after legalisation, because flip-flops on different reset nets cannot
  // share a slice.
  logic cor_tx_rst_n, cor_ctl_rst_n, eth_udp_rst_n, eth_ctl_rst_n;

  jc_reset_leaf cor_tx_leaf  (.clk(cor_clk), .rst_n_in(cor_rst_n), .rst_n(cor_tx_rst_n));
  jc_reset_leaf cor_ctl_leaf (.clk(cor_clk), .rst_n_in(cor_rst_n), .rst_n(cor_ctl_rst_n));
  jc_reset_leaf eth_udp_leaf (.clk(eth_clk), .rst_n_in(eth_rst_n), .rst_n(eth_udp_rst_n));
  jc_reset_leaf eth_ctl_leaf (.clk(eth_clk), .rst_n_in(eth_rst_n), .rst_n(eth_ctl_rst_n));

  jc_link_rx link (
    .link_clk_in,
    .link_frame,
    .link_data,
    .link_arst_n,
    .ctl_clk,
    .ctl_rst_n,
    .est_clk,
    .est_rst_n,
    .cfg     (link_cfg),
    .stat    (link_stat),
    .dfr,
    .link_up ()
  );

  // GROUPS AND ESTIMATORS
  group_cfg_t                       group_cfg;
  group_stat_t [GROUPS-1:0]         group_stat;
  est_cfg_t                         est_cfg;
  est_stat_t   [GROUPS-1:0]         est_stat;
  est_job_t    [GROUPS-1:0]         job;
  logic        [GROUPS-1:0]         job_valid;
  logic        [GROUPS-1:0]         job_ready;
  logic        [GROUPS-1:0]         job_done;
  logic        [GROUPS-1:0]         rd_en;
  logic        [GROUPS-1:0][1:0]    rd_chain;
  logic        [GROUPS-1:0][8:0]    rd_ref_addr;
  logic        [GROUPS-1:0][8:0]    rd_fb_addr;
  logic        [GROUPS-1:0][47:0]   rd_ref;
  logic        [GROUPS-1:0][47:0]   rd_fb;
  logic        [GROUPS-1:0][3:0][7:0] lag;
  logic        [GROUPS-1:0]         cfg_req;
  logic        [GROUPS-1:0][4:0]    cfg_chain;
  logic        [GROUPS-1:0]         cfg_ack;
  cfg_row_t                         cfg_row;
  est_rec_t    [GROUPS-1:0]         group_rec;
  logic        [GROUPS-1:0]         group_rec_valid;
  logic        [GROUPS-1:0]         group_rec_ready;

  // Shared extraction unit behind its request queue
  logic                    [GROUPS-1:0]      ext_req_valid;
  jc_rls_pkg::ext_req_t    [GROUPS-1:0]      ext_req;
  logic                    [GROUPS-1:0][1:0] ext_req_chain;
  logic                    [GROUPS-1:0]      ext_req_ack;
  logic                    [GROUPS-1:0]      ext_res_valid;
  logic                    [1:0]             ext_res_chain;
  jc_rls_pkg::ext_result_t                   ext_res;
  logic                                      unit_valid, unit_ack, unit_res_valid;
  jc_rls_pkg::ext_req_t                      unit_req;

  jc_extract_queue #(.REQUESTERS(GROUPS)) extract_queue (
    .clk            (est_clk),
    .rst_n          (est_rst_n),
    .req_valid      (ext_req_valid),
    .req            (ext_req),
    .req_chain      (ext_req_chain),
    .req_ack        (ext_req_ack),
    .unit_valid,
    .unit_req,
    .unit_ack,
    .unit_res_valid,
    .res_valid      (ext_res_valid),
    .res_chain      (ext_res_chain)
  );

  jc_extract #(.REQUESTERS(1)) extraction (
    .clk       (est_clk),
    .rst_n     (est_rst_n),
    .req_valid (unit_valid),
    .req       (unit_req),
    .req_ack   (unit_ack),
    .res_valid (unit_res_valid),
    .res       (ext_res)
  );

  // SETTINGS PER GROUP
  // A group takes the estimator settings when it accepts a job and keeps
  // them until its next one, because the shared pipeline and group 7's core
  // would apply a change in flight in different cycles. Until its first
  // job a group follows est_cfg, so the boot round sees the settings too.
  est_cfg_t    [GROUPS-1:0]         group_est_cfg;
  logic        [GROUPS-1:0]         job_running;

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      group_est_cfg <= {GROUPS{EST_CFG_DEFAULT}};
      job_running   <= '0;
    end else
      for (int g = 0; g < GROUPS; g++) begin
        if (job_ready[g] || !job_running[g])
          group_est_cfg[g] <= est_cfg;
        if (job_valid[g] && job_ready[g])
          job_running[g] <= 1'b1;
        else if (job_ready[g])
          job_running[g] <= 1'b0;
      end

  // Groups 0 to 6 take turns on one pipelined RLS datapath, each a cycle
  // after the last, and group 7 keeps its own core.
  localparam int SHARED = 7;

  logic [SHARED-1:0][4:0] pipe_lambda_shift;
  logic signed [SHARED-1:0][5:0] pipe_p_bound_log2;

  for (genvar g = 0; g < SHARED; g++) begin : g_pipe_settings
    assign pipe_lambda_shift[g] = group_est_cfg[g].lambda_shift;
    assign pipe_p_bound_log2[g] = group_est_cfg[g].p_bound_log2;
  end

  logic                  [GROUPS-1:0][2:0] slot_phase;
  jc_rls_pkg::slot_t     [GROUPS-1:0]      core_slot;
  jc_rls_pkg::csample_t  [GROUPS-1:0][2:0] core_u;
  jc_rls_pkg::csample_t  [GROUPS-1:0]      core_y;
  jc_rls_pkg::pstate_t   [GROUPS-1:0]      core_tail_p;
  jc_rls_pkg::taps_t     [GROUPS-1:0]      core_tail_taps;
  jc_rls_pkg::spectrum_t [GROUPS-1:0]      core_tail_spectrum;

  // SHARED CORRELATORS
  // Groups p and p + 4 take turns on one correlator. Frames arrive in chain
  // order, so group p's windows are done before group p + 4's first frame.
  localparam int PAIRS = GROUPS / 2;

  logic         [GROUPS-1:0]       corr_pending;
  logic         [GROUPS-1:0]       corr_free;
  logic         [GROUPS-1:0]       corr_take;
  logic         [GROUPS-1:0][2:0]  corr_index;
  logic         [GROUPS-1:0]       corr_finish;
  corr_result_t [PAIRS-1:0]        corr_result;
  logic         [GROUPS-1:0]       corr_rd_request;
  logic         [PAIRS-1:0][1:0]   corr_rd_chain;
  logic         [PAIRS-1:0][8:0]   corr_rd_ref_addr;
  logic         [PAIRS-1:0][8:0]   corr_rd_fb_addr;
  logic         [GROUPS-1:0]       corr_rd_grant;

  for (genvar p = 0; p < PAIRS; p++) begin : g_share
    jc_group_share share (
      .clk         (est_clk),
      .rst_n       (est_rst_n),
      .cfg         ({group_cfg.corr, group_cfg.corr}),
      .lag         ({lag[p + PAIRS], lag[p]}),
      .pending     ({corr_pending[p + PAIRS], corr_pending[p]}),
      .free        ({corr_free[p + PAIRS], corr_free[p]}),
      .take        ({corr_take[p + PAIRS], corr_take[p]}),
      .take_index  ({corr_index[p + PAIRS], corr_index[p]}),
      .finish      ({corr_finish[p + PAIRS], corr_finish[p]}),
      .result      (corr_result[p]),
      .rd_request  ({corr_rd_request[p + PAIRS], corr_rd_request[p]}),
      .rd_chain    (corr_rd_chain[p]),
      .rd_ref_addr (corr_rd_ref_addr[p]),
      .rd_fb_addr  (corr_rd_fb_addr[p]),
      .rd_grant    ({corr_rd_grant[p + PAIRS], corr_rd_grant[p]}),
      .rd_ref      ({rd_ref[p + PAIRS], rd_ref[p]}),
      .rd_fb_signs ({rd_fb[p + PAIRS][47], rd_fb[p + PAIRS][35], rd_fb[p + PAIRS][23], rd_fb[p + PAIRS][11],
                     rd_fb[p][47], rd_fb[p][35], rd_fb[p][23], rd_fb[p][11]})
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    jc_group #(.GROUP(g)) group (
      .est_clk,
      .est_rst_n,
      .dfr,
      .job         (job[g]),
      .job_valid   (job_valid[g]),
      .job_ready   (job_ready[g]),
      .job_done    (job_done[g]),
      .rd_en       (rd_en[g]),
      .rd_chain    (rd_chain[g]),
      .rd_ref_addr (rd_ref_addr[g]),
      .rd_fb_addr  (rd_fb_addr[g]),
      .rd_ref      (rd_ref[g]),
      .rd_fb       (rd_fb[g]),
      .corr_pending     (corr_pending[g]),
      .corr_free        (corr_free[g]),
      .corr_take        (corr_take[g]),
      .corr_index       (corr_index[g]),
      .corr_finish      (corr_finish[g]),
      .corr_result      (corr_result[g % PAIRS]),
      .corr_rd_request  (corr_rd_request[g]),
      .corr_rd_chain    (corr_rd_chain[g % PAIRS]),
      .corr_rd_ref_addr (corr_rd_ref_addr[g % PAIRS]),
      .corr_rd_fb_addr  (corr_rd_fb_addr[g % PAIRS]),
      .corr_rd_grant    (corr_rd_grant[g]),
      .cfg         (group_cfg),
      .stat        (group_stat[g])
    );

    jc_rls #(.GROUP(g), .SHARED_CORE(g < SHARED), .PHASE_OFFSET(g < SHARED ? g : 0)) rls (
      .est_clk,
      .est_rst_n,
      .job         (job[g]),
      .job_valid   (job_valid[g]),
      .job_ready   (job_ready[g]),
      .job_done    (job_done[g]),
      .rd_en       (rd_en[g]),
      .rd_chain    (rd_chain[g]),
      .rd_ref_addr (rd_ref_addr[g]),
      .rd_fb_addr  (rd_fb_addr[g]),
      .rd_ref      (rd_ref[g]),
      .rd_fb       (rd_fb[g]),
      .lag         (lag[g]),
      .cfg_req     (cfg_req[g]),
      .cfg_chain   (cfg_chain[g]),
      .cfg_ack     (cfg_ack[g]),
      .cfg_row,
      .rec         (group_rec[g]),
      .rec_valid   (group_rec_valid[g]),
      .rec_ready   (group_rec_ready[g]),
      .ext_req_valid (ext_req_valid[g]),
      .ext_req       (ext_req[g]),
      .ext_req_chain (ext_req_chain[g]),
      .ext_req_ack   (ext_req_ack[g]),
      .ext_res_valid (ext_res_valid[g]),
      .ext_res,
      .ext_res_chain,
      .cfg         (group_est_cfg[g]),
      .stat        (est_stat[g]),
      .slot_phase         (slot_phase[g]),
      .core_slot          (core_slot[g]),
      .core_u             (core_u[g]),
      .core_y             (core_y[g]),
      .core_tail_p        (core_tail_p[g]),
      .core_tail_taps     (core_tail_taps[g]),
      .core_tail_spectrum (core_tail_spectrum[g])
    );
  end

  // SHARED RLS PIPELINE
  jc_rls_pipe rls_pipe (
    .clk           (est_clk),
    .phase0        (slot_phase[0]),
    .slot          (core_slot[SHARED-1:0]),
    .u             (core_u[SHARED-1:0]),
    .y             (core_y[SHARED-1:0]),
    .lambda_shift  (pipe_lambda_shift),
    .p_bound_log2  (pipe_p_bound_log2),
    .tail_p        (core_tail_p[SHARED-1:0]),
    .tail_taps     (core_tail_taps[SHARED-1:0]),
    .tail_spectrum (core_tail_spectrum[SHARED-1:0])
  );

  assign core_tail_p[GROUPS-1]        = '0;
  assign core_tail_taps[GROUPS-1]     = '0;
  assign core_tail_spectrum[GROUPS-1] = '0;

  // Only group 0's phase is needed, and group 7's core signals stay inside it.
  logic unused_core;
  assign unused_core = ^{slot_phase[GROUPS-1:1], core_slot[GROUPS-1], core_u[GROUPS-1], core_y[GROUPS-1]};

  // RECORD COLLECTOR
  est_rec_t    rec;
  logic        rec_valid;
  correction_t cor;
  logic        cor_valid;

  jc_collect collect (
    .clk          (est_clk),
    .rst_n        (est_rst_n),
    .rec_in       (group_rec),
    .rec_in_valid (group_rec_valid),
    .rec_in_ready (group_rec_ready),
    .rec,
    .rec_valid,
    .cor,
    .cor_valid
  );

  // CORRECTION TRANSMITTER
  cor_cfg_t  cor_cfg;
  cor_stat_t cor_stat;

  jc_cor_tx cor_tx (
    .est_clk,
    .est_rst_n,
    .cor,
    .cor_valid,
    .cor_clk,
    .cor_rst_n   (cor_tx_rst_n),
    .cfg         (cor_cfg),
    .stat        (cor_stat),
    .cor_clk_out,
    .cor_data
  );

  // UDP STREAMER
  udp_cfg_t  udp_cfg;
  udp_stat_t udp_stat;

  jc_udp_tx udp_tx (
    .est_clk,
    .est_rst_n,
    .dfr,
    .rec,
    .rec_valid,
    .eth_clk,
    .eth_clk90,
    .eth_rst_n    (eth_udp_rst_n),
    .cfg          (udp_cfg),
    .stat         (udp_stat),
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd
  );

  // CONTROL
  // tdd and cor_late stay inside the control unit. The correction frame has
  // no late bit, so the transmitter takes neither, and late corrections are
  // counted in the control unit's own registers.
  logic spi_miso_out;
  logic spi_miso_oe;
  logic irq_drive;
  logic mdio_out;
  logic mdio_oe;
  logic phy_reset_request_n;

  jc_ctl ctl (
    .ctl_clk,
    .ctl_rst_n,
    .est_clk,
    .est_rst_n      (est_rst_level_n),
    .cor_clk,
    .cor_rst_n      (cor_ctl_rst_n),
    .eth_clk,
    .eth_rst_n      (eth_ctl_rst_n),
    .link_rst_n     (link_arst_n),
    .est_soft_reset (clocks_cfg.est),
    .cor_soft_reset (clocks_cfg.cor),
    .eth_soft_reset (clocks_cfg.eth),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso    (spi_miso_out),
    .spi_miso_oe,
    .irq_drive,
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in     (mdio),
    .phy_reset_n (phy_reset_request_n),
    .phy_int_n,
    .ref_pll_locked (ref_locked),
    .eth_pll_locked (eth_locked),
    .clocks_stat,
    .link_cfg,
    .link_stat,
    .dfr,
    .group_cfg,
    .group_stat,
    .est_cfg,
    .est_stat,
    .job_start   (job_valid & job_ready),
    .job_done,
    .cfg_req,
    .cfg_chain,
    .cfg_ack,
    .cfg_row,
    .rec,
    .rec_valid,
    .udp_cfg,
    .udp_stat,
    .radio_frame,
    .tdd         (),
    .cor_cfg,
    .cor_stat,
    .cor_late    ()
  );

  // PADS
  // irq_n is open drain and never driven high. The receive side of RGMII is
  // placed for a later receiver and left unconnected.
  assign spi_miso    = spi_miso_oe ? spi_miso_out : 1'bz;
  assign irq_n       = irq_drive ? 1'b0 : 1'bz;
  assign mdio        = mdio_oe ? mdio_out : 1'bz;
  assign phy_reset_n = phy_reset_request_n & eth_rst_n;

  logic unused_rgmii_rx;
  assign unused_rgmii_rx = ^{rgmii_rxc, rgmii_rx_ctl, rgmii_rxd};

endmodule
