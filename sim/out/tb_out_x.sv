// Four-state check that no output of the out units is unknown after reset.
`timescale 1ps/1ps
module tb_out_x;
  import jc_pkg::*;
  import jc_out_pkg::*;

  // CLOCKS
  logic est_clk   = 1'b0;
  logic cor_clk   = 1'b0;
  logic eth_clk   = 1'b0;
  logic eth_clk90 = 1'b0;
  logic est_rst_n = 1'b0;
  logic cor_rst_n = 1'b0;
  logic eth_rst_n = 1'b0;

  always #5425 est_clk = ~est_clk;
  always #4069 cor_clk = ~cor_clk;
  always #4000 eth_clk = ~eth_clk;
  always @(eth_clk) eth_clk90 <= #2000 eth_clk;

  // UNITS
  correction_t cor;
  logic        cor_valid;
  cor_cfg_t    cor_cfg;
  cor_stat_t   cor_stat;
  logic        cor_clk_out;
  logic [1:0]  cor_data;
  dfr_bus_t    dfr;
  est_rec_t    rec;
  logic        rec_valid;
  udp_cfg_t    udp_cfg;
  udp_stat_t   udp_stat;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  jc_cor_tx cor_tx (
    .est_clk(est_clk), .est_rst_n(est_rst_n), .cor(cor), .cor_valid(cor_valid),
    .cor_clk(cor_clk), .cor_rst_n(cor_rst_n), .cfg(cor_cfg), .stat(cor_stat),
    .cor_clk_out(cor_clk_out), .cor_data(cor_data)
  );

  jc_udp_tx udp_tx (
    .est_clk(est_clk), .est_rst_n(est_rst_n), .dfr(dfr), .rec(rec), .rec_valid(rec_valid),
    .eth_clk(eth_clk), .eth_clk90(eth_clk90), .eth_rst_n(eth_rst_n), .cfg(udp_cfg), .stat(udp_stat),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // CHECK
  // The output cells and synchronizers need a few cycles of clock, so the
  // check starts 100 ns after the resets end.
  logic checking = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  always @(posedge est_clk)
    if (checking) begin
      samples = samples + 1;
      if ($isunknown({cor_clk_out, cor_data, cor_stat, rgmii_txc, rgmii_tx_ctl, rgmii_txd, udp_stat})) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("ERROR %0t: unknown output, cor %b %b, rgmii %b %b %b", $time,
                   cor_clk_out, cor_data, rgmii_txc, rgmii_tx_ctl, rgmii_txd);
      end
    end

  // SEQUENCE
  initial begin
    cor       = '0;
    cor_valid = 1'b0;
    cor_cfg   = COR_CFG_DEFAULT;
    dfr       = '0;
    rec       = '0;
    rec_valid = 1'b0;
    udp_cfg   = UDP_CFG_DEFAULT;
    udp_cfg.est_enable = 1'b1;
    udp_cfg.raw_enable = 1'b1;

    #100ns;
    est_rst_n = 1'b1;
    cor_rst_n = 1'b1;
    eth_rst_n = 1'b1;
    #100ns;
    checking = 1'b1;

    // One correction and one record, then their frames
    #1us;
    @(negedge est_clk);
    cor       = {5'd3, 2'd0, 1'b0, 16'd7, 16'h0100, 16'h0200, 16'h0300};
    cor_valid = 1'b1;
    rec       = {6{32'h5A5A_1234}};
    rec_valid = 1'b1;
    @(negedge est_clk);
    cor_valid = 1'b0;
    rec_valid = 1'b0;
    #120us;

    if (cor_stat.fresh_count != 16'd1) begin
      unknown = unknown + 1;
      $display("ERROR: no fresh correction frame");
    end
    if (udp_stat.est_sent != 16'd1) begin
      unknown = unknown + 1;
      $display("ERROR: no estimate packet");
    end
    $display("samples %0d, unknown %0d", samples, unknown);
    if (unknown == 0) $display("PASS tb_out_x");
    else              $display("FAIL tb_out_x");
    $finish;
  end

endmodule
