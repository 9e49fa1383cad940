`timescale 1ps / 1ps
`default_nettype none

module tb_gate_cells;
  logic        clk = 1'b0;
  logic        write = 1'b0;
  logic [9:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [9:0]  read_address = '0;
  wire  [31:0] read_data;
  logic [10:0] wide_address = '0;
  wire  [8:0]  wide_data;
  logic [11:0] narrow_address = '0;
  wire  [1:0]  narrow_data;
  logic        small_write = 1'b0;
  logic [3:0]  small_write_address = '0;
  logic [7:0]  small_write_data = '0;
  logic [3:0]  small_address = '0;
  wire  [7:0]  small_data;
  logic [17:0] factor_a = '0;
  logic [17:0] factor_b = '0;
  wire  [35:0] product;
  logic [31:0] ram_word;
  logic [8:0]  wide_word;
  logic [1:0]  narrow_word;
  logic [7:0]  small_word;
  int unsigned errors = 0;
  int unsigned checks = 0;
  bit          plant = 1'b0;

  always #5000 clk = !clk;

  gate_cells cells (.*);

  function automatic void expect_equal(input string what, input logic [35:0] got, input logic [35:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 10)
        $display("error: %s is %h, %h expected", what, got, want);
    end
  endfunction

  initial begin
    plant = $test$plusargs("plant");
    #20000;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      write = 1'b1;
      write_address = 10'(i * 3);
      write_data = 32'h1000 + i * 32'h01010101;
      small_write = i < 16;
      small_write_address = 4'(i);
      small_write_data = 8'(i * 11);
    end
    @(negedge clk);
    write = 1'b0;
    small_write = 1'b0;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      read_address = 10'(i * 3);
      wide_address = 11'(i * 7);
      narrow_address = 12'(i * 27);
      small_address = 4'(i);
      factor_a = 18'(i * 977 + 3);
      factor_b = 18'(262143 - i * 631);
      @(negedge clk);
      ram_word = 32'h1000 + i * 32'h01010101 + 32'(plant && i == 7);
      wide_word = 9'((i * 7) * 37 + 5);
      narrow_word = 2'(((i * 27) % 4096) * 7 + ((i * 27) % 4096) / 3);
      small_word = 8'(i * 11);
      expect_equal("RAM word", 36'(read_data), 36'(ram_word));
      expect_equal("9-bit ROM word", 36'(wide_data), 36'(wide_word));
      expect_equal("2-bit ROM word", 36'(narrow_data), 36'(narrow_word));
      if (i < 16)
        expect_equal("LUT RAM word", 36'(small_data), 36'(small_word));
      expect_equal("product", product, 36'(factor_a) * 36'(factor_b));
    end
    if (errors == 0)
      $display("top-gate-cells: passed (%0d values compared)", checks);
    else
      $display("top-gate-cells: failed (%0d of %0d values differ)", errors, checks);
    $finish;
  end
endmodule

`default_nettype wire
