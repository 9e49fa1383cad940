`default_nettype none

module lutram_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 16,
  parameter bit          ASYNC_RESET = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   flush,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int unsigned POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk)
    if (push)
      storage[write_pointer] <= push_data;

  assign head = storage[read_pointer];

  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;
  logic [$clog2(DEPTH):0]  count_next;

  always_comb begin
    write_next = write_pointer + POINTER_BITS'(push);
    read_next = read_pointer + POINTER_BITS'(pop);
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;
    if (flush) begin
      write_next = '0;
      read_next = '0;
      count_next = '0;
    end
  end

  // reset in the style of the surrounding domain
  if (ASYNC_RESET) begin : async_pointers
    always_ff @(posedge clk or posedge reset)
      if (reset) {write_pointer, read_pointer, count} <= '0;
      else {write_pointer, read_pointer, count} <= {write_next, read_next, count_next};
  end else begin : sync_pointers
    always_ff @(posedge clk)
      if (reset) {write_pointer, read_pointer, count} <= '0;
      else {write_pointer, read_pointer, count} <= {write_next, read_next, count_next};
  end

`ifndef SYNTHESIS
  // An asynchronous reset holds the count at zero, so its checks leave reset out. They
  // wait for a known count, which a four-state simulator lacks until the reset clears it.
  logic checked;

  if (ASYNC_RESET) begin : async_checks
    assign checked = !flush && !$isunknown(count);
  end else begin : sync_checks
    assign checked = !reset && !flush;
  end

  always @(posedge clk)
    if (checked) begin
      assert (!(push && !pop && count == ($clog2(DEPTH) + 1)'(DEPTH)))
        else $error("lutram_fifo: push when full");
      assert (!(pop && count == '0))
        else $error("lutram_fifo: pop when empty");
    end
`endif

endmodule

`default_nettype wire
