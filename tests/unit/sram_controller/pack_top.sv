`default_nettype none

// Stand-in top for the placed runs of one controller on the SRAM0 pins: commands come
// from a shift register, results are folded onto the status LEDs.
module sram_pack_top (
  input  wire         rgmii_a_rxc,
  input  wire         usb_clk,
  input  wire         clk_ref,
  input  wire         usb_rxf_n,
  input  wire         usb_txe_n,
  output logic [3:0]  led,
  output wire         sram0_clk,
  output logic [21:0] sram0_address,
  inout  wire  [35:0] sram0_dq,
  output logic        sram0_ce_n,
  output logic        sram0_we_n,
  output logic        sram0_adv_ld_n,
  output logic        sram0_oe_n
);

  logic clk_mem;
  logic clk_core;
  logic reset_mem;
  logic reset_core;

  assign clk_mem = rgmii_a_rxc;
  assign clk_core = usb_clk;

  reset_sync mem_reset (.clk(clk_mem), .async_reset_in(!usb_rxf_n), .reset_out(reset_mem));
  reset_sync core_reset (.clk(clk_core), .async_reset_in(!usb_rxf_n), .reset_out(reset_core));

  logic [63:0] lfsr;
  logic        cmd_ready;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        rsp_parity_error;
  logic        folded;

  always_ff @(posedge clk_core) begin
    if (reset_core)
      lfsr <= 64'h1;
    else
      lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
    folded <= rsp_valid && (^rsp_data ^ rsp_parity_error);
  end

  logic [21:0] resume;
  logic [21:0] progress;
  logic        progress_toggle;
  logic        done;
  logic        active;
  logic [2:0]  status;

  always_ff @(posedge clk_ref) begin
    resume <= resume + 22'h1000;
    status <= {^progress, progress_toggle, done ^ active};
  end

  sram_controller controller (
    .clk_core             (clk_core),
    .reset_core           (reset_core),
    .cmd_valid            (lfsr[0]),
    .cmd_ready            (cmd_ready),
    .cmd_write            (lfsr[1]),
    .cmd_address          (lfsr[23:2]),
    .cmd_data             (lfsr[63:32]),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (lfsr[24]),
    .rsp_data             (rsp_data),
    .rsp_parity_error     (rsp_parity_error),
    .clk_mem              (clk_mem),
    .reset_mem            (reset_mem),
    .zeroize              (resume[21]),
    .wipe_request         (!usb_txe_n),
    .wipe_resume_address  (resume),
    .wipe_progress_address(progress),
    .wipe_progress_toggle (progress_toggle),
    .wipe_done            (done),
    .wipe_active          (active),
    .sram_clk             (sram0_clk),
    .sram_address         (sram0_address),
    .sram_dq              (sram0_dq),
    .sram_ce_n            (sram0_ce_n),
    .sram_we_n            (sram0_we_n),
    .sram_adv_ld_n        (sram0_adv_ld_n),
    .sram_oe_n            (sram0_oe_n)
  );

  assign led = {status, folded ^ cmd_ready};

endmodule

`default_nettype wire
