`timescale 1ps / 1ps
`default_nettype none

module tb_gate_cells;
  logic        clk = 1'b0;
  logic        clk_read = 1'b0;
  logic        write = 1'b0;
  logic [13:0] write_address = '0;
  logic [35:0] write_data = '0;
  logic [3:0]  byte_enable = '0;
  logic        read = 1'b0;
  logic [13:0] read_address = '0;
  logic        scrub = 1'b0;
  logic [17:0] factor_a = '0;
  logic [17:0] factor_b = '0;

  typedef struct packed {
    logic [31:0] read_data;
    logic [8:0]  wide_data;
    logic [1:0]  narrow_data;
    logic [7:0]  small_data;
    logic [24:0] buffer_data;
    logic [35:0] lane_data;
    logic [24:0] table_data;
    logic [35:0] queue_data;
    logic [31:0] word_data;
    logic [8:0]  byte_data;
    logic [3:0]  filter_data;
    logic [35:0] product;
  } outputs_t;

  outputs_t netlist;
  outputs_t rtl;
  logic     netlist_bit;
  logic     rtl_bit;

  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned collisions = 0;
  bit          plant = 1'b0;

  // Edges of the two clocks never meet, so that the second clock's port of the 1-bit RAM
  // never reads in the instant that the first one writes.
  always #5000 clk = !clk;

  initial begin
    #1;
    forever #4000 clk_read = !clk_read;
  end

  gate_cells cells (
    .clk, .clk_read, .write, .write_address, .write_data, .byte_enable, .read, .read_address, .scrub,
    .factor_a, .factor_b,
    .read_data  (netlist.read_data),
    .wide_data  (netlist.wide_data),
    .narrow_data(netlist.narrow_data),
    .small_data (netlist.small_data),
    .buffer_data(netlist.buffer_data),
    .lane_data  (netlist.lane_data),
    .table_data (netlist.table_data),
    .queue_data (netlist.queue_data),
    .word_data  (netlist.word_data),
    .bit_data   (netlist_bit),
    .byte_data  (netlist.byte_data),
    .filter_data(netlist.filter_data),
    .product    (netlist.product)
  );

  gate_cells_reference reference (
    .clk, .clk_read, .write, .write_address, .write_data, .byte_enable, .read, .read_address, .scrub,
    .factor_a, .factor_b,
    .read_data  (rtl.read_data),
    .wide_data  (rtl.wide_data),
    .narrow_data(rtl.narrow_data),
    .small_data (rtl.small_data),
    .buffer_data(rtl.buffer_data),
    .lane_data  (rtl.lane_data),
    .table_data (rtl.table_data),
    .queue_data (rtl.queue_data),
    .word_data  (rtl.word_data),
    .bit_data   (rtl_bit),
    .byte_data  (rtl.byte_data),
    .filter_data(rtl.filter_data),
    .product    (rtl.product)
  );

  function automatic void expect_equal(input string what, input logic [35:0] got, input logic [35:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 10)
        $display("error: %s is %h, %h expected, at %0t ps", what, got, want, $time);
    end
  endfunction

  // every output of the netlist against the RTL, between edges
  always @(negedge clk) begin
    outputs_t want;
    want = rtl;
    if (plant && checks > 2000 && checks < 2020)
      want.buffer_data[0] = !want.buffer_data[0];
    expect_equal("18-bit RAM word", 36'(netlist.read_data), 36'(want.read_data));
    expect_equal("9-bit ROM word", 36'(netlist.wide_data), 36'(want.wide_data));
    expect_equal("2-bit ROM word", 36'(netlist.narrow_data), 36'(want.narrow_data));
    expect_equal("LUT RAM word", 36'(netlist.small_data), 36'(want.small_data));
    expect_equal("segment buffer word", 36'(netlist.buffer_data), 36'(want.buffer_data));
    expect_equal("byte lane word", netlist.lane_data, want.lane_data);
    expect_equal("36-bit ROM word", 36'(netlist.table_data), 36'(want.table_data));
    expect_equal("queue word", netlist.queue_data, want.queue_data);
    expect_equal("word buffer word", 36'(netlist.word_data), 36'(want.word_data));
    expect_equal("9-bit RAM word", 36'(netlist.byte_data), 36'(want.byte_data));
    expect_equal("4-bit RAM word", 36'(netlist.filter_data), 36'(want.filter_data));
    expect_equal("product", netlist.product, want.product);
  end

  always @(negedge clk_read)
    expect_equal("1-bit RAM bit", 36'(netlist_bit), 36'(rtl_bit));

  // ROM contents and the product against their definitions
  logic [13:0] address_read;
  logic [35:0] factors_read;

  always @(posedge clk) begin
    address_read <= read_address;
    factors_read <= {factor_a, factor_b};
  end

  always @(negedge clk) begin
    expect_equal("9-bit ROM value", 36'(rtl.wide_data), 36'(9'(address_read[10:0] * 37 + 5)));
    expect_equal("2-bit ROM value", 36'(rtl.narrow_data),
                 36'(2'(address_read[11:0] * 7 + address_read[11:0] / 3)));
    expect_equal("36-bit ROM value", 36'(rtl.table_data), 36'(25'(address_read[8:0] * 40503 + 12345)));
    expect_equal("product value", rtl.product, 36'(factors_read[35:18]) * 36'(factors_read[17:0]));
  end

  // The model itself: a 36-bit read of a word that the write port changes at the same
  // edge gets the written bytes inverted and the others as stored.
  logic [35:0] direct_write_data = '0;
  logic [3:0]  direct_enables = '0;
  logic [8:0]  direct_write_address = '0;
  logic [8:0]  direct_read_address = '0;
  logic        direct_write = 1'b0;
  wire  [35:0] direct_read_data;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) direct (
    .DIA0(direct_write_data[0]), .DIA1(direct_write_data[1]), .DIA2(direct_write_data[2]), .DIA3(direct_write_data[3]),
    .DIA4(direct_write_data[4]), .DIA5(direct_write_data[5]), .DIA6(direct_write_data[6]), .DIA7(direct_write_data[7]),
    .DIA8(direct_write_data[8]), .DIA9(direct_write_data[9]), .DIA10(direct_write_data[10]), .DIA11(direct_write_data[11]),
    .DIA12(direct_write_data[12]), .DIA13(direct_write_data[13]), .DIA14(direct_write_data[14]), .DIA15(direct_write_data[15]),
    .DIA16(direct_write_data[16]), .DIA17(direct_write_data[17]),
    .DIB0(direct_write_data[18]), .DIB1(direct_write_data[19]), .DIB2(direct_write_data[20]), .DIB3(direct_write_data[21]),
    .DIB4(direct_write_data[22]), .DIB5(direct_write_data[23]), .DIB6(direct_write_data[24]), .DIB7(direct_write_data[25]),
    .DIB8(direct_write_data[26]), .DIB9(direct_write_data[27]), .DIB10(direct_write_data[28]), .DIB11(direct_write_data[29]),
    .DIB12(direct_write_data[30]), .DIB13(direct_write_data[31]), .DIB14(direct_write_data[32]), .DIB15(direct_write_data[33]),
    .DIB16(direct_write_data[34]), .DIB17(direct_write_data[35]),
    .ADA0(direct_enables[0]), .ADA1(direct_enables[1]), .ADA2(direct_enables[2]), .ADA3(direct_enables[3]), .ADA4(1'b0),
    .ADA5(direct_write_address[0]), .ADA6(direct_write_address[1]), .ADA7(direct_write_address[2]),
    .ADA8(direct_write_address[3]), .ADA9(direct_write_address[4]), .ADA10(direct_write_address[5]),
    .ADA11(direct_write_address[6]), .ADA12(direct_write_address[7]), .ADA13(direct_write_address[8]),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(direct_read_address[0]), .ADB6(direct_read_address[1]), .ADB7(direct_read_address[2]),
    .ADB8(direct_read_address[3]), .ADB9(direct_read_address[4]), .ADB10(direct_read_address[5]),
    .ADB11(direct_read_address[6]), .ADB12(direct_read_address[7]), .ADB13(direct_read_address[8]),
    .CEA(direct_write), .OCEA(1'b0), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .DOA0(direct_read_data[0]), .DOA1(direct_read_data[1]), .DOA2(direct_read_data[2]), .DOA3(direct_read_data[3]),
    .DOA4(direct_read_data[4]), .DOA5(direct_read_data[5]), .DOA6(direct_read_data[6]), .DOA7(direct_read_data[7]),
    .DOA8(direct_read_data[8]), .DOA9(direct_read_data[9]), .DOA10(direct_read_data[10]), .DOA11(direct_read_data[11]),
    .DOA12(direct_read_data[12]), .DOA13(direct_read_data[13]), .DOA14(direct_read_data[14]), .DOA15(direct_read_data[15]),
    .DOA16(direct_read_data[16]), .DOA17(direct_read_data[17]),
    .DOB0(direct_read_data[18]), .DOB1(direct_read_data[19]), .DOB2(direct_read_data[20]), .DOB3(direct_read_data[21]),
    .DOB4(direct_read_data[22]), .DOB5(direct_read_data[23]), .DOB6(direct_read_data[24]), .DOB7(direct_read_data[25]),
    .DOB8(direct_read_data[26]), .DOB9(direct_read_data[27]), .DOB10(direct_read_data[28]), .DOB11(direct_read_data[29]),
    .DOB12(direct_read_data[30]), .DOB13(direct_read_data[31]), .DOB14(direct_read_data[32]), .DOB15(direct_read_data[33]),
    .DOB16(direct_read_data[34]), .DOB17(direct_read_data[35])
  );

  initial begin
    localparam logic [35:0] FIRST = 36'h9_1234_5678;
    localparam logic [35:0] SECOND = 36'h6_ABCD_EF01;
    localparam logic [35:0] ENABLED = {9'h000, 9'h1FF, 9'h000, 9'h1FF};

    @(negedge clk);
    direct_write = 1'b1;
    direct_write_address = 9'd7;
    direct_write_data = FIRST;
    direct_enables = 4'hF;
    @(negedge clk);
    direct_read_address = 9'd7;
    direct_write_data = SECOND;
    direct_enables = 4'b0101;
    @(negedge clk);
    direct_write = 1'b0;
    expect_equal("read of a word written at the same edge", direct_read_data, FIRST ^ ENABLED);
    @(negedge clk);
    expect_equal("word after a byte-enabled write", direct_read_data, (SECOND & ENABLED) | (FIRST & ~ENABLED));
  end

  // Addresses come from a small set, so that reads often meet a write to the same
  // word in the same clock.
  task automatic step(input int write_percent, input int read_percent, input int scrub_percent,
                      input int span);
    @(negedge clk);
    write = $urandom_range(99) < write_percent;
    write_address = 14'($urandom_range(span - 1));
    write_data = {$urandom, $urandom};
    byte_enable = 4'($urandom);
    read = $urandom_range(99) < read_percent;
    read_address = $urandom_range(2) == 0 ? write_address : 14'($urandom_range(span - 1));
    scrub = $urandom_range(99) < scrub_percent;
    factor_a = 18'($urandom);
    factor_b = 18'($urandom);
    if (write && read && read_address == write_address)
      collisions++;
  endtask

  initial begin
    plant = $test$plusargs("plant");
    #20000;

    // fill, then mixed traffic over a few words, then over every word
    for (int i = 0; i < 512; i++) begin
      step(0, 0, 0, 16384);
      write = 1'b1;
      write_address = 14'(i * 32 + 3);
      byte_enable = 4'hF;
    end
    for (int i = 0; i < 3000; i++)
      step(50, 70, 3, 24);
    for (int i = 0; i < 3000; i++)
      step(40, 80, 1, 16384);
    step(0, 0, 0, 16384);
    repeat (4) @(negedge clk);

    if (errors == 0)
      $display("top-gate-cells: passed (%0d values compared, %0d reads of a word written in the same clock)",
               checks, collisions);
    else
      $display("top-gate-cells: failed (%0d of %0d values differ)", errors, checks);
    $finish;
  end
endmodule

`default_nettype wire
