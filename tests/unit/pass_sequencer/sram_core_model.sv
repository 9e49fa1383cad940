`default_nettype none

module sram_core_model #(
  parameter int LATENCY = 12,
  parameter int RESPONSE_DEPTH = 32,
  parameter int SEED = 1
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         hold,
  input  wire         cmd_valid,
  output logic        cmd_ready,
  input  wire         cmd_write,
  input  wire  [21:0] cmd_address,
  input  wire  [31:0] cmd_data,
  output logic        rsp_valid,
  input  wire         rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_parity_error
);

  logic [31:0] memory [4194304];
  bit          fault [int];
  bit          poisoned [4194304];

  int unsigned stall_percent;
  int unsigned random_state;
  longint      now;
  longint      accepted;

  typedef struct packed {
    logic [31:0] data;
    logic        parity_error;
    longint      due;
  } response_t;

  response_t pipeline[$];
  int        in_flight;
  logic      stall;

  initial begin
    if (!$value$plusargs("sram_stall=%d", stall_percent))
      stall_percent = 0;
    random_state = SEED;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fill(input logic [21:0] first, input int words, input int unsigned seed);
    int unsigned state = seed | 1;
    for (int i = 0; i < words; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      memory[first + 22'(i)] = state;
    end
  endtask

  // power-up contents, random words that fail parity until they are written
  task automatic poison(input int unsigned seed);
    int unsigned state = seed | 1;
    for (int i = 0; i < 4194304; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      memory[i] = state;
      poisoned[i] = 1'b1;
    end
  endtask

  task automatic cure();
    for (int i = 0; i < 4194304; i++)
      poisoned[i] = 1'b0;
  endtask

  task automatic plant_fault(input logic [21:0] address);
    fault[int'(address)] = 1'b1;
  endtask

  task automatic clear_faults();
    fault.delete();
    read_fault_armed = 1'b0;
  endtask

  `include "read_fault.svh"

  // The queue is changed with blocking calls, so every output is a register and no
  // other process sees the queue in the middle of a clock edge.
  // hold stands for a port held by a clk_mem reset while zeroized, which makes no
  // handshake and forgets the reads it owes.
  logic response_due;

  // planted faults: commands refused, or responses owed and not given
  bit ready_held = 1'b0;
  bit responses_held = 1'b0;

  assign cmd_ready = !reset && !hold && !ready_held && !stall && in_flight < RESPONSE_DEPTH;
  assign rsp_valid = response_due && !hold && !responses_held;

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      pipeline.delete();
      in_flight        <= 0;
      now              <= 0;
      stall            <= 1'b0;
      accepted         <= 0;
      response_due <= 1'b0;
      rsp_data         <= '0;
      rsp_parity_error <= 1'b0;
    end else begin
      int change;
      change = 0;
      now <= now + 1;
      stall <= (next_random() % 100) < stall_percent;
      if (rsp_valid && rsp_ready) begin
        void'(pipeline.pop_front());
        change--;
      end
      if (cmd_valid && cmd_ready) begin
        accepted <= accepted + 1;
        if (cmd_write) begin
          memory[cmd_address] <= cmd_data;
          poisoned[cmd_address] <= 1'b0;
          if (fault.exists(int'(cmd_address)))
            fault.delete(int'(cmd_address));
        end else begin
          response_t r;
          r.data = memory[cmd_address];
          r.parity_error = fault.exists(int'(cmd_address)) || poisoned[cmd_address];
          if (read_fault_due(cmd_address))
            r.parity_error = 1'b1;
          r.due = now + LATENCY;
          pipeline.push_back(r);
          change++;
        end
      end
      in_flight <= in_flight + change;
      response_due <= pipeline.size() != 0 && pipeline[0].due <= now + 1;
      rsp_data         <= pipeline.size() != 0 ? pipeline[0].data : 32'd0;
      rsp_parity_error <= pipeline.size() != 0 && pipeline[0].parity_error;
    end
  end

endmodule

`default_nettype wire
