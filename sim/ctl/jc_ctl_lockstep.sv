// Reference copy of the control unit run beside the bound instance, every output compared.
module jc_ctl_lockstep
  import jc_pkg::*;
  import jc_clocks_pkg::*;
  import jc_ctl_pkg::*;
(
  input logic                                    ctl_clk,
  input logic                                    ctl_rst_n,
  input logic                                    est_clk,
  input logic                                    est_rst_n,
  input logic                                    cor_clk,
  input logic                                    cor_rst_n,
  input logic                                    eth_clk,
  input logic                                    eth_rst_n,
  input logic                                    link_rst_n,
  input logic                                    est_soft_reset,
  input logic                                    cor_soft_reset,
  input logic                                    eth_soft_reset,
  input logic                                    spi_sck,
  input logic                                    spi_cs_n,
  input logic                                    spi_mosi,
  input logic                                    spi_miso,
  input logic                                    spi_miso_oe,
  input logic                                    irq_drive,
  input logic                                    mdc,
  input logic                                    mdio_out,
  input logic                                    mdio_oe,
  input logic                                    mdio_in,
  input logic                                    phy_reset_n,
  input logic                                    phy_int_n,
  input logic                                    ref_pll_locked,
  input logic                                    eth_pll_locked,
  input clocks_stat_t                            clocks_stat,
  input jc_link_pkg::link_cfg_t                  link_cfg,
  input jc_link_pkg::link_stat_t                 link_stat,
  input dfr_bus_t                                dfr,
  input jc_group_pkg::group_cfg_t                group_cfg,
  input jc_group_pkg::group_stat_t [GROUPS-1:0]  group_stat,
  input jc_est_pkg::est_cfg_t                    est_cfg,
  input jc_est_pkg::est_stat_t [GROUPS-1:0]      est_stat,
  input logic [GROUPS-1:0]                       job_start,
  input logic [GROUPS-1:0]                       job_done,
  input logic [GROUPS-1:0]                       cfg_req,
  input logic [GROUPS-1:0][4:0]                  cfg_chain,
  input logic [GROUPS-1:0]                       cfg_ack,
  input cfg_row_t                                cfg_row,
  input est_rec_t                                rec,
  input logic                                    rec_valid,
  input jc_out_pkg::udp_cfg_t                    udp_cfg,
  input jc_out_pkg::udp_stat_t                   udp_stat,
  input logic                                    radio_frame,
  input tdd_time_t                               tdd,
  input jc_out_pkg::cor_cfg_t                    cor_cfg,
  input jc_out_pkg::cor_stat_t                   cor_stat,
  input logic                                    cor_late
);

  // REFERENCE
  logic                                    est_soft_reset_ref;
  logic                                    cor_soft_reset_ref;
  logic                                    eth_soft_reset_ref;
  logic                                    spi_miso_ref;
  logic                                    spi_miso_oe_ref;
  logic                                    irq_drive_ref;
  logic                                    mdc_ref;
  logic                                    mdio_out_ref;
  logic                                    mdio_oe_ref;
  logic                                    phy_reset_n_ref;
  jc_link_pkg::link_cfg_t                  link_cfg_ref;
  jc_group_pkg::group_cfg_t                group_cfg_ref;
  jc_est_pkg::est_cfg_t                    est_cfg_ref;
  logic [GROUPS-1:0]                       cfg_ack_ref;
  cfg_row_t                                cfg_row_ref;
  jc_out_pkg::udp_cfg_t                    udp_cfg_ref;
  tdd_time_t                               tdd_ref;
  jc_out_pkg::cor_cfg_t                    cor_cfg_ref;
  logic                                    cor_late_ref;

  jc_ctl_ref reference (
    .ctl_clk,
    .ctl_rst_n,
    .est_clk,
    .est_rst_n,
    .cor_clk,
    .cor_rst_n,
    .eth_clk,
    .eth_rst_n,
    .link_rst_n,
    .est_soft_reset(est_soft_reset_ref),
    .cor_soft_reset(cor_soft_reset_ref),
    .eth_soft_reset(eth_soft_reset_ref),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso(spi_miso_ref),
    .spi_miso_oe(spi_miso_oe_ref),
    .irq_drive(irq_drive_ref),
    .mdc(mdc_ref),
    .mdio_out(mdio_out_ref),
    .mdio_oe(mdio_oe_ref),
    .mdio_in,
    .phy_reset_n(phy_reset_n_ref),
    .phy_int_n,
    .ref_pll_locked,
    .eth_pll_locked,
    .clocks_stat,
    .link_cfg(link_cfg_ref),
    .link_stat,
    .dfr,
    .group_cfg(group_cfg_ref),
    .group_stat,
    .est_cfg(est_cfg_ref),
    .est_stat,
    .job_start,
    .job_done,
    .cfg_req,
    .cfg_chain,
    .cfg_ack(cfg_ack_ref),
    .cfg_row(cfg_row_ref),
    .rec,
    .rec_valid,
    .udp_cfg(udp_cfg_ref),
    .udp_stat,
    .radio_frame,
    .tdd(tdd_ref),
    .cor_cfg(cor_cfg_ref),
    .cor_stat,
    .cor_late(cor_late_ref)
  );

  // COMPARE
  // Every output is compared at every edge of every clock, so each is seen
  // in every cycle of its own domain.
  longint edges = 0;
  logic   differs;

  initial $display("lockstep: reference bound in %m");

  task automatic check(string clock_name);
    differs = 1'b0;
    if (est_soft_reset !== est_soft_reset_ref) begin differs = 1'b1; $error("lockstep: est_soft_reset differs at %0t (%s)", $time, clock_name); end
    if (cor_soft_reset !== cor_soft_reset_ref) begin differs = 1'b1; $error("lockstep: cor_soft_reset differs at %0t (%s)", $time, clock_name); end
    if (eth_soft_reset !== eth_soft_reset_ref) begin differs = 1'b1; $error("lockstep: eth_soft_reset differs at %0t (%s)", $time, clock_name); end
    if (spi_miso !== spi_miso_ref) begin differs = 1'b1; $error("lockstep: spi_miso differs at %0t (%s)", $time, clock_name); end
    if (spi_miso_oe !== spi_miso_oe_ref) begin differs = 1'b1; $error("lockstep: spi_miso_oe differs at %0t (%s)", $time, clock_name); end
    if (irq_drive !== irq_drive_ref) begin differs = 1'b1; $error("lockstep: irq_drive differs at %0t (%s)", $time, clock_name); end
    if (mdc !== mdc_ref) begin differs = 1'b1; $error("lockstep: mdc differs at %0t (%s)", $time, clock_name); end
    if (mdio_out !== mdio_out_ref) begin differs = 1'b1; $error("lockstep: mdio_out differs at %0t (%s)", $time, clock_name); end
    if (mdio_oe !== mdio_oe_ref) begin differs = 1'b1; $error("lockstep: mdio_oe differs at %0t (%s)", $time, clock_name); end
    if (phy_reset_n !== phy_reset_n_ref) begin differs = 1'b1; $error("lockstep: phy_reset_n differs at %0t (%s)", $time, clock_name); end
    if (link_cfg !== link_cfg_ref) begin differs = 1'b1; $error("lockstep: link_cfg differs at %0t (%s)", $time, clock_name); end
    if (group_cfg !== group_cfg_ref) begin differs = 1'b1; $error("lockstep: group_cfg differs at %0t (%s)", $time, clock_name); end
    if (est_cfg !== est_cfg_ref) begin differs = 1'b1; $error("lockstep: est_cfg differs at %0t (%s)", $time, clock_name); end
    if (cfg_ack !== cfg_ack_ref) begin differs = 1'b1; $error("lockstep: cfg_ack differs at %0t (%s)", $time, clock_name); end
    if (cfg_row !== cfg_row_ref) begin differs = 1'b1; $error("lockstep: cfg_row differs at %0t (%s)", $time, clock_name); end
    if (udp_cfg !== udp_cfg_ref) begin differs = 1'b1; $error("lockstep: udp_cfg differs at %0t (%s)", $time, clock_name); end
    if (tdd !== tdd_ref) begin differs = 1'b1; $error("lockstep: tdd differs at %0t (%s)", $time, clock_name); end
    if (cor_cfg !== cor_cfg_ref) begin differs = 1'b1; $error("lockstep: cor_cfg differs at %0t (%s)", $time, clock_name); end
    if (cor_late !== cor_late_ref) begin differs = 1'b1; $error("lockstep: cor_late differs at %0t (%s)", $time, clock_name); end
    edges++;
    if (differs) $fatal(1, "lockstep: jc_ctl differs from the reference");
  endtask

  always @(posedge ctl_clk) check("ctl_clk");
  always @(posedge est_clk) check("est_clk");
  always @(posedge cor_clk) check("cor_clk");
  always @(posedge eth_clk) check("eth_clk");

  final $display("lockstep: %0d clock edges compared", edges);

endmodule

bind jc_ctl jc_ctl_lockstep lockstep (.*);
