`default_nettype none

module key_frame_rx
  import card_pkg::*;
#(
  parameter logic [7:0] ACCEPT_TYPE = 8'h01,
  parameter int BUFFER_DEPTH_LOG2 = 10,
  parameter int COUNTER_WIDTH = 32
) (
  input  wire                      clk_rx,
  input  wire                      rx_reset,
  input  wire  [7:0]               gmii_rxd,
  input  wire                      gmii_rx_dv,
  input  wire                      gmii_rx_er,

  input  wire                      clk,
  input  wire                      reset,
  input  wire                      zeroize,
  input  wire                      zeroize_async,
  output logic                     kf_valid,
  input  wire                      kf_ready,
  output logic [1:0]               kf_kind,
  output logic [LINK_WIDTH-1:0]    kf_link,
  output logic [31:0]              kf_sequence,
  output logic [LENGTH_WIDTH-1:0]  kf_offset,
  output logic [LENGTH_WIDTH-1:0]  kf_block_bits,
  output logic                     kf_final,
  output logic [7:0]               kf_epoch,
  output logic [6:0]               kf_generation,
  output logic [31:0]              kf_data,
  output logic                     kf_frame_ok,
  output logic [31:0]              kf_block_crc,

  output logic [COUNTER_WIDTH-1:0] frames_good,
  output logic [COUNTER_WIDTH-1:0] frames_fcs_error,
  output logic [COUNTER_WIDTH-1:0] frames_length_error,
  output logic [COUNTER_WIDTH-1:0] frames_header_error,
  output logic [COUNTER_WIDTH-1:0] frames_receive_error,
  output logic [COUNTER_WIDTH-1:0] frames_overflow
);

  localparam logic [1:0] ENTRY_WORD = 2'd0;
  localparam logic [1:0] ENTRY_HEADER = 2'd1;
  localparam logic [1:0] ENTRY_END = 2'd2;
  localparam logic [1:0] ENTRY_START = 2'd3;

  localparam logic [3:0] STATUS_GOOD = 4'd0;
  localparam logic [3:0] STATUS_FCS = 4'd1;
  localparam logic [3:0] STATUS_RUNT = 4'd2;
  localparam logic [3:0] STATUS_OVERSIZE = 4'd3;
  localparam logic [3:0] STATUS_SHORT = 4'd4;
  localparam logic [3:0] STATUS_RECEIVE = 4'd5;
  localparam logic [3:0] STATUS_ETHERTYPE = 4'd6;
  localparam logic [3:0] STATUS_HEADER = 4'd7;
  localparam logic [3:0] STATUS_OVERFLOW = 4'd8;
  localparam logic [3:0] STATUS_ZEROIZED = 4'd9;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_WORDS = 368;

  logic        write_valid;
  logic        write_ready;
  logic [33:0] write_data;

  // input register
  logic [7:0] rx_byte;
  logic       rx_valid;
  logic       rx_error;

  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset) begin
      rx_byte <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_byte <= gmii_rxd;
      rx_valid <= gmii_rx_dv;
      rx_error <= gmii_rx_er;
    end
  end

  // zeroize in the receive domain
  // While zeroized no payload word enters the crossing, and its clear is released once
  // that holds, so that the header and end entries of frames received meanwhile reach
  // the core. clear_done keeps no reset: a receive reset must not raise the clear again
  // while the core reads an entry, which could then be read part cleared.
  logic zeroize_rx;
  logic clear_done = 1'b0;
  logic words_blocked;
  logic crossing_clear;

  // set asynchronously, so that zeroize_async stays an asynchronous input alone
  reset_sync zeroize_to_rx (.clk(clk_rx), .async_reset_in(zeroize_async), .reset_out(zeroize_rx));

  always_ff @(posedge clk_rx)
    clear_done <= zeroize_rx;

  assign words_blocked = zeroize_rx || clear_done;
  assign crossing_clear = zeroize_async && !clear_done;

  // receive parser
  typedef enum logic [1:0] {RX_IDLE, RX_PREAMBLE, RX_BODY, RX_BAD} rx_state_t;

  rx_state_t    rx_state;
  logic [10:0]  byte_index;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic         receive_error;
  logic         frame_lost;
  logic         frame_zeroized;
  logic [143:0] header;
  logic [31:0]  word_shift;
  logic [1:0]   word_lane;
  logic [16:0]  word_index;
  logic [16:0]  words_expected;
  logic         words_open;
  logic         word_push;
  logic         start_pending;
  logic         finish;
  logic         finish_bad_preamble;

  crc32 #(.DATA_WIDTH(8)) frame_crc (
    .crc_in (crc),
    .data   (rx_byte),
    .crc_out(crc_next)
  );

  // header fields, bytes 12 to 29 of the frame
  logic [15:0] field_ethertype;
  logic [7:0]  field_type;
  logic [7:0]  field_link;
  logic [31:0] field_sequence;
  logic [23:0] field_offset;
  logic [23:0] field_block_bits;
  logic [15:0] field_count;
  logic [7:0]  field_flags;
  logic [7:0]  field_epoch;

  assign field_ethertype = {header[7:0], header[15:8]};
  assign field_type = header[23:16];
  assign field_link = header[31:24];
  assign field_sequence = header[63:32];
  assign field_offset = header[87:64];
  assign field_block_bits = header[111:88];
  assign field_count = header[127:112];
  assign field_flags = header[135:128];
  assign field_epoch = header[143:136];

  // end-of-frame sequencer
  logic       end_pending;
  logic [1:0] end_step;
  logic [3:0] end_status;
  logic       end_evaluate;
  logic       end_decide;
  logic [3:0] decided_status;
  logic [10:0] end_length;
  logic       end_crc_ok;
  logic       end_receive_error;
  logic       end_lost;
  logic       end_zeroized;
  logic       end_headers;
  logic [3:0] frame_status;
  logic [31:0] end_header_first;
  logic [31:0] end_header_second;
  logic [31:0] end_header_third;
  logic [4:0] fill_left;

  // held ends, one count per frame counter
  localparam int HELD_KINDS = 5;
  localparam int HELD_WIDTH = 8;

  logic [HELD_WIDTH-1:0] held_count [HELD_KINDS];
  logic [HELD_KINDS-1:0] held_waiting;
  logic                  held_any;
  logic [2:0]            held_kind_in;
  logic [2:0]            held_kind_out;
  logic [3:0]            held_status;
  logic                  held_write;

  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset) begin
      rx_state <= RX_IDLE;
      byte_index <= '0;
      crc <= '1;
      receive_error <= 1'b0;
      frame_lost <= 1'b0;
      frame_zeroized <= 1'b0;
      header <= '0;
      word_shift <= '0;
      word_lane <= '0;
      word_index <= '0;
      word_push <= 1'b0;
      start_pending <= 1'b0;
      finish <= 1'b0;
      finish_bad_preamble <= 1'b0;
    end else begin
      word_push <= 1'b0;
      finish <= 1'b0;
      finish_bad_preamble <= 1'b0;

      // a cut frame would leave its partial crc here until the next frame
      if (finish)
        crc <= '0;

      if (word_push && !write_ready)
        frame_lost <= 1'b1;
      if (start_pending && !word_push && !end_pending && !held_any && write_ready)
        start_pending <= 1'b0;

      if (rx_state == RX_IDLE)
        frame_zeroized <= words_blocked;
      else if (words_blocked)
        frame_zeroized <= 1'b1;

      case (rx_state)
        RX_IDLE:
          if (rx_valid) begin
            byte_index <= '0;
            crc <= '1;
            receive_error <= rx_error;
            frame_lost <= end_pending || held_any;
            word_lane <= '0;
            word_index <= '0;
            if (rx_byte == 8'h55) begin
              rx_state <= RX_PREAMBLE;
            end else if (rx_byte == 8'hD5) begin
              rx_state <= RX_BODY;
              start_pending <= 1'b1;
            end else begin
              rx_state <= RX_BAD;
            end
          end

        RX_PREAMBLE:
          if (!rx_valid) begin
            rx_state <= RX_IDLE;
            finish_bad_preamble <= 1'b1;
          end else begin
            receive_error <= receive_error | rx_error;
            if (rx_byte == 8'hD5) begin
              rx_state <= RX_BODY;
              start_pending <= 1'b1;
            end else if (rx_byte != 8'h55)
              rx_state <= RX_BAD;
          end

        RX_BODY:
          if (!rx_valid) begin
            rx_state <= RX_IDLE;
            finish <= 1'b1;
            word_shift <= '0;
          end else begin
            if (byte_index != 11'h7FF)
              byte_index <= byte_index + 1'b1;
            crc <= crc_next;
            receive_error <= receive_error | rx_error;
            if (byte_index >= 11'd12 && byte_index < 11'd30)
              header <= {rx_byte, header[143:8]};
            if (byte_index >= 11'd30 && byte_index <= 11'(MAX_FRAME_BYTES)) begin
              word_shift <= {rx_byte, word_shift[31:8]};
              word_lane <= word_lane + 1'b1;
              if (word_lane == 2'd3 && words_open) begin
                word_index <= word_index + 1'b1;
                if (frame_lost || start_pending || end_pending)
                  frame_lost <= 1'b1;
                else if (!frame_zeroized && !words_blocked)
                  word_push <= 1'b1;
              end
            end
          end

        RX_BAD:
          if (!rx_valid) begin
            rx_state <= RX_IDLE;
            finish_bad_preamble <= 1'b1;
          end
      endcase
    end
  end

  // header checks, settled long before the frame ends
  logic        check_ethertype;
  logic        check_fields;
  logic [19:0] words_in_block;
  logic [19:0] end_word;
  logic        offset_in_block;
  logic        header_good;
  logic        words_match;
  logic        words_below;
  logic [18:0] short_limit;

  always_ff @(posedge clk_rx) begin
    check_ethertype <= field_ethertype == 16'h88B5;
    check_fields <= field_type == ACCEPT_TYPE
                 && field_link < 8'(LINKS)
                 && field_block_bits != 24'd0
                 && field_block_bits <= 24'(MAX_BLOCK_BITS)
                 && field_offset[4:0] == 5'd0
                 && field_count != 16'd0
                 && field_count <= 16'(MAX_WORDS);
    words_in_block <= 20'((field_block_bits + 24'd31) >> 5);
    end_word <= 20'(field_offset[23:5]) + 20'(field_count);
    offset_in_block <= field_offset < field_block_bits;
    words_expected <= 17'(field_count) + 17'(field_flags[0]);
    short_limit <= 19'd34 + {words_expected, 2'b00};
    words_match <= end_word == words_in_block;
    words_below <= end_word < words_in_block;
    header_good <= check_fields && offset_in_block && (field_flags[0] ? words_match : words_below);
  end

  // word_index moves only on lane 3, so its compare may lag by a clock
  always_ff @(posedge clk_rx)
    words_open <= word_index < words_expected;

  // status in the order of the checks
  always_comb begin
    if (end_receive_error)
      frame_status = STATUS_RECEIVE;
    else if (end_length > 11'(MAX_FRAME_BYTES))
      frame_status = STATUS_OVERSIZE;
    else if (end_length < 11'(MIN_FRAME_BYTES))
      frame_status = STATUS_RUNT;
    else if (!end_crc_ok)
      frame_status = STATUS_FCS;
    else if (!check_ethertype)
      frame_status = STATUS_ETHERTYPE;
    else if (!header_good)
      frame_status = STATUS_HEADER;
    else if (19'(end_length) < short_limit)
      frame_status = STATUS_SHORT;
    else if (end_lost)
      frame_status = STATUS_OVERFLOW;
    else if (end_zeroized)
      frame_status = STATUS_ZEROIZED;
    else
      frame_status = STATUS_GOOD;
  end

  // status, then three header entries and the end entry
  // The status is registered one clock after the frame's end (decided_status), and only
  // that register feeds the end entry and the held-end counters. The header entries are
  // copied in the same clock, because the next frame shifts its own header in while they
  // wait for the crossing; its byte 12 comes at least 13 clocks after this frame's end.
  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset) begin
      end_pending <= 1'b0;
      end_step <= '0;
      end_status <= STATUS_GOOD;
      end_evaluate <= 1'b0;
      end_decide <= 1'b0;
      decided_status <= STATUS_GOOD;
      end_length <= '0;
      end_crc_ok <= 1'b0;
      end_receive_error <= 1'b0;
      end_lost <= 1'b0;
      end_zeroized <= 1'b0;
      end_header_first <= '0;
      end_header_second <= '0;
      end_header_third <= '0;
    end else begin
      end_evaluate <= 1'b0;
      end_decide <= end_evaluate;
      if (end_evaluate)
        decided_status <= frame_status;

      if (finish || finish_bad_preamble) begin
        end_evaluate <= 1'b1;
        end_length <= byte_index;
        end_crc_ok <= crc == CRC_RESIDUE;
        end_receive_error <= receive_error || finish_bad_preamble;
        end_lost <= frame_lost || (word_push && !write_ready);
        end_zeroized <= frame_zeroized || words_blocked;
      end

      if (end_decide && !end_pending) begin
        end_pending <= 1'b1;
        end_status <= decided_status;
        end_step <= '0;
        end_header_first <= {field_epoch, field_count[8:0], field_offset[19:5]};
        end_header_second <= field_sequence;
        end_header_third <= {field_flags, field_link[LINK_WIDTH-1:0], field_block_bits[19:0]};
      end

      if (end_pending && !word_push && write_ready) begin
        if (!end_headers || end_step == 2'd3)
          end_pending <= 1'b0;
        end_step <= end_step + 1'b1;
      end
    end
  end

  // A frame that ends while an earlier end entry still waits has lost its words, so it
  // is never delivered. Its end entry follows later with the status of its counter, and
  // an end without a failed check counts as an overflow. A count stops at its maximum.
  always_comb begin
    case (decided_status)
      STATUS_RECEIVE: held_kind_in = 3'd0;
      STATUS_RUNT, STATUS_OVERSIZE, STATUS_SHORT: held_kind_in = 3'd1;
      STATUS_FCS: held_kind_in = 3'd2;
      STATUS_ETHERTYPE, STATUS_HEADER: held_kind_in = 3'd3;
      default: held_kind_in = 3'd4;
    endcase
  end

  always_comb begin
    held_any = |held_waiting;
    held_kind_out = held_waiting[0] ? 3'd0 : held_waiting[1] ? 3'd1 : held_waiting[2] ? 3'd2 :
                    held_waiting[3] ? 3'd3 : 3'd4;
    case (held_kind_out)
      3'd0: held_status = STATUS_RECEIVE;
      3'd1: held_status = STATUS_RUNT;
      3'd2: held_status = STATUS_FCS;
      3'd3: held_status = STATUS_HEADER;
      default: held_status = STATUS_OVERFLOW;
    endcase
  end

  assign held_write = held_any && !end_pending && !word_push && write_ready;

  // held_waiting[k] is kept as a register equal to held_count[k] != 0, because the
  // crossing's write path cannot take the wide compare in the same clock
  for (genvar k = 0; k < HELD_KINDS; k++) begin : held
    always_ff @(posedge clk_rx or posedge rx_reset)
      if (rx_reset) begin
        held_count[k] <= '0;
        held_waiting[k] <= 1'b0;
      end else if (end_decide && end_pending && held_kind_in == 3'(k)) begin
        if (!(&held_count[k]))
          held_count[k] <= held_count[k] + 1'b1;
        held_waiting[k] <= 1'b1;
      end else if (held_write && held_kind_out == 3'(k)) begin
        held_count[k] <= held_count[k] - 1'b1;
        held_waiting[k] <= held_count[k] != HELD_WIDTH'(1);
      end

`ifndef SYNTHESIS
    always @(posedge clk_rx)
      if (held_waiting[k] != (held_count[k] != '0))
        $error("key_frame_rx: held_waiting[%0d] %0d with held_count %0d", k, held_waiting[k], held_count[k]);
`endif
  end

  // a frame received while zeroized keeps its header entries
  assign end_headers = end_status == STATUS_GOOD || end_status == STATUS_ZEROIZED;

  // Sixteen zero words follow every end entry written while zeroized. They overwrite the
  // whole ring of the crossing, so that no header of such a frame stays in it.
  always_ff @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset)
      fill_left <= '0;
    else if (!words_blocked)
      fill_left <= '0;
    else if ((end_pending && !word_push && write_ready && (!end_headers || end_step == 2'd3)) || held_write)
      fill_left <= 5'd16;
    else if (fill_left != '0 && !word_push && !end_pending && !held_any && !start_pending && write_ready)
      fill_left <= fill_left - 1'b1;
  end

  // A delivered offset is below 2^20 and a multiple of 32, so the first header entry keeps
  // only bits 19:5 of it, which leaves room for the epoch byte. A delivered length is 1 to
  // 2^20, so the third keeps its bits 19:0 (all zero only for 2^20), which leaves room for
  // the generation tag in flags bits 7:1.
  always_comb begin
    write_valid = 1'b0;
    write_data = '0;
    if (word_push) begin
      write_valid = 1'b1;
      write_data = {ENTRY_WORD, word_shift};
    end else if (end_pending) begin
      write_valid = 1'b1;
      if (!end_headers || end_step == 2'd3)
        write_data = {ENTRY_END, 28'd0, end_status};
      else if (end_step == 2'd0)
        write_data = {ENTRY_HEADER, end_header_first};
      else if (end_step == 2'd1)
        write_data = {ENTRY_HEADER, end_header_second};
      else
        write_data = {ENTRY_HEADER, end_header_third};
    end else if (held_any) begin
      write_valid = 1'b1;
      write_data = {ENTRY_END, 28'd0, held_status};
    end else if (start_pending) begin
      write_valid = 1'b1;
      write_data = {ENTRY_START, 32'd0};
    end else if (fill_left != '0) begin
      write_valid = 1'b1;
    end
  end

  // crossing to the core
  // Its words are cleared from the zeroize level directly, because clk_rx may have
  // stopped with key words still in them.
  logic        read_valid;
  logic        read_ready;
  logic [33:0] read_data;

  cdc_async_fifo #(.WIDTH(34), .DEPTH_LOG2(4), .CLEARABLE(1'b1)) crossing (
    .write_clk    (clk_rx),
    .write_reset  (rx_reset),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_reset   (reset),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_data    (read_data),
    .storage_clear(crossing_clear)
  );

  // frame buffer
  // words of a frame are written behind a three-entry gap that takes the header
  // entries at the end, and the frame is committed only on a good end entry.
  localparam int P = BUFFER_DEPTH_LOG2;
  localparam int DEPTH = 1 << P;

  logic [31:0] memory [DEPTH];

  logic [P:0]   commit_pointer;
  logic [P:0]   write_pointer;
  logic [P:0]   frame_start;
  logic [P:0]   fetch_pointer;
  logic         frame_open;
  logic         frame_overflow;
  logic [1:0]   header_index;
  logic         zeroize_seen;
  logic         clearing;
  logic [P-1:0] clear_address;
  logic         running;

  logic         memory_write;
  logic [P-1:0] memory_address;
  logic [31:0]  memory_data;

  logic [1:0]   entry_tag;
  logic [31:0]  entry_data;
  logic         entry_fire;
  logic         entry_zeroized;
  logic         word_room;
  logic [P:0]   start_room;

  // header-only frames while zeroized
  logic [1:0]   header_only_index;
  logic         header_only_busy;
  logic         header_only_end;
  logic         header_only_deliver;

  assign running = !zeroize && !clearing;
  assign read_ready = !header_only_busy;
  assign entry_fire = read_valid && read_ready && running;
  assign entry_zeroized = read_valid && read_ready && zeroize;
  assign entry_tag = read_data[33:32];
  assign entry_data = read_data[31:0];
  assign word_room = (write_pointer - fetch_pointer) < (P+1)'(DEPTH);
  assign start_room = commit_pointer + (P+1)'(3) - fetch_pointer;

  always_comb begin
    memory_write = 1'b0;
    memory_address = write_pointer[P-1:0];
    memory_data = entry_data;
    if (clearing) begin
      memory_write = 1'b1;
      memory_address = clear_address;
      memory_data = '0;
    end else if (entry_fire && frame_open && !frame_overflow) begin
      if (entry_tag == ENTRY_WORD) begin
        memory_write = word_room;
      end else if (entry_tag == ENTRY_HEADER) begin
        memory_write = 1'b1;
        memory_address = frame_start[P-1:0] + P'(header_index);
      end
    end
  end

  always_ff @(posedge clk)
    if (memory_write)
      memory[memory_address] <= memory_data;

  logic [3:0] count_status;
  logic       count_event;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      commit_pointer <= '0;
      write_pointer <= '0;
      frame_start <= '0;
      frame_open <= 1'b0;
      frame_overflow <= 1'b0;
      header_index <= '0;
      zeroize_seen <= 1'b0;
      clearing <= 1'b0;
      clear_address <= '0;
      count_event <= 1'b0;
      count_status <= STATUS_GOOD;
    end else begin
      count_event <= 1'b0;
      zeroize_seen <= zeroize;

      if (zeroize && !zeroize_seen) begin
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clear_address <= clear_address + 1'b1;
        if (&clear_address)
          clearing <= 1'b0;
      end

      if (!running) begin
        commit_pointer <= '0;
        write_pointer <= '0;
        frame_start <= '0;
        frame_open <= 1'b0;
        header_index <= '0;
      end else if (entry_fire) begin
        case (entry_tag)
          ENTRY_START: begin
            frame_open <= 1'b1;
            frame_start <= commit_pointer;
            write_pointer <= commit_pointer + (P+1)'(3);
            frame_overflow <= start_room > (P+1)'(DEPTH);
            header_index <= '0;
          end

          ENTRY_WORD:
            if (frame_open && !frame_overflow) begin
              if (word_room)
                write_pointer <= write_pointer + 1'b1;
              else
                frame_overflow <= 1'b1;
            end

          ENTRY_HEADER:
            if (frame_open)
              header_index <= header_index + 1'b1;

          ENTRY_END: begin
            frame_open <= 1'b0;
            header_index <= '0;
            count_event <= 1'b1;
            count_status <= entry_data[3:0];
            if (entry_data[3:0] == STATUS_GOOD) begin
              if (frame_open && !frame_overflow && header_index == 2'd3)
                commit_pointer <= write_pointer;
              else
                count_status <= STATUS_OVERFLOW;
            end
          end

          default: ;
        endcase
      end

      if (header_only_end) begin
        count_event <= 1'b1;
        count_status <= entry_data[3:0];
        if (entry_data[3:0] == STATUS_ZEROIZED || entry_data[3:0] == STATUS_GOOD)
          count_status <= header_only_deliver ? STATUS_GOOD : STATUS_OVERFLOW;
      end
    end
  end

  // While zeroized, the header and end entries of each frame are taken and its words
  // dropped. The frame buffer is not written, and a good frame is passed on as a header
  // beat and an end beat, so that key_control can answer it as zeroized. No start entry is
  // needed, because the header entries are written together just before the end entry,
  // so a frame that began before the zeroization is passed on as well.
  assign header_only_end = entry_zeroized && entry_tag == ENTRY_END;
  assign header_only_deliver = header_only_index == 2'd3 &&
                               (entry_data[3:0] == STATUS_ZEROIZED || entry_data[3:0] == STATUS_GOOD);

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      header_only_index <= '0;
    else if (!zeroize)
      header_only_index <= '0;
    else if (entry_zeroized)
      case (entry_tag)
        ENTRY_START, ENTRY_END: header_only_index <= '0;
        ENTRY_HEADER:
          if (header_only_index != 2'd3)
            header_only_index <= header_only_index + 1'b1;
        default: ;
      endcase
  end

  // frame counters
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frames_good <= '0;
      frames_fcs_error <= '0;
      frames_length_error <= '0;
      frames_header_error <= '0;
      frames_receive_error <= '0;
      frames_overflow <= '0;
    end else if (count_event) begin
      case (count_status)
        STATUS_GOOD: frames_good <= frames_good + 1'b1;
        STATUS_FCS: frames_fcs_error <= frames_fcs_error + 1'b1;
        STATUS_RUNT, STATUS_OVERSIZE, STATUS_SHORT: frames_length_error <= frames_length_error + 1'b1;
        STATUS_ETHERTYPE, STATUS_HEADER: frames_header_error <= frames_header_error + 1'b1;
        STATUS_RECEIVE: frames_receive_error <= frames_receive_error + 1'b1;
        default: frames_overflow <= frames_overflow + 1'b1;
      endcase
    end
  end

  // read-ahead into a two-entry queue
  logic        fetch;
  logic        fetch_returned;
  logic [31:0] fetch_data;
  logic [31:0] queue_head;
  logic [31:0] queue_tail;
  logic [1:0]  queue_count;
  logic        pop;

  assign fetch = running && fetch_pointer != commit_pointer
              && (2'(queue_count) + 2'(fetch_returned)) < 2'd2;

  // the last clearing cycle reads a cleared word, so no key word stays in the
  // read register.
  always_ff @(posedge clk)
    if (fetch || (clearing && &clear_address))
      fetch_data <= memory[clearing ? '0 : fetch_pointer[P-1:0]];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      fetch_pointer <= '0;
      fetch_returned <= 1'b0;
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (!running) begin
      fetch_pointer <= '0;
      fetch_returned <= 1'b0;
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      fetch_returned <= fetch;
      if (fetch)
        fetch_pointer <= fetch_pointer + 1'b1;

      case ({fetch_returned, pop})
        2'b10: begin
          if (queue_count == 2'd0)
            queue_head <= fetch_data;
          else
            queue_tail <= fetch_data;
          queue_count <= queue_count + 1'b1;
        end
        2'b01: begin
          queue_head <= queue_tail;
          queue_count <= queue_count - 1'b1;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue_head <= fetch_data;
          end else begin
            queue_head <= queue_tail;
            queue_tail <= fetch_data;
          end
        end
        default: ;
      endcase
    end
  end

  // beats to key_control
  typedef enum logic [2:0] {READ_FIRST, READ_SEQUENCE, READ_LINK, READ_DATA, READ_CRC, READ_END} read_state_t;

  read_state_t read_state;
  logic [8:0]  words_left;
  logic        frame_final;
  logic [20:0] frame_offset;
  logic [31:0] frame_sequence;
  logic [7:0]  frame_epoch;
  logic        output_free;
  logic        head_ready;

  assign output_free = !kf_valid || kf_ready;
  assign head_ready = queue_count != 2'd0;

  always_comb begin
    pop = 1'b0;
    case (read_state)
      READ_FIRST, READ_SEQUENCE: pop = head_ready;
      READ_LINK, READ_DATA, READ_CRC: pop = head_ready && output_free;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      read_state <= READ_FIRST;
      words_left <= '0;
      frame_final <= 1'b0;
      frame_offset <= '0;
      frame_sequence <= '0;
      frame_epoch <= '0;
      kf_valid <= 1'b0;
      kf_kind <= '0;
      kf_link <= '0;
      kf_sequence <= '0;
      kf_offset <= '0;
      kf_block_bits <= '0;
      kf_final <= 1'b0;
      kf_epoch <= '0;
      kf_generation <= '0;
      kf_data <= '0;
      kf_frame_ok <= 1'b0;
      kf_block_crc <= '0;
      header_only_busy <= 1'b0;
    end else if (zeroize || header_only_busy) begin
      read_state <= READ_FIRST;
      kf_data <= '0;
      if (!header_only_busy)
        kf_valid <= 1'b0;

      // header entries straight into the beat fields
      if (entry_zeroized && entry_tag == ENTRY_HEADER)
        case (header_only_index)
          2'd0: begin
            kf_epoch <= entry_data[31:24];
            kf_offset <= {1'b0, entry_data[14:0], 5'd0};
          end
          2'd1: kf_sequence <= entry_data;
          2'd2: begin
            kf_generation <= entry_data[31:25];
            kf_final <= entry_data[24];
            kf_link <= entry_data[20 +: LINK_WIDTH];
            kf_block_bits <= {entry_data[19:0] == '0, entry_data[19:0]};
          end
          default: ;
        endcase

      // header beat, then end beat; a started delivery ends also after zeroize falls
      if (header_only_end && header_only_deliver) begin
        header_only_busy <= 1'b1;
        kf_valid <= 1'b1;
        kf_kind <= 2'd0;
      end else if (header_only_busy && kf_ready) begin
        if (kf_kind == 2'd0) begin
          kf_kind <= 2'd2;
          kf_frame_ok <= 1'b1;
          kf_block_crc <= '0;
        end else begin
          kf_valid <= 1'b0;
          header_only_busy <= 1'b0;
        end
      end
    end else if (!running) begin
      read_state <= READ_FIRST;
      kf_valid <= 1'b0;
      kf_data <= '0;
    end else begin
      if (kf_ready)
        kf_valid <= 1'b0;

      case (read_state)
        READ_FIRST:
          if (pop) begin
            frame_epoch <= queue_head[31:24];
            words_left <= queue_head[23:15];
            frame_offset <= {1'b0, queue_head[14:0], 5'd0};
            read_state <= READ_SEQUENCE;
          end

        READ_SEQUENCE:
          if (pop) begin
            frame_sequence <= queue_head;
            read_state <= READ_LINK;
          end

        READ_LINK:
          if (pop) begin
            kf_valid <= 1'b1;
            kf_kind <= 2'd0;
            kf_final <= queue_head[24];
            kf_epoch <= frame_epoch;
            kf_generation <= queue_head[31:25];
            kf_offset <= frame_offset;
            kf_sequence <= frame_sequence;
            frame_final <= queue_head[24];
            kf_link <= queue_head[20 +: LINK_WIDTH];
            kf_block_bits <= {queue_head[19:0] == '0, queue_head[19:0]};
            read_state <= READ_DATA;
          end

        READ_DATA:
          if (pop) begin
            kf_valid <= 1'b1;
            kf_kind <= 2'd1;
            kf_data <= queue_head;
            words_left <= words_left - 1'b1;
            if (words_left == 9'd1)
              read_state <= read_state_t'(frame_final ? READ_CRC : READ_END);
          end

        READ_CRC:
          if (pop) begin
            kf_valid <= 1'b1;
            kf_kind <= 2'd2;
            kf_frame_ok <= 1'b1;
            kf_block_crc <= queue_head;
            kf_data <= '0;
            read_state <= READ_FIRST;
          end

        READ_END:
          if (output_free) begin
            kf_valid <= 1'b1;
            kf_kind <= 2'd2;
            kf_frame_ok <= 1'b1;
            kf_block_crc <= '0;
            kf_data <= '0;
            read_state <= READ_FIRST;
          end

        default: read_state <= READ_FIRST;
      endcase
    end
  end

endmodule

`default_nettype wire
