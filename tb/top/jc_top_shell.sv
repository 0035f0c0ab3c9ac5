// Netlist of the top level under the name and internal signals the testbench expects.
module jc_top
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic       link_clk_in,
  input  logic       link_frame,
  input  logic [9:0] link_data,
  input  logic       ref_clk,
  input  logic       radio_frame,
  output logic       cor_clk_out,
  output logic [1:0] cor_data,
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
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output wire        irq_n,
  input  logic       board_reset_n
);

  // PROBES
  // Synthesis brings these out as extra ports of the netlist, so no name
  // inside it is reached from here.
  logic                       est_clk;
  logic                       ctl_clk;
  logic                       est_rst_n;
  logic                       ctl_rst_n;
  logic                       cor_rst_n;
  logic                       eth_rst_n;
  dfr_bus_t                   dfr;
  link_stat_t                 link_stat;
  est_job_t    [GROUPS-1:0]   job;
  logic        [GROUPS-1:0]   job_valid;
  logic        [GROUPS-1:0]   job_ready;
  logic        [GROUPS-1:0]   job_done;
  logic        [GROUPS-1:0]   cfg_ack;
  logic        [GROUPS-1:0][4:0] cfg_chain;
  cfg_row_t                   cfg_row;
  est_rec_t                   rec;
  logic                       rec_valid;
  logic                       cor_clk;
  logic                       eth_clk;
  logic                       eth_locked;
  jc_est_pkg::est_cfg_t       est_cfg;
  jc_out_pkg::udp_cfg_t       udp_cfg;
  jc_out_pkg::cor_stat_t      cor_stat;
  logic                       ctl_eth_cfg_bus_req;
  logic                       ctl_eth_write;
  logic                       ctl_cor_late;
  logic                       ctl_tdd_untimed;
  logic                       ctl_regs_eth_ok;
  logic                       ctl_regs_bus_write;
  logic                       udp_tx_est_enable;
  logic                       udp_tx_raw_enable;
  logic                 [4:0] udp_tx_raw_chain;

  // PLANTED FAULT
  // The extraction result leaves the netlist and comes back through here.
  // +netlist_plant flips the gain's LSB, which every record must then show.
  jc_rls_pkg::ext_result_t ext_res_o;
  jc_rls_pkg::ext_result_t ext_res_i;
  logic                    plant = 1'b0;

  initial plant = $test$plusargs("netlist_plant");

  always_comb begin
    ext_res_i = ext_res_o;
    ext_res_i.gain[0] = ext_res_o.gain[0] ^ plant;
  end

  jc_top_net net (.*);

  // The receiver's own frame lock has no load in the design and is removed
  // by synthesis. The control unit's copy stands in for it, which moves only
  // the testbench's link notes.
  if (1) begin : link
    logic link_up;
    assign link_up = link_stat.locked;
  end

  // UNIT PROBES
  // Under the hierarchical names the testbench uses in the RTL.
  if (1) begin : ctl
    logic eth_write, cor_late, tdd_untimed;

    assign eth_write   = ctl_eth_write;
    assign cor_late    = ctl_cor_late;
    assign tdd_untimed = ctl_tdd_untimed;

    if (1) begin : eth_cfg_bus
      logic req;
      assign req = ctl_eth_cfg_bus_req;
    end

    if (1) begin : regs
      logic eth_ok, bus_write;
      assign eth_ok    = ctl_regs_eth_ok;
      assign bus_write = ctl_regs_bus_write;
    end
  end

  if (1) begin : udp_tx
    logic       est_enable, raw_enable;
    logic [4:0] raw_chain;

    assign est_enable = udp_tx_est_enable;
    assign raw_enable = udp_tx_raw_enable;
    assign raw_chain  = udp_tx_raw_chain;
  end

endmodule
