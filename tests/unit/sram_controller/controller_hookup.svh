  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ref = 1'b0;
  logic reset_core_raw = 1'b1;
  logic reset_mem_raw = 1'b1;
  logic reset_core;
  logic reset_mem;

  initial begin
    #($urandom_range(0, 5000));
    forever #(core_half) clk_core = !clk_core;
  end

  // clk_mem stops low while mem_clock_stopped is set, like an unlocked PLL's output
  bit mem_clock_stopped = 1'b0;

  initial begin
    #($urandom_range(0, 5000));
    forever begin
      #(mem_half);
      if (!mem_clock_stopped || clk_mem)
        clk_mem = !clk_mem;
    end
  end

  initial begin
    #($urandom_range(0, 5000));
    forever #(ref_half) clk_ref = !clk_ref;
  end

  reset_sync core_reset_sync (.clk(clk_core), .async_reset_in(reset_core_raw), .reset_out(reset_core));
  reset_sync mem_reset_sync (.clk(clk_mem), .async_reset_in(reset_mem_raw), .reset_out(reset_mem));

  // device under test
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_write = 1'b0;
  logic [21:0] cmd_address = '0;
  logic [31:0] cmd_data = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [31:0] rsp_data;
  logic        rsp_parity_error;
  logic        dropping;
  logic        zeroize = 1'b0;
  logic        wipe_request = 1'b0;
  logic [21:0] wipe_resume_address = '0;
  logic [21:0] wipe_progress_address;
  logic        wipe_progress_toggle;
  logic        wipe_done;
  logic        wipe_active;
  wire         sram_clk;
  wire  [21:0] sram_address;
  wire  [35:0] sram_dq;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld_n;
  wire         sram_oe_n;

  sram_controller dut (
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
    .sram_clk             (sram_clk),
    .sram_address         (sram_address),
    .sram_dq              (sram_dq),
    .sram_ce_n            (sram_ce_n),
    .sram_we_n            (sram_we_n),
    .sram_adv_ld_n        (sram_adv_ld_n),
    .sram_oe_n            (sram_oe_n)
  );

  // address bits set in window_base are tied high at the model
  logic [21:0] window_base = '0;

  pipelined_sram sram (
    .sram_clk  (sram_clk),
    .address   (sram_address | window_base),
    .dq        (sram_dq),
    .ce_n      (sram_ce_n),
    .we_n      (sram_we_n),
    .adv_ld_n  (sram_adv_ld_n),
    .oe_n      (sram_oe_n),
    .card_low_z(dut.pins.dq[0].pin.buffer.low_z)
  );
