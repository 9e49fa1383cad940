`default_nettype none

// Memories and a product written as the card's units write them, so that synthesis maps
// them to every block RAM configuration of the card's netlist.
module gate_cells (
  input  wire         clk,
  input  wire         clk_read,
  input  wire         write,
  input  wire  [13:0] write_address,
  input  wire  [35:0] write_data,
  input  wire  [3:0]  byte_enable,
  input  wire         read,
  input  wire  [13:0] read_address,
  input  wire         scrub,
  output logic [31:0] read_data,
  output logic [8:0]  wide_data,
  output logic [1:0]  narrow_data,
  output logic [7:0]  small_data,
  output logic [24:0] buffer_data,
  output logic [35:0] lane_data,
  output logic [24:0] table_data,
  output logic [35:0] queue_data,
  output logic [31:0] word_data,
  output logic        bit_data,
  output logic [8:0]  byte_data,
  output logic [3:0]  filter_data,
  input  wire  [17:0] factor_a,
  input  wire  [17:0] factor_b,
  output logic [35:0] product
);

  // 18-bit true dual port, read before write
  logic [31:0] ram [1024];

  always_ff @(posedge clk) begin
    if (write)
      ram[write_address[9:0]] <= write_data[31:0];
    read_data <= ram[read_address[9:0]];
  end

  // ROMs read through 9-bit and 2-bit ports
  logic [8:0] wide_rom [2048];
  logic [1:0] narrow_rom [4096];

  initial
    for (int i = 0; i < 2048; i++)
      wide_rom[i] = 9'(i * 37 + 5);

  initial
    for (int i = 0; i < 4096; i++)
      narrow_rom[i] = 2'(i * 7 + i / 3);

  always_ff @(posedge clk) begin
    wide_data <= wide_rom[read_address[10:0]];
    narrow_data <= narrow_rom[read_address[11:0]];
  end

  // LUT RAM
  logic [7:0] small_ram [16];

  always_ff @(posedge clk)
    if (write)
      small_ram[write_address[3:0]] <= write_data[7:0];

  assign small_data = small_ram[read_address[3:0]];

  // segment buffer bank: 36-bit pseudo dual port, read and write in one process
  logic [24:0] buffer [512];
  logic [24:0] buffer_word;

  always_ff @(posedge clk) begin
    if (write)
      buffer[write_address[8:0]] <= write_data[24:0];
    buffer_word <= buffer[read_address[8:0]];
    buffer_data <= buffer_word;
  end

  // four write lanes of nine bits
  logic [35:0] lanes [512];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (write && byte_enable[lane])
        lanes[write_address[8:0]][9 * lane +: 9] <= write_data[9 * lane +: 9];
    lane_data <= lanes[read_address[8:0]];
  end

  // ratio table: 36-bit ROM with initial values
  logic [24:0] table_rom [512];

  initial
    for (int i = 0; i < 512; i++)
      table_rom[i] = 25'(i * 40503 + 12345);

  always_ff @(posedge clk)
    table_data <= table_rom[read_address[8:0]];

  // queue ring: read enable and a synchronous clear of the read register
  (* ram_style = "block" *) logic [35:0] queue [512];

  always_ff @(posedge clk) begin
    if (write)
      queue[write_address[8:0]] <= write_data;
    if (scrub)
      queue_data <= '0;
    else if (read)
      queue_data <= queue[read_address[8:0]];
  end

  // word buffer: write and read-enabled read in separate processes
  logic [31:0] words [512];

  always_ff @(posedge clk)
    if (write)
      words[write_address[8:0]] <= write_data[31:0];

  always_ff @(posedge clk)
    if (read)
      word_data <= words[read_address[8:0]];

  // output bank: 1-bit ports on two clocks, the read register cleared by a level
  logic bits [16384];
  logic bit_clear;

  always_ff @(posedge clk)
    if (write)
      bits[write_address] <= write_data[0];

  always_ff @(posedge clk_read)
    bit_clear <= scrub;

  always_ff @(posedge clk_read)
    if (bit_clear)
      bit_data <= 1'b0;
    else if (read)
      bit_data <= bits[read_address];

  // command memory: 9-bit ports with a read enable
  logic [8:0] byte_memory [2048];

  always_ff @(posedge clk) begin
    if (write)
      byte_memory[write_address[10:0]] <= write_data[8:0];
    if (read)
      byte_data <= byte_memory[read_address[10:0]];
  end

  // hazard filter: 4-bit ports, cleared at start
  (* ram_style = "block" *) logic [3:0] filter [4096];

  initial filter = '{default: '0};

  always_ff @(posedge clk) begin
    if (write)
      filter[write_address[11:0]] <= write_data[3:0];
    filter_data <= filter[read_address[11:0]];
  end

  always_ff @(posedge clk)
    product <= factor_a * factor_b;

endmodule

`default_nettype wire
