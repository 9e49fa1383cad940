`timescale 1ps / 1ps
`default_nettype none

// Testbench control of the PLL models. A PLL is named by its nominal output in MHz for a
// 25 MHz reference, 25 CLKFB_DIV / CLKI_DIV.
package ecp5_sim_control;
  bit pll_unlocked[1024];
  bit pll_stopped[1024];

  function automatic void set_pll_unlocked(input int mhz, input bit value);
    pll_unlocked[mhz] = value;
  endfunction

  function automatic void set_pll_stopped(input int mhz, input bit value);
    pll_stopped[mhz] = value;
  endfunction

  function automatic bit is_unlocked(input int mhz);
    return pll_unlocked[mhz];
  endfunction

  function automatic bit is_stopped(input int mhz);
    return pll_stopped[mhz];
  endfunction
endpackage

// The output follows the measured reference period, so a drifting reference drifts
// both PLL outputs with it. Lock is reached after LOCK_CYCLES reference cycles instead
// of the milliseconds of the device, and the output phase against the reference is not
// modelled.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter LOCK_CYCLES = 64
) (
  input  wire  CLKI,
  input  wire  CLKFB,
  input  wire  PHASESEL1,
  input  wire  PHASESEL0,
  input  wire  PHASEDIR,
  input  wire  PHASESTEP,
  input  wire  PHASELOADREG,
  input  wire  STDBY,
  input  wire  PLLWAKESYNC,
  input  wire  RST,
  input  wire  ENCLKOP,
  input  wire  ENCLKOS,
  input  wire  ENCLKOS2,
  input  wire  ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  localparam int NOMINAL_MHZ = 25 * CLKFB_DIV / CLKI_DIV;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    INTLOCK = 1'b0;
    CLKINTFB = 1'b0;
  end

  assign REFCLK = CLKI;

  // reference period
  longint unsigned last_edge = 0;
  longint unsigned reference_period = 0;
  int unsigned     stable_cycles = 0;

  always @(posedge CLKI) begin
    longint unsigned now;
    longint unsigned period;

    now = longint'($time);
    period = now - last_edge;

    if (last_edge != 0 && reference_period != 0 &&
        (period > reference_period + reference_period / 100 ||
         period + reference_period / 100 < reference_period))
      stable_cycles = 0;
    else if (last_edge != 0 && stable_cycles < LOCK_CYCLES)
      stable_cycles++;
    if (last_edge != 0)
      reference_period = period;
    last_edge = now;

    // Lock is set in this block, after the count of this edge, rather than in a block of
    // its own on the same edge, whose order against this one the simulator may choose.
    LOCK = !RST && stable_cycles >= LOCK_CYCLES && !ecp5_sim_control::is_unlocked(NOMINAL_MHZ);
  end

  // loss of reference
  always begin
    #(reference_period == 0 ? 100000 : 3 * reference_period);
    if (longint'($time) - last_edge > 2 * reference_period)
      stable_cycles = 0;
    LOCK = !RST && stable_cycles >= LOCK_CYCLES && !ecp5_sim_control::is_unlocked(NOMINAL_MHZ);
  end

  always @(posedge RST)
    LOCK = !RST && stable_cycles >= LOCK_CYCLES && !ecp5_sim_control::is_unlocked(NOMINAL_MHZ);

  always @(LOCK)
    INTLOCK = LOCK;

  // output clock, half periods from the reference period with the remainder carried
  longint unsigned remainder = 0;
  longint unsigned half_period;

  always begin
    if (RST || reference_period == 0 || stable_cycles < LOCK_CYCLES / 2 ||
        ecp5_sim_control::is_stopped(NOMINAL_MHZ)) begin
      CLKOP = 1'b0;
      #1000;
    end else begin
      remainder += reference_period * CLKI_DIV;
      half_period = remainder / (2 * CLKFB_DIV);
      remainder -= half_period * 2 * CLKFB_DIV;
      #(half_period);
      CLKOP = !CLKOP;
    end
  end

endmodule

// Buffers. The board pull and the pad delays are left to the board models.
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// Global clock buffer, without its insertion delay.
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// The fixed delay matches the clock insertion, which these models do not have either.
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);
  assign Z = A;
endmodule

`default_nettype wire
