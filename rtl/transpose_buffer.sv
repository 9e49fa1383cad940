`default_nettype none

module transpose_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scrub,
  input  wire         start,
  input  wire         abort,
  input  wire  [21:0] base,
  input  wire  [6:0]  groups,
  input  wire  [20:0] limit,
  output logic        done,

  output logic        request_valid,
  input  wire         request_ready,
  output logic        request_device,
  output logic [21:0] request_address,

  input  wire         word_valid,
  input  wire  [31:0] word,

  output logic        write_valid,
  input  wire  [1:0]  write_ready,
  output logic        write_device,
  output logic [21:0] write_address,
  output logic [31:0] write_data
);

  typedef enum logic [1:0] {IDLE, READ, UNLOAD} state_t;

  state_t      state;
  logic [5:0]  group;
  logic [4:0]  block;
  logic [5:0]  request_row;
  logic [15:0] probe_word;
  logic        row_present;
  logic        requests_done;
  logic        block_start;
  logic [5:0]  loaded;
  logic [4:0]  column;
  logic [31:0] rows [32];
  logic [4:0]  load_row;

  // A word whose first bit is at or past the limit was not written for this block and
  // may fail parity, so it is not read, and its row keeps the zeros of the clear at block
  // start. The test is made one row ahead, or for row 0 of the next block, and registered
  // to keep the comparator out of the request path.
  always_comb
    if (state == UNLOAD)
      probe_word = {block == 5'd31 ? group + 1'b1 : group, 5'd0, block + 1'b1};
    else
      probe_word = {group, request_row[4:0] + 1'b1, block};

  always_ff @(posedge clk)
    if (state == IDLE)
      row_present <= limit != '0;
    else if (state == UNLOAD || (request_valid && request_ready))
      row_present <= {probe_word, 5'd0} < limit;

  assign requests_done = request_row[5] || !row_present;

  // corner turn
  always_ff @(posedge clk)
    for (int r = 0; r < 32; r++)
      if (scrub || block_start)
        rows[r] <= '0;
      else if (word_valid && state == READ && load_row == 5'(r))
        rows[r] <= word;

  always_comb
    for (int r = 0; r < 32; r++)
      write_data[r] = rows[r][column];

  // Natural word 1024 G + 32 r + k and transposed word 1024 G + 32 i + k swap bit i of
  // the one with bit r of the other, so each 32 x 32 block is turned in its own words.
  assign request_valid   = state == READ && !requests_done && !abort;
  assign request_device  = block[0];
  assign request_address = base | {7'd0, group, request_row[4:0], block[4:1]};

  assign write_valid   = state == UNLOAD && !abort;
  assign write_device  = block[0];
  assign write_address = base | {7'd0, group, column, block[4:1]};

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      state       <= IDLE;
      done        <= 1'b0;
      block_start <= 1'b0;
    end else begin
      done        <= 1'b0;
      block_start <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            state       <= READ;
            group       <= '0;
            block       <= '0;
            request_row <= '0;
            block_start <= 1'b1;
            loaded      <= '0;
            load_row    <= '0;
          end
        READ: begin
          if (request_valid && request_ready)
            request_row <= request_row + 1'b1;
          if (word_valid) begin
            load_row <= load_row + 1'b1;
            loaded   <= loaded + 1'b1;
          end
          if (requests_done && loaded == request_row) begin
            state  <= UNLOAD;
            column <= '0;
          end
        end
        UNLOAD:
          if (write_ready[block[0]]) begin
            column <= column + 1'b1;
            if (column == 5'd31) begin
              block       <= block + 1'b1;
              request_row <= '0;
              block_start <= 1'b1;
              loaded      <= '0;
              load_row    <= '0;
              if (block == 5'd31)
                group <= group + 1'b1;
              if (block == 5'd31 && 7'(group) + 1'b1 == groups) begin
                state <= IDLE;
                done  <= 1'b1;
              end else begin
                state <= READ;
              end
            end
          end
        default: state <= IDLE;
      endcase
    end
  end

endmodule

`default_nettype wire
