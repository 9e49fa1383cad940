`timescale 1ps / 1ps
`default_nettype none

`ifndef CARD_CLOCK_RESET
`define CARD_CLOCK_RESET card.clocks
`endif
`ifndef CARD_START_WIPE_REQUEST
`define CARD_START_WIPE_REQUEST card.zeroization.start_request
`endif
`ifndef CARD_REFERENCE_STALL
`define CARD_REFERENCE_STALL card.zeroization.reference_stall
`endif

// The full-size runs are built with TB_NO_FORCE. A signal that the testbench can force is
// read through a force multiplexer, which Verilator evaluates in the active region after
// every resumed process, and so is much of the card behind it. A scenario that forces a
// signal fails in that build.
`ifdef TB_NO_FORCE
`define TB_FORCE(signal, value) fail("a force is not built in (TB_NO_FORCE)")
`define TB_RELEASE(signal) fail("a release is not built in (TB_NO_FORCE)")
`else
`define TB_FORCE(signal, value) force signal = value
`define TB_RELEASE(signal) release signal
`endif

module tb_card;
  import board_pkg::*;
  import block_case_pkg::*;
  import scoreboard_pkg::*;
  import protocol_types_pkg::*;
  import card_protocol_pkg::*;

  // run control
  string           scenario = "short";
  string           case_dir = "build/top/cases";
  string           plant = "";
  string           verdict_name;
  int unsigned     limit_ms = 100;
  int unsigned     errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] error: %s", $time, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic real now_ms();
    return real'($time) * 1.0e-9;
  endfunction

  // reference oscillator, 25 MHz with its own drift; held low while ref_stopped is set
  real  ref_ppm = -40.0;
  real  ref_fraction = 0.0;
  logic clk_ref = 1'b0;
  bit   ref_stopped = 1'b0;

  function automatic int reference_half_period();
    real exact = 20000.0 * (1.0 + ref_ppm * 1.0e-6) + ref_fraction;
    int  whole = int'($floor(exact));
    ref_fraction = exact - real'(whole);
    return whole;
  endfunction

  initial forever begin
    #(reference_half_period());
    clk_ref = !clk_ref && !ref_stopped;
  end

  // card pins
  wire        usb_clk;
  wire  [7:0] usb_data;
  wire        usb_rxf_n;
  wire        usb_txe_n;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;
  wire  [3:0] led;
  wire        rgmii_a_rxc;
  wire        rgmii_a_rx_ctl;
  wire  [3:0] rgmii_a_rxd;
  wire        rgmii_a_txc;
  wire        rgmii_a_tx_ctl;
  wire  [3:0] rgmii_a_txd;
  wire        rgmii_b_rxc;
  wire        rgmii_b_rx_ctl;
  wire  [3:0] rgmii_b_rxd;
  wire        rgmii_b_txc;
  wire        rgmii_b_tx_ctl;
  wire  [3:0] rgmii_b_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        sram0_clk;
  wire [21:0] sram0_address;
  wire [35:0] sram0_dq;
  wire        sram0_ce_n;
  wire        sram0_we_n;
  wire        sram0_adv_ld_n;
  wire        sram0_oe_n;
  wire        sram1_clk;
  wire [21:0] sram1_address;
  wire [35:0] sram1_dq;
  wire        sram1_ce_n;
  wire        sram1_we_n;
  wire        sram1_adv_ld_n;
  wire        sram1_oe_n;

  card_top card (
    .clk_ref       (clk_ref),
    .usb_clk       (usb_clk),
    .usb_data      (usb_data),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .led           (led),
    .rgmii_a_rxc   (rgmii_a_rxc),
    .rgmii_a_rx_ctl(rgmii_a_rx_ctl),
    .rgmii_a_rxd   (rgmii_a_rxd),
    .rgmii_a_txc   (rgmii_a_txc),
    .rgmii_a_tx_ctl(rgmii_a_tx_ctl),
    .rgmii_a_txd   (rgmii_a_txd),
    .rgmii_b_rxc   (rgmii_b_rxc),
    .rgmii_b_rx_ctl(rgmii_b_rx_ctl),
    .rgmii_b_rxd   (rgmii_b_rxd),
    .rgmii_b_txc   (rgmii_b_txc),
    .rgmii_b_tx_ctl(rgmii_b_tx_ctl),
    .rgmii_b_txd   (rgmii_b_txd),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n),
    .sram0_clk     (sram0_clk),
    .sram0_address (sram0_address),
    .sram0_dq      (sram0_dq),
    .sram0_ce_n    (sram0_ce_n),
    .sram0_we_n    (sram0_we_n),
    .sram0_adv_ld_n(sram0_adv_ld_n),
    .sram0_oe_n    (sram0_oe_n),
    .sram1_clk     (sram1_clk),
    .sram1_address (sram1_address),
    .sram1_dq      (sram1_dq),
    .sram1_ce_n    (sram1_ce_n),
    .sram1_we_n    (sram1_we_n),
    .sram1_adv_ld_n(sram1_adv_ld_n),
    .sram1_oe_n    (sram1_oe_n)
  );

  // board
  sram_model #(.NAME("sram0")) sram0 (
    .clk(sram0_clk), .address(sram0_address), .dq(sram0_dq), .ce_n(sram0_ce_n),
    .we_n(sram0_we_n), .adv_ld_n(sram0_adv_ld_n), .oe_n(sram0_oe_n)
  );

  sram_model #(.NAME("sram1")) sram1 (
    .clk(sram1_clk), .address(sram1_address), .dq(sram1_dq), .ce_n(sram1_ce_n),
    .we_n(sram1_we_n), .adv_ld_n(sram1_adv_ld_n), .oe_n(sram1_oe_n)
  );

  rgmii_phy_model #(.NAME("phy_a")) phy_a (
    .rxc(rgmii_a_rxc), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd),
    .txc(rgmii_a_txc), .tx_ctl(rgmii_a_tx_ctl), .txd(rgmii_a_txd)
  );

  rgmii_phy_model #(.NAME("phy_b")) phy_b (
    .rxc(rgmii_b_rxc), .rx_ctl(rgmii_b_rx_ctl), .rxd(rgmii_b_rxd),
    .txc(rgmii_b_txc), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd)
  );

  usb_fifo_model #(.NAME("usb")) usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  mdio_phy_model #(.NAME("mdio")) mdio_phy (.mdc(phy_mdc), .mdio(phy_mdio), .reset_n(phy_reset_n));

  pullup mdio_pull (phy_mdio);

  // The start-up wipe is skipped only through +skip_start_wipe, which holds its request
  // inactive from time zero. In the netlist the output of the request's register is forced,
  // because its named net is only an alias of the net that the logic reads.
  bit skip_start_wipe = 1'b0;

  initial begin
    skip_start_wipe = $test$plusargs("skip_start_wipe");
