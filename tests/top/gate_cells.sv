`default_nettype none

// Memories and a product of the kinds the card's netlist holds, so that the gate-level
// models can be compared with their RTL.
module gate_cells (
  input  wire         clk,
  input  wire         write,
  input  wire  [9:0]  write_address,
  input  wire  [31:0] write_data,
  input  wire  [9:0]  read_address,
  output logic [31:0] read_data,
  input  wire  [10:0] wide_address,
  output logic [8:0]  wide_data,
  input  wire  [11:0] narrow_address,
  output logic [1:0]  narrow_data,
  input  wire         small_write,
  input  wire  [3:0]  small_write_address,
  input  wire  [7:0]  small_write_data,
  input  wire  [3:0]  small_address,
  output logic [7:0]  small_data,
  input  wire  [17:0] factor_a,
  input  wire  [17:0] factor_b,
  output logic [35:0] product
);
  logic [31:0] ram [1024];
  logic [8:0]  wide_rom [2048];
  logic [1:0]  narrow_rom [4096];
  logic [7:0]  small_ram [16];

  initial
    for (int i = 0; i < 2048; i++)
      wide_rom[i] = 9'(i * 37 + 5);

  initial
    for (int i = 0; i < 4096; i++)
      narrow_rom[i] = 2'(i * 7 + i / 3);

  always_ff @(posedge clk) begin
    if (write)
      ram[write_address] <= write_data;
    read_data <= ram[read_address];
    wide_data <= wide_rom[wide_address];
    narrow_data <= narrow_rom[narrow_address];
    if (small_write)
      small_ram[small_write_address] <= small_write_data;
    product <= factor_a * factor_b;
  end

  assign small_data = small_ram[small_address];

endmodule

`default_nettype wire
