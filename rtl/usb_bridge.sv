`default_nettype none

module usb_bridge
  import card_pkg::*;
#(
  parameter int COUNTER_WIDTH = 16,
  parameter int STATUS_INTERVAL_LOG2 = 16,
  parameter int MDIO_HALF_PERIOD = 16,
  parameter int TIMEOUT_LOG2 = 12
) (
  input  wire                      usb_clk,
  input  wire                      usb_reset,
  inout  wire  [7:0]               usb_data,
  input  wire                      usb_rxf_n,
  input  wire                      usb_txe_n,
  output logic                     usb_rd_n,
  output logic                     usb_wr_n,
  output logic                     usb_oe_n,
  output logic                     usb_siwu_n,
  output logic                     phy_mdc,
  inout  wire                      phy_mdio,
  output wire                      phy_reset_n,
  output logic                     usb_zeroize,
  output logic                     usb_clear_zeroized,

  input  wire                      clk,
  input  wire                      reset,
  input  wire                      zeroize,
  output logic                     command_zeroize,
  output logic                     command_clear_zeroized,

  output logic                     descriptor_valid,
  input  wire                      descriptor_ready,
  output logic [LINK_WIDTH-1:0]    descriptor_link,
  output logic [31:0]              descriptor_sequence,
  output logic [LENGTH_WIDTH-1:0]  descriptor_n,
  output logic [LENGTH_WIDTH-1:0]  descriptor_m,
  output logic                     descriptor_bad_factor,
  output logic [31:0]              descriptor_seed_crc,

  input  wire                      descriptor_result_valid,
  output logic                     descriptor_result_ready,
  input  wire                      descriptor_result_accepted,
  input  wire  [SLOT_WIDTH-1:0]    descriptor_result_slot,
  input  wire  [7:0]               descriptor_result_code,

  output logic                     seed_valid,
  input  wire                      seed_ready,
  output logic [LINK_WIDTH-1:0]    seed_link,
  output logic [31:0]              seed_sequence,
  output logic [SLOT_WIDTH-1:0]    seed_slot,
  output logic [15:0]              seed_word,
  output logic [31:0]              seed_data,
  output logic                     seed_last,
  output logic                     seed_abort,

  output logic                     reg_valid,
  input  wire                      reg_ready,
  output logic                     reg_write,
  output logic [15:0]              reg_address,
  output logic [31:0]              reg_write_data,
  input  wire                      reg_read_valid,
  input  wire  [31:0]              reg_read_data,

  input  wire                      report_valid,
  output logic                     report_ready,
  input  wire  [LINK_WIDTH-1:0]    report_link,
  input  wire  [31:0]              report_sequence,
  input  wire  [7:0]               report_code,
  input  wire  [COUNTER_WIDTH-1:0] port_a_reports_dropped,

  output logic [COUNTER_WIDTH-1:0] reports_dropped,
  output logic [COUNTER_WIDTH-1:0] packets_dropped
);

  assign usb_siwu_n = 1'b1;

  // chip interface
  logic       receive_valid;
  logic [7:0] receive_data;
  logic       transmit_valid;
  logic       transmit_ready;
  logic [7:0] transmit_data;

  usb_fifo_phy fifo_phy (
    .clk           (usb_clk),
    .reset         (usb_reset),
    .usb_data      (usb_data),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .receive_valid (receive_valid),
    .receive_data  (receive_data),
    .transmit_valid(transmit_valid),
    .transmit_ready(transmit_ready),
    .transmit_data (transmit_data)
  );

  // packet parser
  logic        entry_valid;
  logic        entry_ready;
  logic [35:0] entry_data;
  logic        local_write;
  logic        local_read;
  logic [15:0] local_address;
  logic [31:0] local_data;
  logic        status_request;
  logic        hunting;
  logic [15:0] epoch;
  logic [7:0]  error_code;
  logic [COUNTER_WIDTH-1:0] packets_good;
  logic [COUNTER_WIDTH-1:0] packets_bad;

  command_parser #(
    .STATUS_INTERVAL_LOG2(STATUS_INTERVAL_LOG2),
    .COUNTER_WIDTH       (COUNTER_WIDTH)
  ) parser (
    .clk           (usb_clk),
    .reset         (usb_reset),
    .byte_valid    (receive_valid),
    .byte_data     (receive_data),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_data    (entry_data),
    .local_write   (local_write),
    .local_read    (local_read),
    .local_address (local_address),
    .local_data    (local_data),
    .zeroize_pulse (usb_zeroize),
    .clear_pulse   (usb_clear_zeroized),
    .status_request(status_request),
    .hunting       (hunting),
    .epoch         (epoch),
    .error_code    (error_code),
    .packets_good  (packets_good),
    .packets_bad   (packets_bad)
  );

  // Zeroization commands bypass every queue. The parser holds both pulses low while
  // usb_reset is high, so source_reset is tied low and usb_reset stays an asynchronous
  // reset alone.
  cdc_pulse zeroize_crossing (
    .source_clk  (usb_clk),
    .source_reset(1'b0),
    .source_pulse(usb_zeroize),
    .dest_clk    (clk),
    .dest_reset  (reset),
    .dest_pulse  (command_zeroize)
  );

  cdc_pulse clear_crossing (
    .source_clk  (usb_clk),
    .source_reset(1'b0),
    .source_pulse(usb_clear_zeroized),
    .dest_clk    (clk),
    .dest_reset  (reset),
    .dest_pulse  (command_clear_zeroized)
  );

  // local registers
  logic        mdio_start;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic [31:0] mdio_command;
  logic        local_response_valid;
  logic        local_response_ready;
  logic [15:0] local_response_address;
  logic [31:0] local_response_data;
  logic [31:0] local_read_value;
  logic [COUNTER_WIDTH-1:0] responses_dropped;
  logic [COUNTER_WIDTH-1:0] drop_counts [3];

  // the PHY reset keeps its value through a clk_usb reset, so that a reset of
  // this domain alone does not stop the receive clocks.
  logic phy_control;

  initial phy_control = 1'b0;

  always_ff @(posedge usb_clk)
    if (local_write && local_address == 16'hFF04)
      phy_control <= local_data[0];

  OFS1P3DX #(.GSR("DISABLED")) phy_reset_register (
    .SCLK(usb_clk), .CD(1'b0), .SP(1'b1), .D(phy_control), .Q(phy_reset_n));

  always_comb begin
    case (local_address)
      16'hFF00: local_read_value = {error_code, 7'd0, hunting, epoch};
      16'hFF04: local_read_value = {31'd0, phy_control};
      16'hFF08: local_read_value = mdio_command;
      16'hFF0C: local_read_value = {15'd0, mdio_busy, mdio_read_data};
      16'hFF10: local_read_value = 32'(packets_good);
      16'hFF14: local_read_value = 32'(packets_bad);
      16'hFF18: local_read_value = 32'(responses_dropped);
      16'hFF1C: local_read_value = 32'(drop_counts[0]);
      16'hFF20: local_read_value = 32'(drop_counts[1]);
      16'hFF24: local_read_value = 32'(drop_counts[2]);
      default:  local_read_value = 32'd0;
    endcase
  end

  always_ff @(posedge usb_clk or posedge usb_reset) begin
    if (usb_reset) begin
      mdio_start <= 1'b0;
      mdio_command <= '0;
      local_response_valid <= 1'b0;
      local_response_address <= '0;
      local_response_data <= '0;
      responses_dropped <= '0;
    end else begin
      mdio_start <= 1'b0;
      if (local_write && local_address == 16'hFF08 && !mdio_busy) begin
        mdio_command <= local_data;
        mdio_start <= 1'b1;
      end

      if (local_response_ready)
        local_response_valid <= 1'b0;
      if (local_read) begin
        if (!local_response_valid || local_response_ready) begin
          local_response_valid <= 1'b1;
          local_response_address <= local_address;
          local_response_data <= local_read_value;
        end else begin
          responses_dropped <= responses_dropped + 1'b1;
        end
      end
    end
  end

  mdio_master #(.HALF_PERIOD(MDIO_HALF_PERIOD)) mdio (
    .clk             (usb_clk),
    .reset           (usb_reset),
    .start           (mdio_start),
    .read            (mdio_command[26]),
    .phy_address     (mdio_command[25:21]),
    .register_address(mdio_command[20:16]),
    .write_data      (mdio_command[15:0]),
    .busy            (mdio_busy),
    .read_data       (mdio_read_data),
    .mdc             (phy_mdc),
    .mdio            (phy_mdio)
  );

  // crossings
  logic        core_entry_valid;
  logic        core_entry_ready;
  logic [35:0] core_entry_data;
  logic        core_message_valid;
  logic        core_message_ready;
  logic [95:0] core_message_data;
  logic        usb_message_valid;
  logic        usb_message_ready;
  logic [95:0] usb_message_data;

  cdc_async_fifo #(.WIDTH(36), .DEPTH_LOG2(4)) command_crossing (
    .write_clk  (usb_clk),
    .write_reset(usb_reset),
    .write_valid(entry_valid),
    .write_ready(entry_ready),
    .write_data (entry_data),
    .read_clk   (clk),
    .read_reset (reset),
    .read_valid (core_entry_valid),
    .read_ready (core_entry_ready),
    .read_data  (core_entry_data)
  );

  cdc_async_fifo #(.WIDTH(96), .DEPTH_LOG2(4)) message_crossing (
    .write_clk  (clk),
    .write_reset(reset),
    .write_valid(core_message_valid),
    .write_ready(core_message_ready),
    .write_data (core_message_data),
    .read_clk   (usb_clk),
    .read_reset (usb_reset),
    .read_valid (usb_message_valid),
    .read_ready (usb_message_ready),
    .read_data  (usb_message_data)
  );

  // drop counts from clk_core
  // Each count steps by at most one a clk_core clock and has no reset, so its Gray code
  // changes one bit at a time and the synchronizer output is always a value that the
  // count held.
  logic [3*COUNTER_WIDTH-1:0] drop_binary_core;
  logic [3*COUNTER_WIDTH-1:0] drop_gray_core;
  logic [3*COUNTER_WIDTH-1:0] drop_gray_usb;

  assign drop_binary_core = {port_a_reports_dropped, packets_dropped, reports_dropped};

  initial drop_gray_core = '0;

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      drop_gray_core[i*COUNTER_WIDTH +: COUNTER_WIDTH] <= drop_binary_core[i*COUNTER_WIDTH +: COUNTER_WIDTH]
        ^ (drop_binary_core[i*COUNTER_WIDTH +: COUNTER_WIDTH] >> 1);

  cdc_sync #(.WIDTH(3 * COUNTER_WIDTH), .STAGES(2)) drop_sync (
    .clk(usb_clk),
    .in (drop_gray_core),
    .out(drop_gray_usb)
  );

  always_ff @(posedge usb_clk)
    for (int i = 0; i < 3; i++)
      for (int b = 0; b < COUNTER_WIDTH; b++)
        drop_counts[i][b] <= ^(drop_gray_usb[i*COUNTER_WIDTH +: COUNTER_WIDTH] >> b);

  // upstream packets
  response_builder builder (
    .clk           (usb_clk),
    .reset         (usb_reset),
    .message_valid (usb_message_valid),
    .message_ready (usb_message_ready),
    .message_data  (usb_message_data),
    .local_valid   (local_response_valid),
    .local_ready   (local_response_ready),
    .local_address (local_response_address),
    .local_data    (local_response_data),
    .status_request(status_request),
    .epoch         (epoch),
    .hunting       (hunting),
    .error_code    (error_code),
    .transmit_valid(transmit_valid),
    .transmit_ready(transmit_ready),
    .transmit_data (transmit_data)
  );

  // core side
  command_executor #(
    .TIMEOUT_LOG2 (TIMEOUT_LOG2),
    .COUNTER_WIDTH(COUNTER_WIDTH)
  ) executor (
    .clk                       (clk),
    .reset                     (reset),
    .zeroize                   (zeroize),
    .entry_valid               (core_entry_valid),
    .entry_ready               (core_entry_ready),
    .entry_data                (core_entry_data),
    .message_valid             (core_message_valid),
    .message_ready             (core_message_ready),
    .message_data              (core_message_data),
    .descriptor_valid          (descriptor_valid),
    .descriptor_ready          (descriptor_ready),
    .descriptor_link           (descriptor_link),
    .descriptor_sequence       (descriptor_sequence),
    .descriptor_n              (descriptor_n),
    .descriptor_m              (descriptor_m),
    .descriptor_bad_factor     (descriptor_bad_factor),
    .descriptor_seed_crc       (descriptor_seed_crc),
    .descriptor_result_valid   (descriptor_result_valid),
    .descriptor_result_ready   (descriptor_result_ready),
    .descriptor_result_accepted(descriptor_result_accepted),
    .descriptor_result_slot    (descriptor_result_slot),
    .descriptor_result_code    (descriptor_result_code),
    .seed_valid                (seed_valid),
    .seed_ready                (seed_ready),
    .seed_link                 (seed_link),
    .seed_sequence             (seed_sequence),
    .seed_slot                 (seed_slot),
    .seed_word                 (seed_word),
    .seed_data                 (seed_data),
    .seed_last                 (seed_last),
    .seed_abort                (seed_abort),
    .reg_valid                 (reg_valid),
    .reg_ready                 (reg_ready),
    .reg_write                 (reg_write),
    .reg_address               (reg_address),
    .reg_write_data            (reg_write_data),
    .reg_read_valid            (reg_read_valid),
    .reg_read_data             (reg_read_data),
    .report_valid              (report_valid),
    .report_ready              (report_ready),
    .report_link               (report_link),
    .report_sequence           (report_sequence),
    .report_code               (report_code),
    .reports_dropped           (reports_dropped),
    .packets_dropped           (packets_dropped)
  );

endmodule

`default_nettype wire
