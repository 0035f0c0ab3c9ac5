// Behavioural model of the ECP5 EHXPLLL for simulation.
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // FEEDBACK DIVIDER
  // With feedback from output X, the VCO runs at the PFD frequency times
  // CLKFB_DIV times X's divider, and X's rising edge is aligned with CLKI.
  localparam integer FB_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam real FB_PHASE =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                                                            CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
  localparam integer VCO_PER_PFD = CLKFB_DIV * FB_DIV;

  // Re-anchoring happens once per common period of every output and the
  // feedback, so each output keeps its phase to CLKI while CLKI drifts.
  function automatic integer gcd(input integer a, input integer b);
    integer x, y, t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return x;
  endfunction

  function automatic integer lcm(input integer a, input integer b);
    return a / gcd(a, b) * b;
  endfunction

  localparam integer COMMON_VCO =
    lcm(lcm(lcm(CLKOP_DIV, CLKOS_DIV), lcm(CLKOS2_DIV, CLKOS3_DIV)), VCO_PER_PFD);
  localparam integer ANCHOR_EDGES = COMMON_VCO / VCO_PER_PFD * CLKI_DIV;

  // MODEL SETTINGS
  integer lock_ns = 10000;   // settle time from a stable input to LOCK

  initial begin
    if ($value$plusargs("ecp5_pll_lock_ns=%d", lock_ns)) ;
    if (DPHASE_SOURCE == "ENABLED" || STDBY_ENABLE == "ENABLED")
      $error("EHXPLLL model: dynamic phase and standby are not modelled");
    if (FEEDBK_PATH == "USERCLOCK")
      $error("EHXPLLL model: USERCLOCK feedback is not modelled");
  end

  // INPUT TRACKING
  realtime last_edge   = -1.0;
  realtime anchor      = 0.0;
  realtime stable_from = 0.0;
  real     t_vco       = 0.0;
  real     t_in        = 0.0;
  integer  edges       = 0;
  reg      running     = 1'b0;
  reg      locked      = 1'b0;

  task automatic check_ranges;
    real f_vco, f_pfd;
    f_vco = 1000.0 / t_vco;
    f_pfd = 1000.0 / (t_in * CLKI_DIV);
    if (f_vco < 400.0 || f_vco > 800.0)
      $error("EHXPLLL model: VCO %0.3f MHz outside 400 to 800 MHz", f_vco);
    if (f_pfd < 3.125 || f_pfd > 400.0)
      $error("EHXPLLL model: PFD %0.3f MHz outside 3.125 to 400 MHz", f_pfd);
  endtask

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running   = 1'b0;
      locked    = 1'b0;
      last_edge = -1.0;
      t_in      = 0.0;
    end else begin
      if (last_edge >= 0.0 && t_in == 0.0) begin
        // first period: start the outputs
        t_in        = $realtime - last_edge;
        t_vco       = t_in * CLKI_DIV / VCO_PER_PFD;
        anchor      = $realtime;
        stable_from = $realtime;
        edges       = 0;
        running     = 1'b1;
      end else if (t_in != 0.0) begin
        edges = edges + 1;
        if ($realtime - last_edge > 1.02 * t_in || $realtime - last_edge < 0.98 * t_in) begin
          // frequency step or a gap: lose lock and settle again
          locked      = 1'b0;
          t_in        = $realtime - last_edge;
          t_vco       = t_in * CLKI_DIV / VCO_PER_PFD;
          anchor      = $realtime;
          stable_from = $realtime;
          edges       = 0;
        end else if (edges == ANCHOR_EDGES) begin
          t_vco  = ($realtime - anchor) / COMMON_VCO;
          t_in   = t_vco * VCO_PER_PFD / CLKI_DIV;
          anchor = $realtime;
          edges  = 0;
        end
      end
      last_edge = $realtime;
      if (running && !locked && $realtime - stable_from >= lock_ns) begin
        check_ranges();
        locked = 1'b1;
      end
    end
  end

  // OUTPUTS
  reg [3:0] out = 4'b0;

  task automatic run_output(input integer index, input integer div, input real phase);
    realtime rise;
    real     period;
    real     offset;
    forever begin
      wait (running);
      period = t_vco * div;
      offset = (phase - FB_PHASE) * t_vco;
      rise   = anchor + offset + period * $ceil(($realtime - anchor - offset) / period);
      if (rise <= $realtime + 0.001) rise = rise + period;
      #(rise - $realtime);
      if (running) out[index] = 1'b1;
      #(period / 2.0);
      out[index] = 1'b0;

      // A missing input shows as lost lock, while the VCO keeps running.
      if (locked && $realtime - last_edge > 4.0 * t_in) locked = 1'b0;
    end
  endtask

  initial if (CLKOP_ENABLE  == "ENABLED") run_output(0, CLKOP_DIV,  CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0);
  initial if (CLKOS_ENABLE  == "ENABLED") run_output(1, CLKOS_DIV,  CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0);

  assign CLKOP    = out[0];
  assign CLKOS    = out[1];
  assign CLKOS2   = out[2];
  assign CLKOS3   = out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? out[1] :
                    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? out[2] :
                    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? out[3] : out[0];

endmodule
