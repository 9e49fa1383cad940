`default_nettype none

module cdc_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit CLEARABLE = 1'b0,
  parameter bit CLEAR_WALK = 1'b0,
  parameter bit CLEAR_READ_DATA = 1'b0
) (
  input  wire              write_clk,
  input  wire              write_reset,
  input  wire              write_valid,
  output logic             write_ready,
  input  wire  [WIDTH-1:0] write_data,

  input  wire              read_clk,
  input  wire              read_reset,
  output logic             read_valid,
  input  wire              read_ready,
  output logic [WIDTH-1:0] read_data,

  // used only with CLEARABLE, CLEAR_WALK or CLEAR_READ_DATA
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire              storage_clear = 1'b0
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int A = DEPTH_LOG2;
  localparam logic [A:0] FULL_DIFFERENCE = {2'b11, {(A - 1){1'b0}}};

  function automatic logic [A:0] to_gray(input logic [A:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [A:0] write_binary;
  logic [A:0] write_gray;
  logic [A:0] write_gray_shown;
  logic [A:0] write_gray_sync;
  logic [A-1:0] read_binary;
  logic [A:0] read_gray;
  logic [A:0] read_gray_sync;

  logic write_clear;
  logic write_run;
  logic read_clear;
  logic read_run;

  // flush handshake
  // The pointers are left out of the resets. Each side clears its own pointer only
  // while the other side is known to ignore it, so that no synchronizer ever samples
  // a pointer jump that is not a Gray step.
`ifndef CDC_FIFO_LOCAL_RESET_ONLY
  logic write_hold;
  logic write_request;
  logic write_acknowledge;
  logic read_hold;
  logic read_request;
  logic read_acknowledge;

  cdc_fifo_flush write_flush (
    .clk               (write_clk),
    .reset             (write_reset),
    .other_hold        (read_hold),
    .other_request     (read_request),
    .other_acknowledge (read_acknowledge),
    .other_pointer_zero(read_gray_sync == '0),
    .hold              (write_hold),
    .request           (write_request),
    .acknowledge       (write_acknowledge),
    .clear_pointer     (write_clear),
    .run               (write_run)
  );

  cdc_fifo_flush read_flush (
    .clk               (read_clk),
    .reset             (read_reset),
    .other_hold        (write_hold),
    .other_request     (write_request),
    .other_acknowledge (write_acknowledge),
    .other_pointer_zero(write_gray_sync == '0),
    .hold              (read_hold),
    .request           (read_request),
    .acknowledge       (read_acknowledge),
    .clear_pointer     (read_clear),
    .run               (read_run)
  );
`else
  // unit test build only: each side clears its own pointer on its own reset
  assign write_clear = write_reset;
  assign write_run = !write_reset;
  assign read_clear = read_reset;
  assign read_run = !read_reset;
`endif

  cdc_sync #(.WIDTH(A + 1), .STAGES(2)) read_pointer_sync (
    .clk(write_clk),
    .in (read_gray),
    .out(read_gray_sync)
  );

  cdc_sync #(.WIDTH(A + 1), .STAGES(2)) write_pointer_sync (
    .clk(read_clk),
    .in (write_gray_shown),
    .out(write_gray_sync)
  );

  // write side
  logic full;
  logic write_fire;

  assign full = (write_gray ^ read_gray_sync) == FULL_DIFFERENCE;
  assign write_ready = write_run && !full;
  assign write_fire = write_valid && write_ready;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  // read side
  // The incremented pointers are kept in registers, so that read_ready reaches the
  // memory address and the pointers through multiplexers and no adder.
  logic read_fire;
  logic [A-1:0] read_address_next;
  logic [A:0] read_binary_plus_one;

  // The empty compare is registered, with the read pointer of the next clock against the
  // synchronized write pointer of this one, so that read_valid comes from a flip-flop. A
  // write is therefore seen one clock later, and an entry is never seen too early,
  // because the write pointer only moves forward while the read side runs.
  logic read_nonempty;
  logic stay_nonempty;
  logic advance_nonempty;

  assign read_valid = read_run && read_nonempty;
  assign read_fire = read_valid && read_ready;
  assign read_address_next = read_clear ? '0 : read_fire ? read_binary_plus_one[A-1:0] : read_binary;
  assign stay_nonempty = read_gray != write_gray_sync;
  assign advance_nonempty = to_gray(read_binary_plus_one) != write_gray_sync;

  always_ff @(posedge read_clk)
    read_nonempty <= read_clear ? write_gray_sync != '0 : read_fire ? advance_nonempty : stay_nonempty;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_binary_plus_one <= (A + 1)'(1);
      read_gray <= '0;
    end else if (read_fire) begin
      read_binary <= read_binary_plus_one[A-1:0];
      read_binary_plus_one <= read_binary_plus_one + 1'b1;
      read_gray <= to_gray(read_binary_plus_one);
    end
  end

  // storage
  // The read port samples the next head every clock, so read_data follows a write that
  // the synchronized pointer has just revealed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] memory [2**A];  // unused with CLEARABLE
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] next_word;

  if (CLEARABLE) begin : clearable
    // Flip-flops instead of a RAM, so that the words can be cleared while write_clk is
    // stopped. The clear is asserted at once and released on write_clk. It is kept out
    // of write_ready, because its assertion is asynchronous and must not reach the
    // pointers, so a word written while it is held is lost and reads as zero. A word read
    // in the read clock in which the clear arrives can be part old and part zero, so the
    // reader must drop what it reads from the clear on.
    logic [2**A-1:0][WIDTH-1:0] storage;
    logic storage_held;

    reset_sync clear_sync (
      .clk           (write_clk),
      .async_reset_in(storage_clear),
      .reset_out     (storage_held)
    );

    // A write is staged for one clock, so that write_data drives one register and not
    // every word, and the write pointer is shown to the read side one clock later with it.
    logic             staged;
    logic [A-1:0]     staged_address;
    logic [WIDTH-1:0] staged_data;

    always_ff @(posedge write_clk) begin
      staged <= write_fire;
      staged_address <= write_binary[A-1:0];
      write_gray_shown <= write_gray;
    end

    always_ff @(posedge write_clk or posedge storage_held) begin
      if (storage_held) begin
        staged_data <= '0;
        storage <= '0;
      end else begin
        staged_data <= write_data;
        if (staged)
          storage[staged_address] <= staged_data;
      end
    end

    assign next_word = storage[read_address_next];
  end else begin : ram
    assign write_gray_shown = write_gray;

    // With CLEAR_WALK, storage_clear is a write_clk level, and while it is high the write
    // port writes zero to one word in every clock without a write. Writes keep priority,
    // so none is lost, and a FIFO whose write side is held by a flush is still cleared.
    if (CLEAR_WALK) begin : walk
      logic [A-1:0] walk_address;

      initial walk_address = '0;

      always_ff @(posedge write_clk)
        if (storage_clear && !write_fire)
          walk_address <= walk_address + 1'b1;

      always_ff @(posedge write_clk)
        if (write_fire || storage_clear)
          memory[write_fire ? write_binary[A-1:0] : walk_address] <= write_fire ? write_data : '0;
    end else begin : plain
      always_ff @(posedge write_clk)
        if (write_fire)
          memory[write_binary[A-1:0]] <= write_data;
    end

    assign next_word = memory[read_address_next];
  end

  // With CLEAR_READ_DATA the read register is reset by storage_clear through a reset_sync
  // on read_clk, so that the word that it holds goes also while read_clk is stopped.
  if (CLEAR_READ_DATA) begin : cleared_read
    logic read_held;

    reset_sync read_clear_sync (
      .clk           (read_clk),
      .async_reset_in(storage_clear),
      .reset_out     (read_held)
    );

    // Kept under a name of its own, because synthesis otherwise left a flip-flop of the
    // register without the read_data name by which the crossing check finds it.
    (* keep *) logic [WIDTH-1:0] read_word;

    always_ff @(posedge read_clk or posedge read_held)
      if (read_held)
        read_word <= '0;
      else
        read_word <= next_word;

    assign read_data = read_word;
  end else begin : plain_read
    always_ff @(posedge read_clk)
      read_data <= next_word;
  end

endmodule

`default_nettype wire
