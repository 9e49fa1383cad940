`timescale 1ps / 1ps
`default_nettype none

// Cells of a synthesized netlist that the installed simulation library leaves out, has
// without behaviour, or has in a form that cannot be taken. The library's TRELLIS_IO compares T with z, which the Verilator
// build rejects, so the gate-level build filters that module out of its copy and uses this
// one.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  if (DIR == "INPUT") begin : input_buffer
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_buffer
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_buffer
    assign B = T ? 1'bz : I;
    assign O = B;
  end
endmodule

// Synthesis maps each 18 x 18 product to a multiplier without registers, so only that
// form is modelled.
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  wire A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input  wire B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input  wire C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  output wire P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
  output wire P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33,
  output wire P34, P35
);
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [35:0] a_wide = SIGNEDA ? {{18{a[17]}}, a} : {18'b0, a};
  wire [35:0] b_wide = SIGNEDB ? {{18{b[17]}}, b} : {18'b0, b};
  wire [35:0] p = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
          P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
        REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D model: registered form not modelled (%m)");
endmodule

// The installed library declares DP16KD without behaviour, so the gate-level build filters
// it out as well. Both ports share 2,048 bytes of nine bits. A port of width 1, 2 or 4 uses
// bits 7:0 of a byte, a port of width 18 writes the bytes that ADx[1:0] enable, and with
// DATA_WIDTH_A of 36 the block is the pseudo dual-port form that synthesis maps a 36-bit
// memory to: port A writes {DIB, DIA} with ADA[3:0] as byte enables and port B reads
// {DOB, DOA}, or a narrower word on DOB.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0
) (
  input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output wire  DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output wire  DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  localparam bit PSEUDO_DUAL_PORT = DATA_WIDTH_A == 36;
  localparam bit ASYNC_RESET = RESETMODE == "ASYNC";
  localparam int NORMAL = 0;
  localparam int WRITETHROUGH = 1;
  localparam int READBEFOREWRITE = 2;
  localparam int MODE_A = WRITEMODE_A == "WRITETHROUGH" ? WRITETHROUGH :
                          WRITEMODE_A == "READBEFOREWRITE" ? READBEFOREWRITE : NORMAL;
  localparam int MODE_B = WRITEMODE_B == "WRITETHROUGH" ? WRITETHROUGH :
                          WRITEMODE_B == "READBEFOREWRITE" ? READBEFOREWRITE : NORMAL;
  localparam bit OUTREG_A = REGMODE_A == "OUTREG";
  localparam bit OUTREG_B = REGMODE_B == "OUTREG";
  localparam logic [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam logic [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  localparam logic [319:0] INITVAL [64] = '{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F, INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17, INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F, INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27, INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F, INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37, INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  logic [8:0] bytes [2048];

  initial
    for (int word = 0; word < 1024; word++) begin
      logic [17:0] value;
      value = INITVAL[word / 16][(word % 16) * 20 +: 18];
      bytes[2 * word] = value[8:0];
      bytes[2 * word + 1] = value[17:9];
    end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire [1:0]       clock = {(CLKBMUX == "INV") ? !CLKB : CLKB, (CLKAMUX == "INV") ? !CLKA : CLKA};
  wire [1:0]       enable = {CEB, CEA};
  wire [1:0]       write_enable = {WEB, WEA};
  wire [1:0]       output_enable = {OCEB, OCEA};
  wire [1:0]       reset = {RSTB, RSTA};
  wire [1:0]       selected = {{CSB2, CSB1, CSB0} == SELECT_B, {CSA2, CSA1, CSA0} == SELECT_A};
  wire [1:0][13:0] address = {address_b, address_a};
  wire [1:0][35:0] data = {36'(data_b), PSEUDO_DUAL_PORT ? {data_b, data_a} : 36'(data_a)};

  // byte and bit that hold bit `position` of a word
  function automatic int byte_of(input int width, input logic [13:0] address, input int position);
    case (width)
      36: return 4 * int'(address[13:5]) + position / 9;
      18: return 2 * int'(address[13:4]) + position / 9;
      default: return int'(address[13:3]);
    endcase
  endfunction

  function automatic int bit_of(input int width, input logic [13:0] address, input int position);
    if (width >= 9)
      return position % 9;
    return int'(address[2:0]) / width * width + position;
  endfunction

  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    int first;
    first = byte_of(width, address, 0);
    case (width)
      36: return {bytes[first + 3], bytes[first + 2], bytes[first + 1], bytes[first]};
      18: return 36'({bytes[first + 1], bytes[first]});
      9: return 36'(bytes[first]);
      default: return 36'(8'(bytes[first][7:0] >> bit_of(width, address, 0)) & 8'((1 << width) - 1));
    endcase
  endfunction

  function automatic logic [3:0] byte_enables(input int width, input logic [13:0] address);
    case (width)
      36: return address[3:0];
      18: return {2'b00, address[1:0]};
      default: return 4'b0001;
    endcase
  endfunction

  // word bits that a write with these byte enables replaces
  function automatic logic [35:0] written_bits(input int width, input logic [3:0] enables);
    logic [35:0] bits;
    bits = '0;
    for (int position = 0; position < width; position++)
      bits[position] = width < 18 || enables[position / 9];
    return bits;
  endfunction

  // up to four bytes that a write changes, with the changed bits and their values
  task automatic write_lanes(input int width, input logic [13:0] address, input logic [35:0] word,
                             output logic [3:0][10:0] index, output logic [3:0][8:0] mask,
                             output logic [3:0][8:0] value);
    logic [3:0] enables;
    enables = byte_enables(width, address);
    index = '0;
    mask = '0;
    value = '0;
    for (int lane = 0; lane < 4; lane++)
      if (lane < (width + 8) / 9) begin
        index[lane] = 11'(byte_of(width, address, 9 * lane));
        mask[lane] = enables[lane] ? 9'h1FF : 9'h000;
        value[lane] = word[9 * lane +: 9];
      end
    if (width < 9) begin
      mask[0] = 9'(((1 << width) - 1) << bit_of(width, address, 0));
      value[0] = 9'(word[7:0] << bit_of(width, address, 0));
    end
  endtask

  // word bits that the given write lanes change
  function automatic logic [35:0] overlap(input int width, input logic [13:0] address,
                                          input logic [3:0][10:0] index, input logic [3:0][8:0] mask);
    logic [35:0] hit;
    hit = '0;
    for (int position = 0; position < width; position++)
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane][bit_of(width, address, position)] &&
            int'(index[lane]) == byte_of(width, address, position))
          hit[position] = 1'b1;
    return hit;
  endfunction

  // A read of bits that the other port writes at the same edge returns those bits
  // inverted. Synthesis takes that result as unknown (its memory library gives the block
  // no transparency between ports) and adds soft read-during-write logic where the RTL
  // needs one, so an inverted value shows any use of it. The records of each access are
  // blocking so that the port whose process runs second at an edge sees the first,
  // whichever order the simulator takes.
  for (genvar p = 0; p < 2; p++) begin : port
    localparam int WIDTH = p == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
    localparam int OTHER_WIDTH = p == 0 ? DATA_WIDTH_B : DATA_WIDTH_A;
    localparam int MODE = p == 0 ? MODE_A : MODE_B;
    localparam bit OUTPUT_REGISTER = p == 0 ? OUTREG_A : OUTREG_B;
    localparam bit WRITES = !PSEUDO_DUAL_PORT || p == 0;
    localparam bit READS = !PSEUDO_DUAL_PORT || p == 1;

    wire async_reset = ASYNC_RESET && reset[p];

    longint           read_time = -1;
    logic [13:0]      read_address = '0;
    logic [35:0]      read_from_array = '0;
    int unsigned      read_count = 0;
    longint           write_time = -1;
    logic [3:0][10:0] write_index = '0;
    logic [3:0][8:0]  write_mask = '0;
    int unsigned      reset_count = 0;

    logic [35:0]      latch = '0;
    logic [35:0]      poison = '0;
    int unsigned      latch_count = 0;
    int unsigned      latch_reset_count = 0;
    logic [35:0]      other_poison = '0;
    int unsigned      other_count = '1;
    logic [35:0]      out = '0;
    int unsigned      out_reset_count = 0;

    always @(posedge async_reset)
      reset_count++;

    wire [35:0] visible_latch = (async_reset || latch_reset_count != reset_count) ? '0 :
      latch ^ poison ^ ((port[1 - p].other_count == latch_count) ? port[1 - p].other_poison : '0);
    wire [35:0] visible = !OUTPUT_REGISTER ? visible_latch :
      (async_reset || out_reset_count != reset_count) ? '0 : out;

    always @(posedge clock[p]) begin
      logic [35:0]      word;
      logic [35:0]      from_array;
      logic [35:0]      written;
      logic [3:0][10:0] index;
      logic [3:0][8:0]  mask;
      logic [3:0][8:0]  value;
      logic             write;

      // a synchronous reset blocks the port's write
      write = WRITES && selected[p] && enable[p] && write_enable[p] && !(!ASYNC_RESET && reset[p]);
      word = read_word(WIDTH, address[p]);

      if (write) begin
        write_lanes(WIDTH, address[p], data[p], index, mask, value);
        for (int lane = 0; lane < 4; lane++)
          bytes[index[lane]] = (bytes[index[lane]] & ~mask[lane]) | (value[lane] & mask[lane]);
        write_time = longint'($time);
        write_index = index;
        write_mask = mask;
        if (port[1 - p].read_time == longint'($time)) begin
          other_poison <= overlap(OTHER_WIDTH, port[1 - p].read_address, index, mask) & port[1 - p].read_from_array;
          other_count <= port[1 - p].read_count;
        end
      end

      if (READS && reset[p]) begin
        read_count++;
        read_time = -1;
        latch <= '0;
        poison <= '0;
        latch_count <= read_count;
        latch_reset_count <= reset_count;
      end else if (READS && selected[p] && enable[p] && !(write && MODE == NORMAL)) begin
        from_array = 36'((37'd1 << WIDTH) - 1);
        if (write && MODE == WRITETHROUGH) begin
          written = written_bits(WIDTH, byte_enables(WIDTH, address[p]));
          word = (word & ~written) | (data[p] & written);
          from_array &= ~written;
        end
        read_count++;
        read_time = longint'($time);
        read_address = address[p];
        read_from_array = from_array;
        latch <= word;
        poison <= (port[1 - p].write_time == longint'($time)) ?
          overlap(WIDTH, address[p], port[1 - p].write_index, port[1 - p].write_mask) & from_array : '0;
        latch_count <= read_count;
        latch_reset_count <= reset_count;
      end

      if (OUTPUT_REGISTER && (reset[p] || output_enable[p])) begin
        out <= reset[p] ? '0 : visible_latch;
        out_reset_count <= reset_count;
      end
    end
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    !PSEUDO_DUAL_PORT ? port[0].visible[17:0] : (DATA_WIDTH_B == 36) ? port[1].visible[17:0] : '0;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    (PSEUDO_DUAL_PORT && DATA_WIDTH_B == 36) ? port[1].visible[35:18] : port[1].visible[17:0];

  initial begin
    foreach (SELECT_A[i])
      if (SELECT_A[i] != SELECT_A[2 - i] || SELECT_B[i] != SELECT_B[2 - i])
        $fatal(1, "DP16KD model: CSDECODE other than 0b000, 0b010, 0b101 or 0b111 not modelled (%m)");
    if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || !(DATA_WIDTH_B inside {1, 2, 4, 9, 18, 36}) ||
        (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36))
      $fatal(1, "DP16KD model: widths %0d and %0d not modelled (%m)", DATA_WIDTH_A, DATA_WIDTH_B);
  end
endmodule

`default_nettype wire
