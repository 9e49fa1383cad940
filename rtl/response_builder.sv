`default_nettype none

module response_builder (
  input  wire         clk,
  input  wire         reset,

  input  wire         message_valid,
  output logic        message_ready,
  input  wire  [95:0] message_data,

  input  wire         local_valid,
  output logic        local_ready,
  input  wire  [15:0] local_address,
  input  wire  [31:0] local_data,

  input  wire         status_request,
  input  wire  [15:0] epoch,
  input  wire         hunting,
  input  wire  [7:0]  error_code,

  output logic        transmit_valid,
  input  wire         transmit_ready,
  output logic [7:0]  transmit_data
);

  localparam logic [7:0] SYNC_FIRST = 8'hA5;
  localparam logic [7:0] SYNC_SECOND = 8'h5A;
  localparam logic [7:0] TYPE_REGISTER = 8'h81;
  localparam logic [7:0] TYPE_STATUS = 8'hB0;

  typedef enum logic [1:0] {FROM_NONE, FROM_STATUS, FROM_LOCAL, FROM_CORE} source_t;

  // The local response is held until its last byte has gone. The status is copied,
  // because its fields move, and so is the crossing's head, which is popped when it is
  // taken, because a clk_core reset flushes the crossing under a message being sent.
  source_t     source;
  logic        status_pending;
  logic [31:0] status_copy;
  logic [7:0]  core_type;
  logic [79:0] core_payload;
  logic        core_take;
  logic [4:0]  position;
  logic [4:0]  payload_end;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  next_byte;
  logic        covered;
  logic        load;
  logic [7:0]  message_type;
  logic [79:0] payload;
  logic [3:0]  payload_index;

  always_comb begin
    case (source)
      FROM_STATUS: begin
        message_type = TYPE_STATUS;
        payload = {48'd0, status_copy};
      end
      FROM_LOCAL: begin
        message_type = TYPE_REGISTER;
        payload = {32'd0, local_data, local_address};
      end
      default: begin
        message_type = core_type;
        payload = core_payload;
      end
    endcase
  end

  assign payload_index = 4'(position - 5'd5);
  assign load = source != FROM_NONE && (!transmit_valid || transmit_ready);

  always_comb begin
    covered = position >= 5'd2 && position < payload_end;
    if (position == 5'd0)
      next_byte = SYNC_FIRST;
    else if (position == 5'd1)
      next_byte = SYNC_SECOND;
    else if (position == 5'd2)
      next_byte = message_type;
    else if (position == 5'd3)
      next_byte = 8'(payload_end - 5'd5);
    else if (position == 5'd4)
      next_byte = 8'd0;
    else if (covered)
      next_byte = payload[8*payload_index +: 8];
    else
      next_byte = ~crc[7:0];
  end

  crc32 #(.DATA_WIDTH(8)) message_crc (
    .crc_in (crc),
    .data   (next_byte),
    .crc_out(crc_next)
  );

  logic done;
  assign done = load && position == payload_end + 5'd3;
  assign core_take = source == FROM_NONE && !status_pending && !local_valid && message_valid;
  assign message_ready = core_take;
  assign local_ready = done && source == FROM_LOCAL;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      source <= FROM_NONE;
      status_pending <= 1'b0;
      status_copy <= '0;
      core_type <= '0;
      core_payload <= '0;
      position <= '0;
      payload_end <= '0;
      crc <= '1;
      transmit_valid <= 1'b0;
      transmit_data <= '0;
    end else begin
      if (status_request)
        status_pending <= 1'b1;

      if (transmit_ready)
        transmit_valid <= 1'b0;

      if (source == FROM_NONE) begin
        position <= '0;
        crc <= '1;
        if (status_pending) begin
          source <= FROM_STATUS;
          status_pending <= 1'b0;
          status_copy <= {error_code, 7'd0, hunting, epoch};
          payload_end <= 5'd9;
        end else if (local_valid) begin
          source <= FROM_LOCAL;
          payload_end <= 5'd12;
        end else if (core_take) begin
          source <= FROM_CORE;
          core_type <= message_data[95:88];
          core_payload <= message_data[79:0];
          payload_end <= 5'd5 + message_data[84:80];
        end
      end

      if (load) begin
        transmit_valid <= 1'b1;
        transmit_data <= next_byte;
        position <= position + 1'b1;
        if (covered)
          crc <= crc_next;
        else if (position >= 5'd5)
          crc <= {8'hFF, crc[31:8]};
        if (done)
          source <= FROM_NONE;
      end
    end
  end

endmodule

`default_nettype wire
