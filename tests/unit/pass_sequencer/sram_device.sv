`timescale 1ps / 1ps
`default_nettype none

module sram_device (
  input  wire         clk,
  input  wire         reset,
  input  wire         clk_mem,
  input  wire         reset_mem,
  input  wire         cmd_valid,
  output logic        cmd_ready,
  input  wire         cmd_write,
  input  wire  [21:0] cmd_address,
  input  wire  [31:0] cmd_data,
  output logic        rsp_valid,
  input  wire         rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_parity_error,
  output logic        dropping
);

  wire        sram_clk;
  wire [21:0] sram_address;
  wire [35:0] sram_dq;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire        sram_adv_ld_n;
  wire        sram_oe_n;

  sram_controller controller (
    .clk_core             (clk),
    .reset_core           (reset),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_data,
    .rsp_valid, .rsp_ready, .rsp_data, .rsp_parity_error, .dropping,
    .clk_mem, .reset_mem,
    .zeroize              (1'b0),
    .wipe_request         (1'b0),
    .wipe_resume_address  (22'd0),
    .wipe_progress_address(),
    .wipe_progress_toggle (),
    .wipe_done            (),
    .wipe_active          (),
    .sram_clk, .sram_address, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n
  );

  pipelined_sram chip (
    .sram_clk  (sram_clk),
    .address   (sram_address),
    .dq        (sram_dq),
    .ce_n      (sram_ce_n),
    .we_n      (sram_we_n),
    .adv_ld_n  (sram_adv_ld_n),
    .oe_n      (sram_oe_n),
    .card_low_z(controller.pins.dq[0].pin.buffer.low_z)
  );

  logic [21:0] planted [$];

  task automatic fill(input logic [21:0] first, input int words, input int unsigned seed, input bit bad = 1'b0);
    int unsigned state = seed | 1;
    for (int i = 0; i < words; i++) begin
      logic [35:0] word;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      for (int b = 0; b < 4; b++)
        word[9*b +: 9] = {^state[8*b +: 8], state[8*b +: 8]};
      word[8] = word[8] ^ bad;
      chip.memory[first + 22'(i)] = word;
    end
  endtask

  // power-up contents, random words with a wrong parity bit in byte 0
  task automatic poison(input int unsigned seed);
    fill(22'd0, 1 << 22, seed, 1'b1);
  endtask

  task automatic cure();
    fill(22'd0, 1 << 22, 32'h5EED, 1'b0);
  endtask

  // a flipped parity bit of byte 0
  task automatic plant_fault(input logic [21:0] address);
    chip.flip_bit(address, 8);
    planted.push_back(address);
  endtask

  task automatic clear_faults();
    while (planted.size() != 0)
      chip.flip_bit(planted.pop_front(), 8);
    read_fault_armed = 1'b0;
  endtask

  `include "read_fault.svh"

  // The word of the faulted read gets a flipped parity bit as the controller takes the
  // read, well before the SRAM is read.
  always @(posedge clk)
    if (cmd_valid && cmd_ready && !cmd_write && read_fault_due(cmd_address))
      plant_fault(cmd_address);

endmodule

`default_nettype wire
