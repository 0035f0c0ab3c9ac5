// Four-state check of the top-level outputs in and after every reset, for Icarus.
`timescale 1ns / 1ps
module tb_xcheck;

  // PINS
  reg        link_clk_in   = 1'b0;
  reg  [9:0] link_data     = 10'd0;
  reg        link_frame    = 1'b0;
  reg        ref_clk       = 1'b0;
  reg        xtal_25m      = 1'b0;
  reg        board_reset_n = 1'bx;
  reg        spi_sck       = 1'b0;
  reg        spi_cs_n      = 1'b1;
  reg        spi_mosi      = 1'b0;
  wire       cor_clk_out;
  wire [1:0] cor_data;
  wire       rgmii_txc;
  wire       rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire       mdc;
  wire       mdio;
  wire       phy_reset_n;
  wire       spi_miso;
  wire       irq_n;

  // The board pulls the open-drain interrupt and MDIO up.
  pullup (mdio);
  pullup (irq_n);

  jc_top dut (
    .link_clk_in(link_clk_in), .link_frame(link_frame), .link_data(link_data),
    .ref_clk(ref_clk), .radio_frame(1'b0), .cor_clk_out(cor_clk_out), .cor_data(cor_data),
    .xtal_25m(xtal_25m), .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .mdc(mdc), .mdio(mdio),
    .phy_reset_n(phy_reset_n), .phy_int_n(1'b1), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .irq_n(irq_n), .board_reset_n(board_reset_n)
  );

  // CLOCKS
  always #4.069 ref_clk = !ref_clk;
  always #20.0 xtal_25m = !xtal_25m;

  // Idle words on every lane: the nibble 0011 sent bit 0 first.
  integer bit_index = 0;

  initial begin
    #1000.0;
    forever begin
      link_data  = {10{bit_index < 2}};
      link_frame = bit_index < 2;
      #0.833 link_clk_in = !link_clk_in;
      #0.834;
      bit_index = (bit_index + 1) % 4;
    end
  end

  // OUTPUTS
  // Index, name, reset that holds it and value in that reset:
  //   0 cor_clk_out   cor_rst_n          running, known
  //   1 cor_data      cor_rst_n          00
  //   2 rgmii_txc     eth_rst_n          running, known
  //   3 rgmii_tx_ctl  eth_rst_n          0
  //   4 rgmii_txd     eth_rst_n          0000
  //   5 mdc           ctl.unit_rst_n     0
  //   6 mdio          ctl.unit_rst_n     released (pulled up)
  //   7 phy_reset_n   eth_rst_n and ctl.unit_rst_n, 0
  //   8 spi_miso      ctl_rst_n          high impedance
  //   9 irq_n         ctl_rst_n          released (pulled up)
  localparam OUTPUTS = 10;

  reg [8*12-1:0] names [0:OUTPUTS-1];

  initial begin
    names[0] = "cor_clk_out";  names[1] = "cor_data";    names[2] = "rgmii_txc";
    names[3] = "rgmii_tx_ctl"; names[4] = "rgmii_txd";   names[5] = "mdc";
    names[6] = "mdio";         names[7] = "phy_reset_n"; names[8] = "spi_miso";
    names[9] = "irq_n";
  end

  // Unknown means any X. spi_miso may also float, which is checked apart.
  function unknown(input integer index);
    begin
      case (index)
        0: unknown = ^cor_clk_out === 1'bx;
        1: unknown = ^cor_data === 1'bx;
        2: unknown = ^rgmii_txc === 1'bx;
        3: unknown = ^rgmii_tx_ctl === 1'bx;
        4: unknown = ^rgmii_txd === 1'bx;
        5: unknown = ^mdc === 1'bx;
        6: unknown = mdio !== 1'b0 && mdio !== 1'b1;
        7: unknown = ^phy_reset_n === 1'bx;
        8: unknown = spi_miso === 1'bx;
        9: unknown = irq_n !== 1'b0 && irq_n !== 1'b1;
        default: unknown = 1'b1;
      endcase
    end
  endfunction

  function reset_value_ok(input integer index);
    begin
      case (index)
        1: reset_value_ok = cor_data === 2'b00;
        3: reset_value_ok = rgmii_tx_ctl === 1'b0;
        4: reset_value_ok = rgmii_txd === 4'h0;
        5: reset_value_ok = mdc === 1'b0;
        6: reset_value_ok = mdio === 1'b1;
        7: reset_value_ok = phy_reset_n === 1'b0;
        8: reset_value_ok = spi_miso === 1'bz;
        9: reset_value_ok = irq_n === 1'b1;
        default: reset_value_ok = !unknown(index);
      endcase
    end
  endfunction

  function [31:0] value_of(input integer index);
    begin
      case (index)
        0: value_of = cor_clk_out;
        1: value_of = cor_data;
        2: value_of = rgmii_txc;
        3: value_of = rgmii_tx_ctl;
        4: value_of = rgmii_txd;
        5: value_of = mdc;
        6: value_of = mdio;
        7: value_of = phy_reset_n;
        8: value_of = spi_miso;
        default: value_of = irq_n;
      endcase
    end
  endfunction

  // CHECKS
  integer errors = 0;
  integer samples = 0;
  integer reset_samples [0:OUTPUTS-1];
  integer reset_spans   [0:OUTPUTS-1];
  integer first_checks  [0:OUTPUTS-1];
  reg     armed         [0:OUTPUTS-1];
  reg     in_span       [0:OUTPUTS-1];
  reg     from_zero;
  integer k;
  integer j;

  initial begin
    from_zero = $test$plusargs("from_zero");
    for (k = 0; k < OUTPUTS; k = k + 1) begin
      reset_samples[k] = 0;
      reset_spans[k]   = 0;
      first_checks[k]  = 0;
      armed[k]         = from_zero;
      in_span[k]       = 1'b0;
    end
  end

  task report(input [8*12-1:0] what, input integer index);
    begin
      errors = errors + 1;
      if (errors <= 12 || what == "first cycle")
        $display("FAIL %0s %0s is %b at %0.3f us", what, names[index], value_of(index), $realtime / 1000.0);
    end
  endtask

  // In reset, sampled 0.2 ns after each rising edge of the domain's clock.
  // The first sample arms the output's continuous check.
  task in_reset(input integer index);
    begin
      if (!reset_value_ok(index)) report("in reset", index);
      reset_samples[index] = reset_samples[index] + 1;
      if (!in_span[index]) reset_spans[index] = reset_spans[index] + 1;
      in_span[index] = 1'b1;
      armed[index]   = 1'b1;
    end
  endtask

  // Both halves of the first clock cycle after the reset ends.
  task first_cycle(input integer index);
    begin
      if (unknown(index)) report("first cycle", index);
      first_checks[index] = first_checks[index] + 1;
      in_span[index] = 1'b0;
    end
  endtask

  // A flop whose reset is already low when the run starts sees no reset
  // edge and takes its reset value at its first clock edge, where the pad
  // register samples the X it had. The device starts every flop at its reset
  // value, so the check in reset starts at the second edge of each clock.
  integer cor_edges = 0;
  integer eth_edges = 0;
  integer ctl_edges = 0;

  always @(posedge dut.cor_clk) begin
    #0.2;
    if (cor_edges < 2) cor_edges = cor_edges + 1;
    if (!dut.cor_rst_n && cor_edges == 2) begin in_reset(0); in_reset(1); end
  end

  always @(posedge dut.eth_clk) begin
    #0.2;
    if (eth_edges < 2) eth_edges = eth_edges + 1;
    if (!dut.eth_rst_n && eth_edges == 2) begin in_reset(2); in_reset(3); in_reset(4); in_reset(7); end
  end

  always @(posedge dut.ctl_clk) begin
    #0.2;
    if (ctl_edges < 2) ctl_edges = ctl_edges + 1;
    if (ctl_edges == 2) begin
      if (!dut.ctl.unit_rst_n) begin in_reset(5); in_reset(6); end
      if (!dut.ctl.unit_rst_n && dut.eth_rst_n) in_reset(7);
      if (!dut.ctl_rst_n) begin in_reset(8); in_reset(9); end
    end
  end

  always @(posedge dut.cor_rst_n) if (armed[0]) begin
    @(posedge dut.cor_clk) #0.2 begin first_cycle(0); first_cycle(1); end
    @(negedge dut.cor_clk) #0.2 begin first_cycle(0); first_cycle(1); end
  end

  always @(posedge dut.eth_rst_n) if (armed[2]) begin
    @(posedge dut.eth_clk) #0.2 begin first_cycle(2); first_cycle(3); first_cycle(4); first_cycle(7); end
    @(negedge dut.eth_clk) #0.2 begin first_cycle(2); first_cycle(3); first_cycle(4); first_cycle(7); end
  end

  always @(posedge dut.ctl.unit_rst_n) if (armed[5]) begin
    @(posedge dut.ctl_clk) #0.2 begin first_cycle(5); first_cycle(6); if (dut.eth_rst_n) first_cycle(7); end
    @(negedge dut.ctl_clk) #0.2 begin first_cycle(5); first_cycle(6); if (dut.eth_rst_n) first_cycle(7); end
  end

  always @(posedge dut.ctl_rst_n) if (armed[8]) begin
    @(posedge dut.ctl_clk) #0.2 begin first_cycle(8); first_cycle(9); end
    @(negedge dut.ctl_clk) #0.2 begin first_cycle(8); first_cycle(9); end
  end

  // Every armed output, at each of its changes and each reference edge.
  always @(cor_clk_out or cor_data or rgmii_txc or rgmii_tx_ctl or rgmii_txd or mdc or mdio or
           phy_reset_n or spi_miso or irq_n or posedge ref_clk) begin
    samples = samples + 1;
    for (j = 0; j < OUTPUTS; j = j + 1)
      if (armed[j] && unknown(j)) report("running", j);
  end

  // SPI MASTER
  // Mode 0 at 10 MHz. The status byte of each frame is kept.
  reg [7:0] status;

  task spi_frame(input [55:0] frame, input integer bits);
    integer i;
    begin
      spi_cs_n = 1'b0;
      #100.0;
      for (i = 55; i > 55 - bits; i = i - 1) begin
        spi_mosi = frame[i];
        #50.0;
        if (i > 47) status[i - 48] = spi_miso;
        spi_sck = 1'b1;
        #50.0 spi_sck = 1'b0;
      end
      #50.0 spi_cs_n = 1'b1;
      #100.0;
    end
  endtask

  task spi_write(input [15:0] address, input [31:0] data);
    spi_frame({8'h02, address, data}, 56);
  endtask

  // A domain held by SOFT_RESET must show in the status byte of the frame
  // that releases it.
  integer held_missing = 0;

  task soft_reset(input integer bit_number);
    begin
      spi_write(16'h0003, 32'd1 << bit_number);
      spi_write(16'h0003, 32'd0);
      if (status[bit_number] !== 1'b1) begin
        held_missing = held_missing + 1;
        $display("FAIL soft reset bit %0d not seen in the status byte %b", bit_number, status);
      end
      #2000.0;
    end
  endtask

  // SEQUENCE
  // Board reset at power-up, each SOFT_RESET bit alone, then a board reset
  // in mid-run with a frame that starts before it ends and is clocked in the
  // first cycles after it.
  real    end_us;
  integer bit_number;

  initial begin
    if (!$value$plusargs("end_us=%f", end_us)) end_us = 0.0;
    if (end_us > 0.0) begin
      #(end_us * 1000.0);
      if (errors == 0) $display("CUT at %0.1f us with no unknown output", end_us);
      else $display("FAIL %0d unknown output samples to %0.1f us", errors, end_us);
      $finish;
    end
  end

  // The reset falls from X at 1 ns, so the asynchronous resets act before the
  // first clock edge as the power-up state would.
  initial begin
    #1.0 board_reset_n = 1'b0;
    #199.0 board_reset_n = 1'b1;
    #9800.0;

    for (bit_number = 0; bit_number < 5; bit_number = bit_number + 1)
      soft_reset(bit_number);

    board_reset_n = 1'b0;
    #300.0 spi_cs_n = 1'b0;
    #200.0 board_reset_n = 1'b1;
    @(posedge dut.ctl_rst_n);
    spi_frame(56'h00_0000_0000_0000, 16);
    #10000.0;

    for (k = 0; k < OUTPUTS; k = k + 1) begin
      $display("%-12s %0d reset spans, %0d reset samples, %0d first-cycle checks",
               names[k], reset_spans[k], reset_samples[k], first_checks[k]);
      if (reset_spans[k] < 2 || first_checks[k] < 4) begin
        errors = errors + 1;
        $display("FAIL %0s: fewer than two resets or first cycles checked", names[k]);
      end
    end
    if (samples == 0) errors = errors + 1;
    if (errors == 0 && held_missing == 0)
      $display("PASS no unknown output in or after reset to %0.1f us, %0d samples", $realtime / 1000.0, samples);
    else
      $display("FAIL %0d unknown or unchecked outputs, %0d soft resets not seen", errors, held_missing);
    $finish;
  end

endmodule
