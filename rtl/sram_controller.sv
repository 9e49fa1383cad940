`default_nettype none

module sram_controller (
  input  wire         clk_core,
  input  wire         reset_core,

  input  wire         cmd_valid,
  output logic        cmd_ready,
  input  wire         cmd_write,
  input  wire  [21:0] cmd_address,
  input  wire  [31:0] cmd_data,

  output logic        rsp_valid,
  input  wire         rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_parity_error,
  output logic        dropping,

  input  wire         clk_mem,
  input  wire         reset_mem,

  input  wire         zeroize,
  input  wire         wipe_request,
  input  wire  [21:0] wipe_resume_address,
  output logic [21:0] wipe_progress_address,
  output logic        wipe_progress_toggle,
  output logic        wipe_done,
  output logic        wipe_active,

  output wire         sram_clk,
  output logic [21:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n
);

  logic [21:0] pin_address;
  logic        pin_ce_n;
  logic        pin_we_n;
  logic        pin_oe_n;
  logic [35:0] pin_write_data;
  logic        pin_release;
  logic [35:0] pin_read_data;

  sram_port port (
    .clk_core             (clk_core),
    .reset_core           (reset_core),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_write            (cmd_write),
    .cmd_address          (cmd_address),
    .cmd_data             (cmd_data),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_data             (rsp_data),
    .rsp_parity_error     (rsp_parity_error),
    .dropping             (dropping),
    .clk_mem              (clk_mem),
    .reset_mem            (reset_mem),
    .zeroize              (zeroize),
    .wipe_request         (wipe_request),
    .wipe_resume_address  (wipe_resume_address),
    .wipe_progress_address(wipe_progress_address),
    .wipe_progress_toggle (wipe_progress_toggle),
    .wipe_done            (wipe_done),
    .wipe_active          (wipe_active),
    .pin_address          (pin_address),
    .pin_ce_n             (pin_ce_n),
    .pin_we_n             (pin_we_n),
    .pin_oe_n             (pin_oe_n),
    .pin_write_data       (pin_write_data),
    .pin_release          (pin_release),
    .pin_read_data        (pin_read_data)
  );

  sram_pins pins (
    .clk          (clk_mem),
    .reset        (reset_mem),
    .address      (pin_address),
    .ce_n         (pin_ce_n),
    .we_n         (pin_we_n),
    .oe_n         (pin_oe_n),
    .write_data   (pin_write_data),
    .release_bus  (pin_release),
    .read_data    (pin_read_data),
    .sram_clk     (sram_clk),
    .sram_address (sram_address),
    .sram_dq      (sram_dq),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n    (sram_oe_n)
  );

endmodule

`default_nettype wire
