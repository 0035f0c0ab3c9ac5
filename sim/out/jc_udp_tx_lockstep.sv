// Reference copy of the UDP streamer run beside the bound instance, every output compared.
module jc_udp_tx_lockstep
  import jc_pkg::*;
  import jc_out_pkg::*;
#(
  parameter int FLUSH_CYCLES = 9216,
  parameter bit FABRIC_DDR   = 1'b0
) (
  input logic       est_clk,
  input logic       est_rst_n,
  input dfr_bus_t   dfr,
  input est_rec_t   rec,
  input logic       rec_valid,
  input logic       eth_clk,
  input logic       eth_clk90,
  input logic       eth_rst_n,
  input udp_cfg_t   cfg,
  input udp_stat_t  stat,
  input logic       rgmii_txc,
  input logic       rgmii_tx_ctl,
  input logic [3:0] rgmii_txd
);

  // REFERENCE
  udp_stat_t  stat_ref;
  logic       rgmii_txc_ref;
  logic       rgmii_tx_ctl_ref;
  logic [3:0] rgmii_txd_ref;

  jc_udp_tx_ref #(.FLUSH_CYCLES(FLUSH_CYCLES), .FABRIC_DDR(FABRIC_DDR)) reference (
    .est_clk, .est_rst_n, .dfr, .rec, .rec_valid, .eth_clk, .eth_clk90, .eth_rst_n, .cfg,
    .stat(stat_ref), .rgmii_txc(rgmii_txc_ref), .rgmii_tx_ctl(rgmii_tx_ctl_ref), .rgmii_txd(rgmii_txd_ref)
  );

  // COMPARE
  // The outputs are compared at every edge of both clocks, the DDR pads at
  // both edges of eth_clk.
  longint edges = 0;

  initial $display("lockstep: streamer reference bound in %m");

  task automatic check(string clock_name);
    edges++;
    if (stat !== stat_ref || rgmii_txc !== rgmii_txc_ref || rgmii_tx_ctl !== rgmii_tx_ctl_ref ||
        rgmii_txd !== rgmii_txd_ref) begin
      $error("lockstep: jc_udp_tx differs at %0t (%s): txd %h/%h ctl %b/%b", $time, clock_name,
             rgmii_txd, rgmii_txd_ref, rgmii_tx_ctl, rgmii_tx_ctl_ref);
      $fatal(1, "lockstep: jc_udp_tx differs from the reference");
    end
  endtask

  always @(posedge est_clk) check("est_clk");
  always @(eth_clk)         check("eth_clk");

  final $display("lockstep: %0d streamer clock edges compared", edges);

endmodule

bind jc_udp_tx jc_udp_tx_lockstep #(.FLUSH_CYCLES(FLUSH_CYCLES), .FABRIC_DDR(FABRIC_DDR)) streamer_lockstep (.*);
