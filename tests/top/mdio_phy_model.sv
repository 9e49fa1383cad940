`timescale 1ps / 1ps
`default_nettype none

// Both PHYs of the board on one MDIO bus. A PHY in reset, or within RESET_RECOVERY of its
// release, ignores every frame, and a read that no PHY answers returns ones from the
// board's pull-up.
module mdio_phy_model #(
  parameter string      NAME = "mdio",
  parameter logic [4:0] ADDRESS_A = 5'd1,
  parameter logic [4:0] ADDRESS_B = 5'd2,
  parameter int         CLOCK_TO_DATA = 300_000,
  parameter longint     RESET_RECOVERY = 64'd2_000_000_000
) (
  input wire mdc,
  inout wire mdio,
  input wire reset_n
);
  // IEEE 802.3 clause 22 management timing, in ps
  localparam longint MDC_PERIOD_MIN = 400_000;
  localparam longint MDC_PULSE_MIN = 160_000;
  localparam longint SETUP_MIN = 10_000;
  localparam longint HOLD_MIN = 10_000;

  logic [15:0]     registers [2][32];
  int unsigned     errors = 0;
  longint unsigned frames = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned ignored_frames = 0;
  longint unsigned reset_release_time = 0;
  bit              in_reset = 1'b1;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] %s error: %s", $time, NAME, message);
  endfunction

  // one message a frame for MDC and MDIO timing
  bit timing_reported = 1'b0;

  function automatic void timing_error(input string message);
    errors++;
    if (!timing_reported)
      $display("[%0t] %s error: %s", $time, NAME, message);
    timing_reported = 1'b1;
  endfunction

  // distinct power-up values, with bits 7:0 clear
  function automatic logic [15:0] default_value(input int phy, input int register_index);
    return 16'((phy + 1) << 13 | register_index << 8);
  endfunction

  function automatic void load_defaults();
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 32; r++)
        registers[p][r] = default_value(p, r);
  endfunction

  function automatic int phy_index(input logic [4:0] address);
    if (address == ADDRESS_A)
      return 0;
    if (address == ADDRESS_B)
      return 1;
    return -1;
  endfunction

  function automatic bit responsive();
    return !in_reset && longint'($time) - reset_release_time >= RESET_RECOVERY;
  endfunction

  // frame state
  int unsigned ones = 0;
  int unsigned count = 0;
  bit          bad = 1'b0;
  bit          targeted = 1'b0;
  int          phy = -1;
  logic [1:0]  opcode;
  logic [4:0]  phy_address;
  logic [4:0]  register_address;
  logic [15:0] data;
  logic [15:0] read_value;

  // PHY drive
  logic phy_drive = 1'b0;
  logic phy_value = 1'b1;
  logic drive_next = 1'b0;
  logic value_next = 1'b1;

  assign mdio = phy_drive ? phy_value : 1'bz;

  initial forever begin
    @(posedge mdc);
    #(CLOCK_TO_DATA);
    phy_drive = drive_next;
    phy_value = value_next;
  end

  // reset
  initial load_defaults();

  initial forever begin
    while (reset_n !== 1'b1) @(reset_n);
    in_reset = 1'b0;
    reset_release_time = longint'($time);
    while (reset_n === 1'b1) @(reset_n);
    in_reset = 1'b1;
    load_defaults();
    targeted = 1'b0;
    drive_next = 1'b0;
    phy_drive = 1'b0;
  end

  // MDC timing
  longint unsigned last_rise = 0;
  longint unsigned last_fall = 0;
  bit              rise_seen = 1'b0;
  bit              fall_seen = 1'b0;

  initial forever begin
    @(negedge mdc);
    if (rise_seen && longint'($time) - last_rise < MDC_PULSE_MIN)
      timing_error($sformatf("MDC high for %0d ps", longint'($time) - last_rise));
    last_fall = longint'($time);
    fall_seen = 1'b1;
  end

  // master setup and hold around the rising edge
  typedef enum int {IDLE, START, OPCODE, PHY_ADDRESS, REGISTER_ADDRESS, TURNAROUND, DATA} field_t;

  field_t          field = IDLE;
  bit              phy_phase = 1'b0;
  longint unsigned last_change = 0;

  initial forever begin
    @(mdio);
    if (rise_seen && !phy_phase && !phy_drive && longint'($time) - last_rise < HOLD_MIN)
      timing_error($sformatf("MDIO changed %0d ps after the rising MDC edge", longint'($time) - last_rise));
    last_change = longint'($time);
  end

  // frame
  always @(posedge mdc) begin
    logic bit_in;
    bit_in = mdio;

    if (fall_seen && longint'($time) - last_fall < MDC_PULSE_MIN)
      timing_error($sformatf("MDC low for %0d ps", longint'($time) - last_fall));
    if (rise_seen && longint'($time) - last_rise < MDC_PERIOD_MIN)
      timing_error($sformatf("MDC period of %0d ps", longint'($time) - last_rise));
    if (!phy_phase && longint'($time) - last_change < SETUP_MIN)
      timing_error($sformatf("MDIO changed %0d ps before the rising MDC edge", longint'($time) - last_change));
    last_rise = longint'($time);
    rise_seen = 1'b1;

    case (field)
      IDLE:
        if (bit_in === 1'b1) begin
          if (ones == 0)
            timing_reported = 1'b0;
          ones++;
        end else begin
          frames++;
          bad = 1'b0;
          if (bit_in !== 1'b0) begin
            error($sformatf("MDIO %b in the preamble", bit_in));
            bad = 1'b1;
          end
          if (ones < 32) begin
            error($sformatf("preamble of %0d ones", ones));
            bad = 1'b1;
          end
          field = START;
        end

      START: begin
        if (bit_in !== 1'b1) begin
          error($sformatf("start bits 0%b, 01 expected", bit_in));
          bad = 1'b1;
        end
        field = OPCODE;
        count = 0;
      end

      OPCODE: begin
        opcode[1 - count] = bit_in;
        count++;
        if (count == 2) begin
          if (opcode !== 2'b10 && opcode !== 2'b01) begin
            error($sformatf("opcode %b", opcode));
            bad = 1'b1;
          end
          field = PHY_ADDRESS;
          count = 0;
        end
      end

      PHY_ADDRESS: begin
        phy_address[4 - count] = bit_in;
        count++;
        if (count == 5) begin
          field = REGISTER_ADDRESS;
          count = 0;
        end
      end

      REGISTER_ADDRESS: begin
        register_address[4 - count] = bit_in;
        count++;
        if (count == 5) begin
          phy = phy_index(phy_address);
          targeted = !bad && phy >= 0 && !$isunknown({phy_address, register_address});
          if (targeted && !responsive()) begin
            ignored_frames++;
            $display("[%0t] %s: frame to PHY %0d ignored, in reset or recovery", $time, NAME, phy_address);
            targeted = 1'b0;
          end
          field = TURNAROUND;
          count = 0;
        end
      end

      // The master releases MDIO for both turnaround bits of a read. A PHY that answers
      // drives 0 from the first bit's rising edge, and a 1 seen then is the master's drive.
      TURNAROUND: begin
        if (opcode == 2'b01 && bit_in !== (count == 0 ? 1'b1 : 1'b0)) begin
          error($sformatf("write turnaround bit %0d is %b", count, bit_in));
          bad = 1'b1;
        end
        if (opcode == 2'b10 && count == 1 && targeted && bit_in !== 1'b0) begin
          error("MDIO driven by the master in the read turnaround");
          bad = 1'b1;
        end
        if (opcode == 2'b10 && targeted && count == 0) begin
          read_value = registers[phy][register_address];
          phy_phase = 1'b1;
          drive_next = 1'b1;
          value_next = 1'b0;
        end
        count++;
        if (count == 2) begin
          if (opcode == 2'b10 && targeted)
            value_next = read_value[15];
          field = DATA;
          count = 0;
        end
      end

      DATA: begin
        data[15 - count] = bit_in;
        if (opcode == 2'b10 && targeted) begin
          if (bit_in !== read_value[15 - count]) begin
            error($sformatf("read data bit %0d is %b on MDIO, PHY drives %b", 15 - count, bit_in,
                            read_value[15 - count]));
            bad = 1'b1;
          end
          if (count < 15)
            value_next = read_value[14 - count];
        end
        count++;
        if (count == 16) begin
          drive_next = 1'b0;
          value_next = 1'b1;
          if (targeted && opcode == 2'b01 && !bad) begin
            if ($isunknown(data))
              error($sformatf("write data %b", data));
            else begin
              registers[phy][register_address] = data;
              writes++;
            end
          end
          if (targeted && opcode == 2'b10)
            reads++;
          field = IDLE;
          ones = 0;
          count = 0;
          timing_reported = 1'b0;
        end
      end

      default: field = IDLE;
    endcase
  end

  // the PHY's drive ends CLOCK_TO_DATA after the last data edge
  initial forever begin
    @(negedge phy_drive);
    phy_phase = 1'b0;
  end

endmodule

`default_nettype wire
