`default_nettype none

module command_executor
  import card_pkg::*;
#(
  parameter int BUFFER_DEPTH_LOG2 = 11,
  parameter int TIMEOUT_LOG2 = 12,
  parameter int COUNTER_WIDTH = 32
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      zeroize,

  input  wire                      entry_valid,
  output logic                     entry_ready,
  input  wire  [35:0]              entry_data,

  output logic                     message_valid,
  input  wire                      message_ready,
  output logic [95:0]              message_data,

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

  output logic [COUNTER_WIDTH-1:0] reports_dropped,
  output logic [COUNTER_WIDTH-1:0] packets_dropped
);

  localparam logic [3:0] TAG_HEADER = 4'd1;
  localparam logic [3:0] TAG_WORD = 4'd2;
  localparam logic [3:0] TAG_END = 4'd3;
  localparam logic [3:0] TAG_MARK = 4'd4;

  localparam logic [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_READ = 8'h02;
  localparam logic [7:0] OP_DESCRIPTOR = 8'h10;
  localparam logic [7:0] OP_SEED = 8'h11;
  localparam logic [7:0] OP_MARK = 8'hFF;

  localparam logic [7:0] TYPE_REGISTER = 8'h81;
  localparam logic [7:0] TYPE_DESCRIPTOR = 8'h90;
  localparam logic [7:0] TYPE_SEED = 8'h91;
  localparam logic [7:0] TYPE_REPORT = 8'hA0;
  localparam logic [7:0] TYPE_DROPPED = 8'hB1;

  localparam logic [7:0] RESULT_BAD_FIELD = 8'hC0;
  localparam logic [7:0] RESULT_NO_ANSWER = 8'hC1;

  localparam logic [7:0] SEED_NO_SLOT = 8'hD0;
  localparam logic [7:0] SEED_OUT_OF_ORDER = 8'hD1;
  localparam logic [7:0] SEED_ABORTED = 8'hD2;
  localparam logic [7:0] SEED_QUEUE_FULL = 8'hD3;
  localparam logic [7:0] SEED_ZEROIZED = 8'hD4;
  localparam logic [7:0] SEED_TOO_LONG = 8'hD5;

  localparam int P = BUFFER_DEPTH_LOG2;
  localparam int DEPTH = 1 << P;

  // packet buffer
  // a packet is written from the crossing as it arrives and becomes visible
  // to the executor only after its end entry reports a good crc. One entry is
  // always kept free for the mark of a clk_usb reset.
  logic [31:0] memory [DEPTH];

  logic [P:0]   commit_pointer;
  logic [P:0]   write_pointer;
  logic [P:0]   fetch_pointer;
  logic         packet_open;
  logic         packet_dropped;
  logic         mark_pending;
  logic [7:0]   drop_opcode;
  logic [15:0]  drop_length;
  logic [1:0]   drop_words;
  logic [7:0]   drop_link;
  logic [31:0]  drop_sequence;
  logic [15:0]  drop_offset;
  logic         drop_message_valid;
  logic         drop_message_taken;
  logic [95:0]  drop_message;
  logic         packet_drop;

  logic [3:0]   entry_tag;
  logic [31:0]  entry_word;
  logic         mark_room;
  logic         memory_write;
  logic [P-1:0] memory_address;
  logic [31:0]  memory_data;

  // the crossing output is registered once, as it is always accepted
  logic        entry_held;
  logic [35:0] entry_copy;

  assign entry_ready = 1'b1;
  assign entry_tag = entry_copy[35:32];
  assign entry_word = entry_copy[31:0];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      entry_held <= 1'b0;
      entry_copy <= '0;
    end else begin
      entry_held <= entry_valid;
      entry_copy <= entry_data;
    end
  // room is tested for each entry as it arrives, against occupancies that are
  // registered from the next pointer values. A packet that meets a full buffer
  // is dropped whole, and one entry stays free for the mark.
  logic [P:0]   used;
  logic [P:0]   open_used;
  logic [P:0]   commit_next;
  logic [P:0]   write_next;
  logic [P:0]   fetch_next;
  logic         header_room;
  logic         word_room;

  assign header_room = used < (P+1)'(DEPTH - 1);
  assign word_room = open_used < (P+1)'(DEPTH - 1);
  assign mark_room = used < (P+1)'(DEPTH);

  always_comb begin
    commit_next = commit_pointer;
    write_next = write_pointer;
    if (entry_held) begin
      case (entry_tag)
        TAG_HEADER: write_next = commit_pointer + 1'b1;
        TAG_WORD:
          if (packet_open && !packet_dropped && word_room)
            write_next = write_pointer + 1'b1;
        TAG_END:
          if (packet_open && entry_word[0] && !packet_dropped)
            commit_next = write_pointer;
        TAG_MARK:
          if (mark_room)
            commit_next = commit_pointer + 1'b1;
        default: ;
      endcase
    end else if (mark_pending && mark_room) begin
      commit_next = commit_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      used <= '0;
      open_used <= '0;
    end else begin
      used <= commit_next - fetch_next;
      open_used <= write_next - fetch_next;
    end

  always_comb begin
    memory_write = 1'b0;
    memory_address = write_pointer[P-1:0];
    memory_data = entry_word;
    if (entry_held) begin
      case (entry_tag)
        TAG_HEADER: begin
          memory_write = header_room && !mark_pending;
          memory_address = commit_pointer[P-1:0];
        end
        TAG_WORD: memory_write = packet_open && !packet_dropped && word_room;
        TAG_MARK: begin
          memory_write = mark_room;
          memory_address = commit_pointer[P-1:0];
          memory_data = {8'd0, OP_MARK, 16'd0};
        end
        default: ;
      endcase
    end else if (mark_pending && mark_room) begin
      memory_write = 1'b1;
      memory_address = commit_pointer[P-1:0];
      memory_data = {8'd0, OP_MARK, 16'd0};
    end
  end

  always_ff @(posedge clk)
    if (memory_write)
      memory[memory_address] <= memory_data;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      commit_pointer <= '0;
      write_pointer <= '0;
      packet_open <= 1'b0;
      packet_dropped <= 1'b0;
      mark_pending <= 1'b0;
      drop_opcode <= '0;
      drop_length <= '0;
      drop_words <= '0;
      drop_link <= '0;
      drop_sequence <= '0;
      drop_offset <= '0;
      drop_message_valid <= 1'b0;
      drop_message <= '0;
    end else begin
      if (drop_message_taken)
        drop_message_valid <= 1'b0;

      if (entry_held) begin
        case (entry_tag)
          TAG_HEADER: begin
            packet_open <= 1'b1;
            packet_dropped <= !header_room || mark_pending;
            drop_opcode <= entry_word[23:16];
            drop_length <= entry_word[15:0];
            drop_words <= '0;
          end

          // the first seed words name the chunk in a drop report
          TAG_WORD:
            if (packet_open) begin
              if (!word_room)
                packet_dropped <= 1'b1;
              if (drop_words != 2'd3)
                drop_words <= drop_words + 1'b1;
              if (drop_words == 2'd0)
                drop_link <= entry_word[7:0];
              if (drop_words == 2'd1)
                drop_sequence <= entry_word;
              if (drop_words == 2'd2)
                drop_offset <= entry_word[15:0];
            end

          TAG_END:
            packet_open <= 1'b0;

          TAG_MARK: begin
            packet_open <= 1'b0;
            if (!mark_room)
              mark_pending <= 1'b1;
          end

          default: ;
        endcase
      end else if (mark_pending && mark_room) begin
        mark_pending <= 1'b0;
      end
      commit_pointer <= commit_next;
      write_pointer <= write_next;

      // The report is formed when the packet ends, because the next packet's entries
      // overwrite the fields while it waits. A drop while a report waits is counted only.
      if (packet_drop && (!drop_message_valid || drop_message_taken)) begin
        drop_message_valid <= 1'b1;
        drop_message <= drop_opcode == OP_SEED
                      ? {TYPE_SEED, 8'd8, 16'd0, SEED_QUEUE_FULL, drop_offset, drop_sequence, drop_link}
                      : {TYPE_DROPPED, 8'd3, 56'd0, drop_length, drop_opcode};
      end
    end
  end

  // The drop counts have no reset, so that each moves by at most one a clock for the Gray
  // crossing to the register page and a host that was away through a reset still learns
  // what it missed.
  logic report_drop;

  assign packet_drop = entry_held && entry_tag == TAG_END && packet_open && entry_word[0] && packet_dropped;

  initial begin
    packets_dropped = '0;
    reports_dropped = '0;
  end

  always_ff @(posedge clk) begin
    if (packet_drop)
      packets_dropped <= packets_dropped + 1'b1;
    if (report_drop)
      reports_dropped <= reports_dropped + 1'b1;
  end

  // read-ahead into a two-entry queue
  logic        fetch;
  logic        fetch_returned;
  logic [31:0] fetch_data;
  logic [31:0] queue_head;
  logic [31:0] queue_tail;
  logic [1:0]  queue_count;
  logic        head_ready;
  logic        pop;

  assign fetch = fetch_pointer != commit_pointer && (2'(queue_count) + 2'(fetch_returned)) < 2'd2;
  assign fetch_next = fetch_pointer + (P+1)'(fetch);
  assign head_ready = queue_count != 2'd0;

  always_ff @(posedge clk)
    if (fetch)
      fetch_data <= memory[fetch_pointer[P-1:0]];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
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

  // seed slot reservations
  // the names and positions sit in distributed RAM with one read address, the
  // valid bits in registers so that a zeroization clears them at once.
  logic [SEED_SLOTS-1:0]  slot_valid;
  logic [LINK_WIDTH+31:0] slot_name [SEED_SLOTS];
  logic [16:0]            slot_next [SEED_SLOTS];
  logic [SLOT_WIDTH-1:0]  table_slot;
  logic                   name_write;
  logic                   next_write;
  logic [SLOT_WIDTH-1:0]  write_slot;
  logic [16:0]            next_value;

  always_ff @(posedge clk) begin
    if (name_write)
      slot_name[write_slot] <= {descriptor_link, descriptor_sequence};
    if (next_write)
      slot_next[write_slot] <= next_value;
  end

  // executor
  typedef enum logic [4:0] {
    X_IDLE, X_COLLECT, X_DISPATCH, X_REGISTER, X_REGISTER_WAIT, X_MULTIPLY,
    X_DESCRIPTOR, X_DESCRIPTOR_WAIT, X_SEED_READ, X_SEED_LOOKUP, X_SEED_MOVE, X_SEED_DONE,
    X_MESSAGE, X_ABORT, X_ABORT_SEED, X_ABORT_MESSAGE, X_SKIP
  } state_t;

  state_t      state;
  logic [7:0]  opcode;
  logic [31:0] words [3];
  logic [1:0]  collect_index;
  logic [1:0]  collect_last;
  logic [10:0] words_left;
  logic [TIMEOUT_LOG2-1:0] timer;
  logic        exec_message_valid;
  logic [95:0] exec_message;
  logic        exec_message_taken;

  logic [21:0] product_high;
  logic [31:0] product_low;
  logic [21:0] product_sum;
  logic [31:0] multiplier;
  logic [5:0]  multiply_step;
  logic [21:0] product_m;

  logic [7:0]            seed_code;
  logic                  seed_forward;
  logic [SLOT_WIDTH-1:0] abort_slot;
  logic [7:0]            chunk_link;
  logic                  chunk_last;
  logic [15:0]           chunk_offset;
  logic [10:0]           chunk_words;

  assign product_sum = product_high + (multiplier[0] ? 22'(descriptor_n) : 22'd0);
  assign product_m = {product_high[20:0], product_low[31]};
  logic [LINK_WIDTH+31:0] name_read;
  logic [16:0]            next_read;
  logic                   valid_read;

  always_comb begin
    pop = 1'b0;
    case (state)
      X_IDLE, X_COLLECT, X_SKIP: pop = head_ready;
      X_DISPATCH: pop = head_ready && opcode == OP_DESCRIPTOR;
      X_SEED_MOVE: pop = head_ready && (!seed_forward || seed_ready);
      default: ;
    endcase
  end

  assign seed_valid = (state == X_SEED_MOVE && seed_forward && head_ready) || state == X_ABORT_SEED;
  assign seed_data = state == X_SEED_MOVE ? queue_head : 32'd0;
  assign seed_abort = state == X_ABORT_SEED;
  assign seed_last = state == X_SEED_MOVE && chunk_last && words_left == 11'd1;
  assign reg_valid = state == X_REGISTER;
  assign descriptor_valid = state == X_DESCRIPTOR;
  assign descriptor_result_ready = state == X_DESCRIPTOR_WAIT;

  // table writes
  always_comb begin
    name_write = 1'b0;
    next_write = 1'b0;
    write_slot = seed_slot;
    next_value = next_read + 17'(chunk_words);
    if (state == X_DESCRIPTOR_WAIT && descriptor_result_valid && descriptor_result_accepted) begin
      name_write = 1'b1;
      next_write = 1'b1;
      write_slot = descriptor_result_slot;
      next_value = '0;
    end else if (state == X_SEED_DONE && seed_forward) begin
      next_write = 1'b1;
    end
  end

  // Block reports queue on clk_core for the message crossing, so that a zeroization's
  // discard reaches a host that reads at full speed. A report that finds the queue full is
  // counted in reports_dropped.
  localparam int unsigned REPORT_QUEUE_DEPTH = 64;

  logic [LINK_WIDTH+39:0]             report_head;
  logic [$clog2(REPORT_QUEUE_DEPTH):0] report_count;
  logic                               report_queue_valid;
  logic                               report_push;
  logic                               report_taken;

  assign report_queue_valid = report_count != '0;
  assign report_push = report_valid && report_ready &&
                       (report_count != ($clog2(REPORT_QUEUE_DEPTH) + 1)'(REPORT_QUEUE_DEPTH) || report_taken);

  lutram_fifo #(.WIDTH(LINK_WIDTH + 40), .DEPTH(REPORT_QUEUE_DEPTH), .ASYNC_RESET(1'b1)) report_queue (
    .clk      (clk),
    .reset    (reset),
    .flush    (1'b0),
    .push     (report_push),
    .push_data({report_link, report_sequence, report_code}),
    .pop      (report_taken),
    .head     (report_head),
    .count    (report_count)
  );

  assign report_drop = report_valid && report_ready && !report_push;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      report_ready <= 1'b0;
    else
      report_ready <= 1'b1;

  // upstream messages, executor first
  logic [95:0] report_message;

  assign report_message = {TYPE_REPORT, 8'd6, 32'd0, report_head[7:0], report_head[39:8],
                           8'(report_head[LINK_WIDTH+39:40])};
  assign message_valid = exec_message_valid || drop_message_valid || report_queue_valid;
  assign message_data = exec_message_valid ? exec_message
                      : drop_message_valid ? drop_message : report_message;
  assign exec_message_taken = message_ready && exec_message_valid;
  assign drop_message_taken = message_ready && !exec_message_valid && drop_message_valid;
  assign report_taken = message_ready && !exec_message_valid && !drop_message_valid && report_queue_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= X_IDLE;
      opcode <= '0;
      for (int i = 0; i < 3; i++)
        words[i] <= '0;
      collect_index <= '0;
      collect_last <= '0;
      words_left <= '0;
      timer <= '0;
      exec_message_valid <= 1'b0;
      exec_message <= '0;
      product_high <= '0;
      product_low <= '0;
      multiplier <= '0;
      multiply_step <= '0;
      seed_code <= '0;
      seed_forward <= 1'b0;
      abort_slot <= '0;
      chunk_link <= '0;
      chunk_last <= 1'b0;
      chunk_offset <= '0;
      chunk_words <= '0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      descriptor_link <= '0;
      descriptor_sequence <= '0;
      descriptor_n <= '0;
      descriptor_m <= '0;
      descriptor_bad_factor <= 1'b0;
      descriptor_seed_crc <= '0;
      seed_link <= '0;
      seed_sequence <= '0;
      seed_slot <= '0;
      seed_word <= '0;
      slot_valid <= '0;
      table_slot <= '0;
      name_read <= '0;
      next_read <= '0;
      valid_read <= 1'b0;
    end else begin
      if (exec_message_taken)
        exec_message_valid <= 1'b0;
      if (zeroize)
        slot_valid <= '0;

      case (state)
        X_IDLE:
          if (pop) begin
            opcode <= queue_head[23:16];
            collect_index <= '0;
            words_left <= 11'(queue_head[15:2]);
            case (queue_head[23:16])
              OP_MARK: begin
                abort_slot <= '0;
                table_slot <= '0;
                state <= X_ABORT;
              end
              OP_REGISTER_WRITE: begin
                collect_last <= 2'd1;
                state <= X_COLLECT;
              end
              OP_REGISTER_READ: begin
                collect_last <= 2'd0;
                state <= X_COLLECT;
              end
              OP_DESCRIPTOR: begin
                collect_last <= 2'd2;
                state <= X_COLLECT;
              end
              OP_SEED: begin
                collect_last <= 2'd2;
                state <= X_COLLECT;
              end
              default:
                state <= state_t'(queue_head[15:2] == 14'd0 ? X_IDLE : X_SKIP);
            endcase
          end

        X_COLLECT:
          if (pop) begin
            words[collect_index] <= queue_head;
            collect_index <= collect_index + 1'b1;
            words_left <= words_left - 1'b1;
            if (collect_index == collect_last)
              state <= X_DISPATCH;
          end

        X_DISPATCH:
          case (opcode)
            OP_REGISTER_WRITE, OP_REGISTER_READ: begin
              reg_write <= opcode == OP_REGISTER_WRITE;
              reg_address <= words[0][15:0];
              reg_write_data <= words[1];
              state <= X_REGISTER;
            end

            // the seed crc is the descriptor's last word, still in the queue
            OP_DESCRIPTOR:
              if (head_ready) begin
                descriptor_link <= words[0][LINK_WIDTH-1:0];
                descriptor_sequence <= words[1];
                descriptor_n <= words[0][8 +: LENGTH_WIDTH];
                descriptor_seed_crc <= queue_head;
                if (words[0][31:8] == 24'd0 || words[0][31:8] > 24'(MAX_BLOCK_BITS)
                    || words[0][7:0] >= 8'(LINKS)) begin
                  exec_message_valid <= 1'b1;
                  exec_message <= {TYPE_DESCRIPTOR, 8'd10, 24'd0, 8'd0, RESULT_BAD_FIELD,
                                   words[1], words[0][7:0]};
                  state <= X_MESSAGE;
                end else begin
                  product_high <= '0;
                  product_low <= '0;
                  multiplier <= words[2];
                  multiply_step <= '0;
                  state <= X_MULTIPLY;
                end
              end

            OP_SEED: begin
              chunk_link <= words[0][7:0];
              seed_link <= words[0][LINK_WIDTH-1:0];
              seed_slot <= words[0][8 +: SLOT_WIDTH];
              table_slot <= words[0][8 +: SLOT_WIDTH];
              chunk_last <= words[0][16];
              seed_sequence <= words[1];
              chunk_offset <= words[2][15:0];
              seed_word <= words[2][15:0];
              chunk_words <= words_left;
              state <= X_SEED_READ;
            end

            default: state <= X_IDLE;
          endcase

        X_REGISTER:
          if (reg_ready) begin
            timer <= '0;
            if (reg_write) begin
              state <= X_IDLE;
            end else if (reg_read_valid) begin
              exec_message_valid <= 1'b1;
              exec_message <= {TYPE_REGISTER, 8'd7, 24'd0, 8'd0, reg_read_data, reg_address};
              state <= X_MESSAGE;
            end else begin
              state <= X_REGISTER_WAIT;
            end
          end

        X_REGISTER_WAIT: begin
          timer <= timer + 1'b1;
          if (reg_read_valid || &timer) begin
            exec_message_valid <= 1'b1;
            exec_message <= {TYPE_REGISTER, 8'd7, 24'd0, reg_read_valid ? 8'd0 : 8'd1,
                             reg_read_valid ? reg_read_data : 32'd0, reg_address};
            state <= X_MESSAGE;
          end
        end

        // m = floor(n f / 2^31), one factor bit a clock from the bottom, the
        // product shifting right through product_low
        X_MULTIPLY: begin
          multiply_step <= multiply_step + 1'b1;
          if (multiply_step != 6'd32) begin
            product_high <= product_sum >> 1;
            product_low <= {product_sum[0], product_low[31:1]};
            multiplier <= multiplier >> 1;
          end else begin
            descriptor_bad_factor <= product_m == 22'd0 || product_m > 22'(descriptor_n);
            descriptor_m <= (product_m == 22'd0 || product_m > 22'(descriptor_n))
                          ? '0 : LENGTH_WIDTH'(product_m);
            state <= X_DESCRIPTOR;
          end
        end

        X_DESCRIPTOR:
          if (descriptor_ready) begin
            timer <= '0;
            state <= X_DESCRIPTOR_WAIT;
          end

        X_DESCRIPTOR_WAIT: begin
          timer <= timer + 1'b1;
          if (descriptor_result_valid) begin
            if (descriptor_result_accepted)
              slot_valid[descriptor_result_slot] <= !zeroize;
            exec_message_valid <= 1'b1;
            exec_message <= {TYPE_DESCRIPTOR, 8'd10, 24'(descriptor_m), 8'(descriptor_result_slot),
                             descriptor_result_accepted ? 8'd0 : descriptor_result_code,
                             descriptor_sequence, 8'(descriptor_link)};
            state <= X_MESSAGE;
          end else if (&timer) begin
            exec_message_valid <= 1'b1;
            exec_message <= {TYPE_DESCRIPTOR, 8'd10, 24'(descriptor_m), 8'd0, RESULT_NO_ANSWER,
                             descriptor_sequence, 8'(descriptor_link)};
            state <= X_MESSAGE;
          end
        end

        X_SEED_READ: begin
          name_read <= slot_name[table_slot];
          next_read <= slot_next[table_slot];
          valid_read <= slot_valid[table_slot];
          state <= X_SEED_LOOKUP;
        end

        // the chunk names its slot, which must hold this link and sequence
        X_SEED_LOOKUP: begin
          words_left <= chunk_words;
          seed_forward <= 1'b0;
          state <= X_SEED_MOVE;
          if (zeroize)
            seed_code <= SEED_ZEROIZED;
          else if (!valid_read || !slot_valid[table_slot] || chunk_link >= 8'(LINKS)
                   || name_read != {seed_link, seed_sequence})
            seed_code <= SEED_NO_SLOT;
          else if (17'(chunk_offset) != next_read)
            seed_code <= SEED_OUT_OF_ORDER;
          else if (17'(chunk_offset) + 17'(chunk_words) > 17'h10000)
            seed_code <= SEED_TOO_LONG;
          else begin
            seed_code <= 8'd0;
            seed_forward <= 1'b1;
          end
        end

        X_SEED_MOVE:
          if (pop) begin
            words_left <= words_left - 1'b1;
            seed_word <= seed_word + 1'b1;
            if (words_left == 11'd1)
              state <= X_SEED_DONE;
          end

        X_SEED_DONE:
          if (seed_forward) begin
            if (chunk_last)
              slot_valid[seed_slot] <= 1'b0;
            state <= X_IDLE;
          end else begin
            exec_message_valid <= 1'b1;
            exec_message <= {TYPE_SEED, 8'd8, 16'd0, seed_code, chunk_offset, seed_sequence, chunk_link};
            state <= X_MESSAGE;
          end

        X_MESSAGE:
          if (!exec_message_valid || exec_message_taken)
            state <= X_IDLE;

        // a clk_usb reset aborts every reserved seed
        X_ABORT:
          if (slot_valid[abort_slot]) begin
            seed_link <= slot_name[table_slot][LINK_WIDTH+31:32];
            seed_sequence <= slot_name[table_slot][31:0];
            seed_slot <= abort_slot;
            seed_word <= slot_next[table_slot][15:0];
            state <= X_ABORT_SEED;
          end else if (abort_slot == SLOT_WIDTH'(SEED_SLOTS - 1)) begin
            state <= X_IDLE;
          end else begin
            abort_slot <= abort_slot + 1'b1;
            table_slot <= abort_slot + 1'b1;
          end

        X_ABORT_SEED:
          if (seed_ready) begin
            slot_valid[abort_slot] <= 1'b0;
            exec_message_valid <= 1'b1;
            exec_message <= {TYPE_SEED, 8'd8, 16'd0, SEED_ABORTED, seed_word, seed_sequence,
                             8'(seed_link)};
            state <= X_ABORT_MESSAGE;
          end

        X_ABORT_MESSAGE:
          if (!exec_message_valid || exec_message_taken) begin
            if (abort_slot == SLOT_WIDTH'(SEED_SLOTS - 1)) begin
              state <= X_IDLE;
            end else begin
              abort_slot <= abort_slot + 1'b1;
              table_slot <= abort_slot + 1'b1;
              state <= X_ABORT;
            end
          end

        X_SKIP:
          if (pop) begin
            words_left <= words_left - 1'b1;
            if (words_left == 11'd1)
              state <= X_IDLE;
          end

        default: state <= X_IDLE;
      endcase
    end
  end

endmodule

`default_nettype wire
