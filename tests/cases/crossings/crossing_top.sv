`default_nettype none

module crossing_top (
  input  wire        clk_ref,
  input  wire        usb_clk,
  input  wire        rgmii_a_rxc,
  input  wire        rgmii_b_rxc,
  input  wire  [7:0] usb_data,
  input  wire        usb_rxf_n,
  output logic [3:0] led
);

  logic clk_mem;
  logic clk_core;
  logic mem_locked;
  logic core_locked;
  wire  clk_usb;
  logic usb_locked;
  logic reset_ref;
  logic reset_mem;
  logic reset_core;
  logic reset_rx_a;
  logic reset_rx_b;
  logic reset_usb;

  clock_reset clocks (
    .clk_ref           (clk_ref),
    .clk_rx_a          (rgmii_a_rxc),
    .clk_rx_b          (rgmii_b_rxc),
    .usb_clk           (usb_clk),
    .request_reset_mem (1'b0),
    .request_reset_core(1'b0),
    .request_reset_rx_a(1'b0),
    .request_reset_rx_b(1'b0),
    .request_reset_usb (1'b0),
    .zeroize           (1'b0),
    .wipes_done        (1'b0),
    .clk_mem           (clk_mem),
    .clk_core          (clk_core),
    .mem_locked        (mem_locked),
    .core_locked       (core_locked),
    .clk_usb           (clk_usb),
    .usb_locked        (usb_locked),
    .reset_ref         (reset_ref),
    .reset_mem         (reset_mem),
    .reset_core        (reset_core),
    .reset_rx_a        (reset_rx_a),
    .reset_rx_b        (reset_rx_b),
    .reset_usb         (reset_usb)
  );

  // host bytes, clk_usb to clk_core
  logic [7:0] command_byte;
  logic       command_valid;

  cdc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) command_fifo (
    .write_clk  (clk_usb),
    .write_reset(reset_usb),
    .write_valid(!usb_rxf_n),
    .write_ready(),
    .write_data (usb_data),
    .read_clk   (clk_core),
    .read_reset (reset_core),
    .read_valid (command_valid),
    .read_ready (1'b1),
    .read_data  (command_byte)
  );

  // port A bytes in a clearable FIFO, clk_rx_a to clk_core, cleared from clk_ref
  logic [7:0] key_byte;
  logic       key_valid;
  logic [7:0] key_count;
  logic       key_clear;

  always_ff @(posedge rgmii_a_rxc)
    if (reset_rx_a)
      key_count <= '0;
    else
      key_count <= key_count + 1'b1;

  always_ff @(posedge clk_ref)
    key_clear <= !mem_locked;

  cdc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4), .CLEARABLE(1'b1)) key_fifo (
    .write_clk    (rgmii_a_rxc),
    .write_reset  (reset_rx_a),
    .write_valid  (key_count[0]),
    .write_ready  (),
    .write_data   (key_count),
    .read_clk     (clk_core),
    .read_reset   (reset_core),
    .read_valid   (key_valid),
    .read_ready   (1'b1),
    .read_data    (key_byte),
    .storage_clear(key_clear)
  );

  logic [7:0] checksum;
  logic       marker;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      checksum <= '0;
      marker   <= 1'b0;
    end else begin
      marker <= command_valid && command_byte == 8'ha5;
      if (command_valid)
        checksum <= checksum + command_byte;
      else if (key_valid)
        checksum <= checksum ^ key_byte;
    end
  end

  assign led[3] = ^checksum;

  // marker event, clk_usb to clk_ref
  logic usb_marker;
  logic marker_seen;
  logic marker_toggle;

  always_ff @(posedge clk_usb)
    if (reset_usb)
      usb_marker <= 1'b0;
    else
      usb_marker <= !usb_rxf_n && usb_data == 8'ha5;

  cdc_pulse marker_pulse (
    .source_clk  (clk_usb),
    .source_reset(reset_usb),
    .source_pulse(usb_marker),
    .dest_clk    (clk_ref),
    .dest_reset  (reset_ref),
    .dest_pulse  (marker_seen)
  );

  always_ff @(posedge clk_ref)
    if (reset_ref)
      marker_toggle <= 1'b0;
    else if (marker_seen)
      marker_toggle <= !marker_toggle;

  assign led[0] = marker_toggle;

  // wipe request level, clk_ref to clk_mem
  logic       wipe_request;
  logic       wipe_request_mem;
  logic [7:0] wipe_count;

  always_ff @(posedge clk_ref)
    wipe_request <= marker_toggle && mem_locked && core_locked;

  cdc_sync wipe_sync (
    .clk(clk_mem),
    .in (wipe_request),
    .out(wipe_request_mem)
  );

  always_ff @(posedge clk_mem)
    if (reset_mem || !wipe_request_mem)
      wipe_count <= '0;
    else
      wipe_count <= wipe_count + 1'b1;

  // output stage, written in clk_core and read in clk_mem
  logic [19:0] write_address;
  logic [7:0]  stage_data;

  always_ff @(posedge clk_core)
    if (reset_core)
      write_address <= '0;
    else if (command_valid)
      write_address <= write_address + 20'd7;

  output_stage stage (
    .clk_core     (clk_core),
    .reset        (reset_core),
    .write_valid  ({1'b0, command_valid}),
    .write_address({20'd0, write_address}),
    .write_data   ({1'b0, command_byte[0]}),
    .clear_request(marker),
    .clear_done   (),
    .clk_mem      (clk_mem),
    .read_address ({wipe_count, wipe_count, 1'b0}),
    .read_data    (stage_data)
  );

`ifdef UNSYNCHRONIZED
  // planted faults, a core value and a core reset taken straight into clk_mem
  logic [7:0] checksum_mem;
  logic       flag_mem;

  always_ff @(posedge clk_mem)
    checksum_mem <= checksum;

  always_ff @(posedge clk_mem or posedge reset_core)
    if (reset_core)
      flag_mem <= 1'b0;
    else
      flag_mem <= wipe_count[7];

  assign led[1] = ^checksum_mem ^ flag_mem ^ ^stage_data;
`else
  assign led[1] = ^stage_data;
`endif

  // receive clock activity, a divided toggle into clk_ref
  logic [1:0] rx_clock;
  logic [1:0] rx_reset;
  logic [1:0] rx_activity;

  assign rx_clock = {rgmii_b_rxc, rgmii_a_rxc};
  assign rx_reset = {reset_rx_b, reset_rx_a};

  for (genvar p = 0; p < 2; p++) begin : ports
    logic [3:0] divider;

    always_ff @(posedge rx_clock[p] or posedge rx_reset[p])
      if (rx_reset[p])
        divider <= '0;
      else
        divider <= divider + 1'b1;

    cdc_sync activity_sync (
      .clk(clk_ref),
      .in (divider[3]),
      .out(rx_activity[p])
    );
  end

  assign led[2] = ^rx_activity;

endmodule

`default_nettype wire