`ifndef GATE_LEVEL
    if (skip_start_wipe)
      `TB_FORCE(`CARD_START_WIPE_REQUEST, 1'b0);
`else
    if (skip_start_wipe)
      force card.\zeroization.start_request_TRELLIS_FF_Q .Q = 1'b0;
`endif
  end

  // control outputs after reset
  bit x_check = 1'b0;

  wire [79:0] control_outputs = {
    usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, led,
    rgmii_a_txc, rgmii_a_tx_ctl, rgmii_a_txd, rgmii_b_txc, rgmii_b_tx_ctl, rgmii_b_txd,
    phy_mdc, phy_reset_n,
    sram0_clk, sram0_address, sram0_ce_n, sram0_we_n, sram0_adv_ld_n, sram0_oe_n,
    sram1_clk, sram1_address, sram1_ce_n, sram1_we_n, sram1_adv_ld_n, sram1_oe_n
  };

  always @(control_outputs)
    if (x_check && (^control_outputs === 1'bx))
      fail($sformatf("control output unknown: %b", control_outputs));

`include "card_requests.svh"
`include "card_host.svh"
`include "card_ports.svh"
`include "card_checks.svh"
`include "card_scenarios.svh"
`include "scenarios_ports.svh"
`include "scenarios_credit.svh"
`include "scenarios_zeroize.svh"
`include "scenarios_epoch.svh"
`include "scenarios_zfix.svh"
`include "scenarios_dup.svh"
`include "scenarios_zhold.svh"
`include "scenarios_reports.svh"
`include "scenarios_drops.svh"
`include "scenarios_aborts.svh"
`include "scenarios_twelve.svh"
`include "scenarios_usbclock.svh"
`include "scenarios_fallback.svh"
`include "scenarios_sender.svh"

`include "scenarios_fallback_review.svh"
`include "scenarios_defects_zeroize.svh"
`include "scenarios_defects_ports.svh"

  // power-up: reference count, PLL lock and lock settling take about 14 us
  task automatic power_up();
    #30_000_000;
    x_check = 1'b1;
    if (^control_outputs === 1'bx)
      fail($sformatf("control output unknown after power-up: %b", control_outputs));
    sram0.checks_enabled = 1'b1;
    sram1.checks_enabled = 1'b1;
    usb.checks_enabled = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("limit_ms=%d", limit_ms));
    verdict_name = {"top-", scenario};

    phy_a.ppm = 100.0;
    phy_b.ppm = -100.0;
    power_up();
    start_monitors();
    run_scenario(scenario);
    finish();
  end

  // +progress_ms=N prints the simulated time every N ms, so that a long run can be timed
  // over a window
  initial begin
    int unsigned progress_ms = 0;
    void'($value$plusargs("progress_ms=%d", progress_ms));
    if (progress_ms != 0)
      forever begin
        #(longint'(progress_ms) * 64'd1_000_000_000);
        $display("[%0t] progress: %.3f ms simulated", $time, now_ms());
        $fflush;
      end
  end

  // time limit
  initial begin
    #1;
    #(longint'(limit_ms) * 64'd1_000_000_000);
    fail($sformatf("time-out at %0d ms of simulated time", limit_ms));
    finish();
  end

endmodule

`default_nettype wire
