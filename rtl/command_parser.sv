`default_nettype none

module command_parser #(
  parameter int STATUS_INTERVAL_LOG2 = 16,
  parameter int COUNTER_WIDTH = 32
) (
  input  wire                      clk,
  input  wire                      reset,

  input  wire                      byte_valid,
  input  wire  [7:0]               byte_data,

  output logic                     entry_valid,
  input  wire                      entry_ready,
  output logic [35:0]              entry_data,

  output logic                     local_write,
  output logic                     local_read,
  output logic [15:0]              local_address,
  output logic [31:0]              local_data,
  output logic                     zeroize_pulse,
  output logic                     clear_pulse,
  output logic                     status_request,

  output logic                     hunting,
  output logic [15:0]              epoch,
  output logic [7:0]               error_code,
  output logic [COUNTER_WIDTH-1:0] packets_good,
  output logic [COUNTER_WIDTH-1:0] packets_bad
);

  localparam logic [7:0] SYNC_FIRST = 8'hA5;
  localparam logic [7:0] SYNC_SECOND = 8'h5A;

  localparam logic [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_READ = 8'h02;
  localparam logic [7:0] OP_STATUS = 8'h03;
  localparam logic [7:0] OP_DESCRIPTOR = 8'h10;
  localparam logic [7:0] OP_SEED = 8'h11;
  localparam logic [7:0] OP_ZEROIZE = 8'h20;
  localparam logic [7:0] OP_CLEAR = 8'h21;
  localparam logic [7:0] OP_RESYNC = 8'h30;

  localparam logic [7:0] ERROR_NONE = 8'h00;
  localparam logic [7:0] ERROR_FRAMING = 8'hE0;
  localparam logic [7:0] ERROR_LENGTH = 8'hE1;
  localparam logic [7:0] ERROR_CRC = 8'hE2;
  localparam logic [7:0] ERROR_RESET = 8'hE3;
  localparam logic [7:0] ERROR_QUEUE = 8'hE4;

  localparam logic [3:0] TAG_HEADER = 4'd1;
  localparam logic [3:0] TAG_WORD = 4'd2;
  localparam logic [3:0] TAG_END = 4'd3;
  localparam logic [3:0] TAG_MARK = 4'd4;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [2:0] {
    HUNT, SYNC, SYNC_NEXT, OPCODE, LENGTH_LOW, LENGTH_HIGH, PAYLOAD, CHECK
  } state_t;

  state_t      state;
  logic [7:0]  opcode;
  logic [15:0] length;
  logic [15:0] payload_index;
  logic [15:0] payload_left;
  logic [1:0]  check_index;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] word_shift;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic        forward;
  logic        forward_lost;
  logic        mark_pending;
  logic        reset_entry;
  logic [STATUS_INTERVAL_LOG2-1:0] status_timer;

  // push requests, one per clock at most
  logic        push_header;
  logic        push_word;
  logic        push_end;
  logic        push_good;
  logic [31:0] push_word_data;
  logic        push_offered;

  assign push_offered = (push_header || push_word || push_end) && !forward_lost;

  crc32 #(.DATA_WIDTH(8)) packet_crc (
    .crc_in (crc),
    .data   (byte_data),
    .crc_out(crc_next)
  );

  // the epoch has no reset. It counts every entry to the hunt state, and a
  // resynchronization packet must carry the value announced since then.
  logic [15:0] epoch_count = 16'd0;
  logic        epoch_step;
  logic        status_soon;

  always_ff @(posedge clk)
    if (epoch_step)
      epoch_count <= epoch_count + 1'b1;

  assign epoch = epoch_count;

  // the status goes out after the epoch has moved
  always_ff @(posedge clk or posedge reset)
    if (reset)
      status_request <= 1'b0;
    else
      status_request <= status_soon;

  // expected resynchronization packet, matched a byte at a time
  logic [31:0] resync_crc;
  logic [31:0] resync_check;
  logic [3:0]  match_index;
  logic [7:0]  match_byte;

  crc32 #(.DATA_WIDTH(56)) resync_crc_unit (
    .crc_in (32'hFFFF_FFFF),
    .data   ({16'd0, epoch_count, 8'd0, 8'd4, OP_RESYNC}),
    .crc_out(resync_crc)
  );

  always_ff @(posedge clk)
    resync_check <= ~resync_crc;

  always_comb begin
    case (match_index)
      4'd0: match_byte = SYNC_FIRST;
      4'd1: match_byte = SYNC_SECOND;
      4'd2: match_byte = OP_RESYNC;
      4'd3: match_byte = 8'd4;
      4'd5: match_byte = epoch_count[7:0];
      4'd6: match_byte = epoch_count[15:8];
      4'd9: match_byte = resync_check[7:0];
      4'd10: match_byte = resync_check[15:8];
      4'd11: match_byte = resync_check[23:16];
      4'd12: match_byte = resync_check[31:24];
      default: match_byte = 8'd0;
    endcase
  end

  // legal lengths
  logic length_legal;
  logic [15:0] length_received;
  assign length_received = {byte_data, length[7:0]};

  always_comb begin
    case (opcode)
      OP_REGISTER_WRITE: length_legal = length_received == 16'd8;
      OP_REGISTER_READ: length_legal = length_received == 16'd4;
      OP_DESCRIPTOR: length_legal = length_received == 16'd16;
      OP_SEED: length_legal = length_received >= 16'd16 && length_received <= 16'd4108
                           && length_received[1:0] == 2'd0;
      OP_RESYNC: length_legal = length_received == 16'd4;
      OP_STATUS, OP_ZEROIZE, OP_CLEAR: length_legal = length_received == 16'd0;
      default: length_legal = 1'b0;
    endcase
  end

  task automatic enter_hunt(input logic [7:0] code);
    state <= HUNT;
    hunting <= 1'b1;
    error_code <= code;
    epoch_step <= 1'b1;
    status_soon <= 1'b1;
    match_index <= '0;
    packets_bad <= packets_bad + 1'b1;
  endtask

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= HUNT;
      hunting <= 1'b1;
      error_code <= ERROR_RESET;
      opcode <= '0;
      length <= '0;
      payload_index <= '0;
      payload_left <= '0;
      check_index <= '0;
      crc <= '1;
      word_shift <= '0;
      first_word <= '0;
      second_word <= '0;
      forward <= 1'b0;
      forward_lost <= 1'b0;
      mark_pending <= 1'b1;
      reset_entry <= 1'b1;
      status_timer <= '0;
      match_index <= '0;
      push_header <= 1'b0;
      push_word <= 1'b0;
      push_end <= 1'b0;
      push_good <= 1'b0;
      push_word_data <= '0;
      local_write <= 1'b0;
      local_read <= 1'b0;
      local_address <= '0;
      local_data <= '0;
      zeroize_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      status_soon <= 1'b0;
      epoch_step <= 1'b0;
      packets_good <= '0;
      packets_bad <= '0;
    end else begin
      push_header <= 1'b0;
      push_word <= 1'b0;
      push_end <= 1'b0;
      local_write <= 1'b0;
      local_read <= 1'b0;
      zeroize_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      status_soon <= 1'b0;
      epoch_step <= 1'b0;

      if (reset_entry) begin
        reset_entry <= 1'b0;
        epoch_step <= 1'b1;
        status_soon <= 1'b1;
      end

      // a push is lost also while the mark holds the entry
      if (push_offered && (mark_pending || !entry_ready))
        forward_lost <= 1'b1;
      if (mark_pending && entry_ready)
        mark_pending <= 1'b0;

      // The packet was already passed as good when its end entry is refused, so the
      // loss is reported here.
      if (push_end && push_good && !forward_lost && (mark_pending || !entry_ready)) begin
        error_code <= ERROR_QUEUE;
        status_soon <= 1'b1;
      end

      // status repeats while hunting
      if (hunting) begin
        status_timer <= status_timer + 1'b1;
        if (&status_timer)
          status_soon <= 1'b1;
      end else begin
        status_timer <= '0;
      end

      if (byte_valid) begin
        case (state)
          HUNT:
            if (byte_data == match_byte) begin
              match_index <= match_index + 1'b1;
              if (match_index == 4'd12) begin
                state <= SYNC;
                hunting <= 1'b0;
                error_code <= ERROR_NONE;
                status_soon <= 1'b1;
              end
            end else begin
              match_index <= byte_data == SYNC_FIRST ? 4'd1 : 4'd0;
            end

          SYNC:
            if (byte_data == SYNC_FIRST)
              state <= SYNC_NEXT;
            else
              enter_hunt(ERROR_FRAMING);

          SYNC_NEXT:
            if (byte_data == SYNC_SECOND) begin
              state <= OPCODE;
              crc <= '1;
            end else begin
              enter_hunt(ERROR_FRAMING);
            end

          OPCODE: begin
            opcode <= byte_data;
            crc <= crc_next;
            state <= LENGTH_LOW;
          end

          LENGTH_LOW: begin
            length[7:0] <= byte_data;
            crc <= crc_next;
            state <= LENGTH_HIGH;
          end

          LENGTH_HIGH: begin
            length[15:8] <= byte_data;
            crc <= crc_next;
            payload_index <= '0;
            payload_left <= length_received;
            check_index <= '0;
            forward <= 1'b0;
            forward_lost <= 1'b0;
            if (!length_legal)
              enter_hunt(ERROR_LENGTH);
            else if (length_received == 16'd0)
              state <= CHECK;
            else
              state <= PAYLOAD;
          end

          PAYLOAD: begin
            crc <= crc_next;
            word_shift <= {byte_data, word_shift[31:8]};
            payload_index <= payload_index + 1'b1;
            payload_left <= payload_left - 1'b1;

            // forwarding is decided once the register address is known
            if (payload_index == 16'd1) begin
              if (opcode == OP_DESCRIPTOR || opcode == OP_SEED
                  || ((opcode == OP_REGISTER_WRITE || opcode == OP_REGISTER_READ)
                      && byte_data != 8'hFF)) begin
                forward <= 1'b1;
                push_header <= 1'b1;
              end
            end

            if (payload_index[1:0] == 2'd3) begin
              push_word <= forward;
              push_word_data <= {byte_data, word_shift[31:8]};
              if (payload_index == 16'd3)
                first_word <= {byte_data, word_shift[31:8]};
              if (payload_index == 16'd7)
                second_word <= {byte_data, word_shift[31:8]};
            end

            if (payload_left == 16'd1)
              state <= CHECK;
          end

          CHECK: begin
            crc <= crc_next;
            check_index <= check_index + 1'b1;
            if (check_index == 2'd3) begin
              if (crc_next != CRC_RESIDUE) begin
                push_end <= forward;
                push_good <= 1'b0;
                enter_hunt(ERROR_CRC);
              end else begin
                packets_good <= packets_good + 1'b1;
                state <= SYNC;
                push_end <= forward;
                push_good <= !forward_lost;
                if (forward_lost) begin
                  error_code <= ERROR_QUEUE;
                  status_soon <= 1'b1;
                end
                case (opcode)
                  OP_REGISTER_WRITE: begin
                    local_write <= !forward;
                    local_address <= first_word[15:0];
                    local_data <= second_word;
                  end
                  OP_REGISTER_READ: begin
                    local_read <= !forward;
                    local_address <= first_word[15:0];
                  end
                  OP_STATUS, OP_RESYNC: status_soon <= 1'b1;
                  OP_ZEROIZE: zeroize_pulse <= 1'b1;
                  OP_CLEAR: clear_pulse <= 1'b1;
                  default: ;
                endcase
              end
            end
          end

          default: state <= HUNT;
        endcase
      end
    end
  end

  // entries to the core, after a reset the mark goes first
  always_comb begin
    entry_valid = 1'b0;
    entry_data = '0;
    if (mark_pending) begin
      entry_valid = 1'b1;
      entry_data = {TAG_MARK, 32'd0};
    end else if (push_header && !forward_lost) begin
      entry_valid = 1'b1;
      entry_data = {TAG_HEADER, 8'd0, opcode, length};
    end else if (push_word && !forward_lost) begin
      entry_valid = 1'b1;
      entry_data = {TAG_WORD, push_word_data};
    end else if (push_end && !forward_lost) begin
      entry_valid = 1'b1;
      entry_data = {TAG_END, 31'd0, push_good};
    end
  end

endmodule

`default_nettype wire
