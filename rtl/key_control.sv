`default_nettype none

module key_control
  import card_pkg::*;
#(
  parameter int LINK_COUNT = LINKS,
  parameter int TICK_LOG2 = 23,
  parameter logic [4:0] TIMEOUT_TICKS = 5'd16,
  parameter int EMIT_WAIT_LOG2 = 18
) (
  input  wire                     clk,
  input  wire                     reset,
  input  wire                     zeroize,
  output logic                    discard_done,
  output logic                    output_clear_request,
  input  wire                     output_clear_done,
  input  wire                     emitter_busy = 1'b0,

  input  wire                     kf_valid,
  output logic                    kf_ready,
  input  wire  [1:0]              kf_kind,
  input  wire  [LINK_WIDTH-1:0]   kf_link,
  input  wire  [31:0]             kf_sequence,
  input  wire  [LENGTH_WIDTH-1:0] kf_offset,
  input  wire  [LENGTH_WIDTH-1:0] kf_block_bits,
  input  wire                     kf_final,
  input  wire  [7:0]              kf_epoch,
  input  wire  [6:0]              kf_generation,
  input  wire  [31:0]             kf_data,
  input  wire                     kf_frame_ok,
  input  wire  [31:0]             kf_block_crc,

  input  wire                     descriptor_valid,
  output logic                    descriptor_ready,
  input  wire  [LINK_WIDTH-1:0]   descriptor_link,
  input  wire  [31:0]             descriptor_sequence,
  input  wire  [LENGTH_WIDTH-1:0] descriptor_n,
  input  wire  [LENGTH_WIDTH-1:0] descriptor_m,
  input  wire                     descriptor_bad_factor,
  input  wire  [31:0]             descriptor_seed_crc,
  output logic                    descriptor_result_valid,
  input  wire                     descriptor_result_ready,
  output logic                    descriptor_result_accepted,
  output logic [SLOT_WIDTH-1:0]   descriptor_result_slot,
  output logic [7:0]              descriptor_result_code,

  input  wire                     seed_valid,
  output logic                    seed_ready,
  input  wire  [LINK_WIDTH-1:0]   seed_link,
  input  wire  [31:0]             seed_sequence,
  input  wire  [SLOT_WIDTH-1:0]   seed_slot,
  input  wire  [15:0]             seed_word,
  input  wire  [31:0]             seed_data,
  input  wire                     seed_last,
  input  wire                     seed_abort,

  output logic                    job_valid,
  input  wire                     job_ready,
  output logic [SLOT_WIDTH-1:0]   job_key_slot,
  output logic [SLOT_WIDTH-1:0]   job_seed_slot,
  output logic [LENGTH_WIDTH-1:0] job_n,
  output logic [LENGTH_WIDTH-1:0] job_m,
  input  wire                     done_valid,
  input  wire                     done_error,

  output logic                    ingest_valid,
  input  wire                     ingest_ready,
  output logic                    ingest_seed,
  output logic [SLOT_WIDTH-1:0]   ingest_slot,
  output logic [15:0]             ingest_word,
  output logic [31:0]             ingest_data,

  output logic                    emit_valid,
  input  wire                     emit_ready,
  output logic [LINK_WIDTH-1:0]   emit_link,
  output logic [31:0]             emit_sequence,
  output logic [LENGTH_WIDTH-1:0] emit_n,
  output logic [LENGTH_WIDTH-1:0] emit_m,
  input  wire                     emit_done,

  output logic                    report_valid,
  input  wire                     report_ready,
  output logic [LINK_WIDTH-1:0]   report_link,
  output logic [31:0]             report_sequence,
  output logic [7:0]              report_code,

  output logic                    credit_valid,
  input  wire                     credit_ready,
  output logic [LINK_WIDTH-1:0]   credit_link,
  output logic [7:0]              credit_free,
  output logic [31:0]             credit_sequence,
  output logic                    credit_sequence_valid,
  output logic [15:0]             credit_epoch,
  output logic [13:0]             credit_generation,

  input  wire  [31:0]             status_word,
  input  wire  [31:0]             conflict_stalls,
  input  wire  [31:0]             perf_job_clocks,
  output logic [7:0]              control_word,
  input  wire                     usb_reset_seen,
  output logic                    block_active,

  input  wire                     reg_valid,
  output logic                    reg_ready,
  input  wire                     reg_write,
  input  wire  [15:0]             reg_address,
  input  wire  [31:0]             reg_write_data,
  output logic                    reg_read_valid,
  output logic [31:0]             reg_read_data
);

  localparam int SLOTS = KEY_SLOTS;
  localparam int SHARED_KEY = KEY_SLOTS - LINK_COUNT;
  localparam int SHARED_SEED = SEED_SLOTS - LINK_COUNT;
  localparam int LINK_BITS = $clog2(LINK_COUNT);
  localparam int LINK_TABLE = 1 << LINK_BITS;

  // report codes
  localparam logic [7:0] CODE_ACCEPTED       = 8'h00;
  localparam logic [7:0] CODE_EMITTED        = 8'h01;
  localparam logic [7:0] CODE_BLOCK_CRC      = 8'h80;
  localparam logic [7:0] CODE_LENGTH         = 8'h81;
  localparam logic [7:0] CODE_MISSING_FRAME  = 8'h82;
  localparam logic [7:0] CODE_FRAME_ERROR    = 8'h83;
  localparam logic [7:0] CODE_FRAME_TIMEOUT  = 8'h84;
  localparam logic [7:0] CODE_SEED_TIMEOUT   = 8'h85;
  localparam logic [7:0] CODE_SEED_CRC       = 8'h86;
  localparam logic [7:0] CODE_SEED_ORDER     = 8'h87;
  localparam logic [7:0] CODE_SEED_ABORT     = 8'h88;
  localparam logic [7:0] CODE_PARITY         = 8'h89;
  localparam logic [7:0] CODE_ZEROIZED       = 8'h8A;
  localparam logic [7:0] CODE_DESCRIPTOR_BIT = 8'h20;
  localparam logic [7:0] CODE_STALE_KEY      = 8'hB0;
  localparam logic [7:0] CODE_SEED_REFUSED   = 8'hB1;

  // descriptor result codes
  localparam logic [7:0] RESULT_STALE        = 8'h90;
  localparam logic [7:0] RESULT_DUPLICATE    = 8'h91;
  localparam logic [7:0] RESULT_NO_SLOT      = 8'h92;
  localparam logic [7:0] RESULT_BAD_FACTOR   = 8'h93;
  localparam logic [7:0] RESULT_ZEROIZED     = 8'h94;
  localparam logic [7:0] RESULT_BAD_LINK     = 8'h95;
  localparam logic [7:0] RESULT_LENGTH       = 8'h96;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  typedef enum logic [2:0] {
    KEY_FREE, KEY_RECEIVING, KEY_COMPLETE, KEY_READY, KEY_RUNNING, KEY_EMITTING
  } key_state_t;

  // a filling seed is a described one whose next word is above zero
  typedef enum logic [1:0] {SEED_FREE, SEED_DESCRIBED, SEED_COMPLETE} seed_state_t;

  typedef struct packed {
    key_state_t            state;
    logic [LINK_BITS-1:0]  link;
    logic                  paired;
    logic [SLOT_WIDTH-1:0] pair;
    logic [4:0]            age;
  } key_meta_t;

  typedef struct packed {
    seed_state_t           state;
    logic [LINK_BITS-1:0]  link;
    logic                  paired;
    logic [SLOT_WIDTH-1:0] pair;
    logic [4:0]            age;
  } seed_meta_t;

  typedef struct packed {
    logic       last_valid;
    logic       ack_valid;
    logic       refused_valid;
    logic [4:0] keys;
    logic [4:0] seeds;
  } link_meta_t;

  typedef enum logic [3:0] {
    FRAME_DROP, FRAME_WRITE_BOUND, FRAME_MISMATCH, FRAME_EXTRA, FRAME_WRITE_NEW,
    FRAME_NEW_MISSING, FRAME_REFUSED, FRAME_STALE, FRAME_ZEROIZED, FRAME_OTHER_EPOCH
  } frame_case_t;

  typedef enum logic [3:0] {
    OP_INIT, OP_IDLE, OP_ZEROIZE, OP_DONE, OP_EMIT_DONE, OP_TICK, OP_HEADER, OP_END,
    OP_SEED, OP_DESC, OP_GRANT, OP_SCHED, OP_REG, OP_RETIRE
  } op_t;

  typedef enum logic [1:0] {RETIRE_REPORT, RETIRE_BLOCK, RETIRE_DESCRIPTOR} retire_kind_t;

  // The word step of the CRC is linear, so each result bit is the parity of the bits of
  // crc ^ data that its row of the step matrix selects. Written this way, synthesis builds
  // one balanced tree a bit (three LUT levels) instead of 32 chained shift steps.
  function automatic logic [1023:0] crc32_columns();
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = 32'd1 << k;
      for (int s = 0; s < 32; s++)
        column = column[0] ? (column >> 1) ^ 32'hEDB88320 : column >> 1;
      crc32_columns[32*k +: 32] = column;
    end
  endfunction

  localparam logic [1023:0] CRC_COLUMNS = crc32_columns();

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] row;
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 32; k++)
        row[k] = CRC_COLUMNS[32*k + i];
      crc32_word[i] = ^((crc ^ data) & row);
    end
  endfunction

  function automatic logic [15:0] words_of(input logic [21:0] bits);
    logic [21:0] w;
    w = (bits + 22'd31) >> 5;
    return w[15:0];
  endfunction

  // tables, one write port each, all written at the engine's addresses
  key_meta_t               key_meta [SLOTS];
  logic [31:0]             key_number [SLOTS];
  logic [LENGTH_WIDTH-1:0] key_bits [SLOTS];
  logic [15:0]             key_words [SLOTS];
  logic [31:0]             key_crc [SLOTS];
  logic [23:0]             key_stamp [SLOTS];
  seed_meta_t              seed_meta [SLOTS];
  logic [31:0]             seed_number [SLOTS];
  logic [LENGTH_WIDTH-1:0] seed_n [SLOTS];
  logic [LENGTH_WIDTH-1:0] seed_m [SLOTS];
  logic [31:0]             seed_expected [SLOTS];
  logic [15:0]             seed_last_word [SLOTS];
  logic [15:0]             seed_next [SLOTS];
  logic [31:0]             seed_crc [SLOTS];
  link_meta_t              link_meta [LINK_TABLE];
  logic [31:0]             link_last [LINK_TABLE];
  logic [31:0]             link_ack [LINK_TABLE];
  logic [31:0]             link_refused [LINK_TABLE];
  logic [6:0]              link_refused_tag [LINK_TABLE];
  logic [31:0]             count_accepted [LINK_TABLE];
  logic [31:0]             count_emitted [LINK_TABLE];
  logic [31:0]             count_discarded [LINK_TABLE];
  logic [31:0]             count_bits [LINK_TABLE];
  logic [31:0]             count_rejected [LINK_TABLE];
  logic [LINK_TABLE-1:0]   link_credit;
  logic [LINK_TABLE-1:0]   link_dirty;
  logic [13:0]             link_withdrawals [LINK_TABLE];
  logic [1:0]              credit_age [LINK_TABLE];
  logic [LINK_TABLE-1:0]   link_passed;

  // engine
  op_t                     op;
  logic [5:0]              step;
  logic [SLOT_WIDTH-1:0]   ka;
  logic [SLOT_WIDTH-1:0]   sa;
  logic [LINK_BITS-1:0]    la;
  logic [4:0]              index;

  key_meta_t               km;
  seed_meta_t              sm;
  link_meta_t              lm;
  assign km = key_meta[ka];
  assign sm = seed_meta[sa];
  assign lm = link_meta[la];

  logic [LINK_WIDTH-1:0]   target_link;
  logic [31:0]             target_sequence;
  logic                    found_key;
  logic [SLOT_WIDTH-1:0]   found_key_slot;
  logic                    found_seed;
  logic [SLOT_WIDTH-1:0]   found_seed_slot;
  logic                    free_key;
  logic [SLOT_WIDTH-1:0]   free_key_slot;
  logic                    free_seed;
  logic [SLOT_WIDTH-1:0]   free_seed_slot;

  logic                    zeroize_seen;
  logic                    discard_scanned;
  logic                    output_cleared;
  logic                    done_pending;
  logic                    done_error_seen;
  logic                    emit_done_pending;
  logic                    emit_lost;
  logic                    emit_cut;
  logic [EMIT_WAIT_LOG2-1:0] emit_wait;
  logic                    tick_pending;
  logic                    grant_pending;
  logic                    schedule_pending;
  logic                    running;
  logic                    orphan;
  logic [SLOT_WIDTH-1:0]   running_slot;
  logic [LENGTH_WIDTH-1:0] running_m;
  logic                    emitting;
  logic [SLOT_WIDTH-1:0]   emitting_slot;
  logic [LENGTH_WIDTH-1:0] emitting_m;
  logic [23:0]             ready_count;
  logic [4:0]              timeout_ticks;
  logic [TICK_LOG2-1:0]    tick_count;
  logic [LINK_BITS-1:0]    grant_link;
  logic [LINK_BITS-1:0]    credit_pointer;
  link_meta_t              credit_meta;
  assign credit_meta = link_meta[credit_pointer];

  // initializations since configuration, kept through a reset so that a sender can tell
  // that the tables were cleared
  logic [15:0]             epoch;
  initial epoch = '0;

  // A link's generation is the zeroizations since the initialization plus the link's own
  // withdrawals, so a zeroization advances every link by one register.
  logic [13:0]             zeroize_generation;

  // shared key slots bound plus shared credits outstanding
  logic [5:0]              key_shared_used;
  logic [5:0]              seed_shared_used;
  logic [4:0]              keys_free;
  logic [4:0]              seeds_free;
  logic [31:0]             frames_dropped;
  logic [31:0]             frames_other_epoch;
  logic [31:0]             seeds_refused;
  logic                    refuse_quiet;
  logic [SLOT_WIDTH-1:0]   refuse_slot;

  // decisions kept between steps
  logic                    d_stale;
  logic                    d_refused;
  logic                    d_credit;
  logic                    d_link_bad;
  logic                    d_other_epoch;
  logic                    d_bits_bad;
  logic                    d_factor_bad;
  logic                    d_receiving;
  logic                    d_bits_match;
  logic                    d_offset_match;
  logic                    d_ack_newer;
  logic                    d_last_newer;
  logic                    d_paired;
  logic [SLOT_WIDTH-1:0]   d_pair;
  logic                    d_length_bad;
  logic                    d_crc_bad;
  logic                    d_seed_complete;
  logic                    d_seed_room;
  logic                    d_key_open;
  logic                    d_held;
  logic                    d_order;
  logic                    d_last_good;
  logic                    d_waiting;
  logic                    d_expired;
  logic                    d_crc_good;
  logic [31:0]             d_crc;
  logic                    d_raise_last;
  logic                    d_key_shared;
  logic                    d_seed_shared;
  logic                    d_withdraw;
  logic                    best_valid;
  logic [SLOT_WIDTH-1:0]   best_slot;
  logic [23:0]             best_age;
  logic                    candidate_valid;
  logic [SLOT_WIDTH-1:0]   candidate_slot;
  logic [23:0]             candidate_age;
  logic                    job_armed;
  logic [LENGTH_WIDTH-1:0] job_n_held;
  logic [LENGTH_WIDTH-1:0] job_m_held;
  logic [7:0]              result_code;

  // header and frame context
  logic [LINK_WIDTH-1:0]   header_link;
  logic [31:0]             header_sequence;
  logic [6:0]              header_generation;  // tag less the zeroization count
  logic [6:0]              header_tag;
  logic [LENGTH_WIDTH-1:0] header_offset;
  logic [LENGTH_WIDTH-1:0] header_bits;
  logic                    header_final;
  logic                    frame_active;
  frame_case_t             frame_case;
  logic [7:0]              frame_code;
  logic [SLOT_WIDTH-1:0]   frame_slot;
  logic [15:0]             frame_word;
  logic [15:0]             frame_limit;
  logic                    frame_room;
  logic                    frame_overflow;
  logic [31:0]             frame_crc;
  logic                    end_ok;
  logic [31:0]             end_crc;

  // retirement in hand
  retire_kind_t            retire_kind;
  logic [LINK_WIDTH-1:0]   retire_link;
  logic [31:0]             retire_sequence;
  logic [7:0]              retire_code;
  logic                    retire_key_valid;
  logic [SLOT_WIDTH-1:0]   retire_key_slot;
  logic                    retire_seed_valid;
  logic [LENGTH_WIDTH-1:0] retire_m;
  op_t                     return_op;
  logic [5:0]              return_step;

  // seed beat held for its check
  logic                    hold_valid;
  logic                    hold_checked;
  logic                    hold_fast;
  logic [LINK_WIDTH-1:0]   hold_link;
  logic [31:0]             hold_sequence;
  logic [SLOT_WIDTH-1:0]   hold_slot;
  seed_meta_t              hold_meta;
  assign hold_meta = seed_meta[hold_slot];
  logic [15:0]             hold_word;
  logic [31:0]             hold_data;
  logic                    hold_last;
  logic                    hold_abort;

  // the crc of a held word is formed in the clocks after its check and written when it is taken
  logic [31:0]             hold_crc_base;
  logic [31:0]             hold_crc;
  logic                    hold_crc_ready;

  // report queue
  logic                    report_push;
  logic [LINK_WIDTH+39:0]  report_head;
  logic [4:0]              report_count;
  logic                    report_room;

  assign report_room = report_count < 5'd15;

  // the target sequence against the link's last retired and acknowledged sequences,
  // formed over two clocks from the engine's link address. A sequence is newer when its
  // difference read as signed is above zero, so the order holds across the wrap at 2^32.
  logic [31:0] diff_last;
  logic [31:0] diff_ack;
  logic        newer_last;
  logic        newer_ack;

  logic [31:0] compare_sequence;
  assign compare_sequence = op == OP_RETIRE ? retire_sequence : target_sequence;

  always_ff @(posedge clk) begin
    diff_last <= compare_sequence - link_last[la];
    diff_ack <= compare_sequence - link_ack[la];
    newer_last <= !diff_last[31] && diff_last != '0;
    newer_ack <= !diff_ack[31] && diff_ack != '0;
  end

  // one step of a scan compares key slot ka and seed slot sa with the target
  logic scan_key_hit;
  logic scan_seed_hit;
  assign scan_key_hit = km.state != KEY_FREE && {{(LINK_WIDTH-LINK_BITS){1'b0}}, km.link} == target_link &&
                        key_number[ka] == target_sequence;
  assign scan_seed_hit = sm.state != SEED_FREE && {{(LINK_WIDTH-LINK_BITS){1'b0}}, sm.link} == target_link &&
                         seed_number[sa] == target_sequence;

  // key frame input slice
  // kf_ready comes from registers and the kind of the beat on offer, so that the engine's
  // decision does not reach key_frame_rx in the same clock. A header is taken in the clock
  // in which the engine takes it, an end beat when the engine was idle a clock earlier, and
  // a data beat whenever the slice is empty. Only a data or end beat can wait here, so a
  // header's fields are read from the port.
  logic                    beat_offered;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [1:0]              beat_kind;
  logic [31:0]             beat_data;
  logic                    beat_frame_ok;
  logic [31:0]             beat_block_crc;
  logic                    slice_full;
  logic                    slice_next;
  logic                    data_open;
  logic                    header_open;
  logic                    end_open;
  logic [1:0]              slice_kind;
  logic                    slice_frame_ok;
  logic [31:0]             slice_word;

  assign kf_ready = kf_kind == KIND_DATA ? data_open : kf_kind == KIND_HEADER ? header_open : end_open;
  assign beat_offered = slice_full || kf_valid;
  assign beat_valid = slice_full || (kf_valid && kf_ready);
  assign beat_kind = slice_full ? slice_kind : kf_kind;
  assign beat_data = slice_full ? slice_word : kf_data;
  assign beat_frame_ok = slice_full ? slice_frame_ok : kf_frame_ok;
  assign beat_block_crc = slice_full ? slice_word : kf_block_crc;
  assign slice_next = beat_valid && !beat_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_full <= 1'b0;
      data_open <= 1'b0;
      header_open <= 1'b0;
      end_open <= 1'b0;
    end else begin
      slice_full <= slice_next;
      data_open <= op != OP_INIT && !slice_next;
      header_open <= op == OP_HEADER && step == 6'd18 && !slice_next && !(zeroize && !zeroize_seen);
      end_open <= op == OP_IDLE && !slice_next;
    end
  end

  // A beat left in the slice at a zeroization is dropped, or closes a frame whose words
  // are no longer checked, so its word is cleared at once.
  always_ff @(posedge clk) begin
    if (!slice_full) begin
      slice_kind <= kf_kind;
      slice_frame_ok <= kf_frame_ok;
    end
    if (zeroize)
      slice_word <= '0;
    else if (!slice_full)
      slice_word <= kf_kind == KIND_END ? kf_block_crc : kf_data;
  end

  // data paths
  logic frame_writing;
  logic engine_ingest;
  logic engine_seed_prog;
  logic key_wants;
  logic key_take;
  logic seed_take;
  logic ingest_free;

  assign frame_writing = frame_active && frame_room && !frame_overflow && !zeroize && !zeroize_seen &&
                         (frame_case == FRAME_WRITE_BOUND || frame_case == FRAME_WRITE_NEW);
  assign ingest_free = !ingest_valid || ingest_ready;
  assign engine_ingest = op == OP_SEED && step == 6'd3;
  assign engine_seed_prog = engine_ingest || (op == OP_DESC && step == 6'd20 && result_code == 8'h00);
  assign key_wants = beat_valid && beat_kind == KIND_DATA && frame_writing && !engine_ingest;
  assign key_take = key_wants && ingest_free;
  assign seed_take = hold_valid && hold_crc_ready && hold_fast && ingest_free && !key_wants && !engine_ingest &&
                     !zeroize && !zeroize_seen && op != OP_SEED;

  // table writes
  logic                    key_meta_write;
  key_meta_t               key_meta_data;
  logic                    seed_meta_write;
  seed_meta_t              seed_meta_data;
  logic                    link_meta_write;
  link_meta_t              link_meta_data;
  logic                    tick_key_step;
  logic                    tick_seed_step;
  logic                    retire_go;
  logic                    withdraw_go;
  logic                    end_act;

  assign retire_go = op == OP_RETIRE && step == 6'd3 && report_room;
  assign withdraw_go = op == OP_TICK && step == 6'd9 && d_withdraw;
  assign end_act = op == OP_END && step == 6'd18;

  always_comb begin
    key_meta_write = 1'b0;
    key_meta_data = km;
    seed_meta_write = 1'b0;
    seed_meta_data = sm;
    link_meta_write = 1'b0;
    link_meta_data = lm;
    case (op)
      OP_INIT: begin
        key_meta_write = 1'b1;
        key_meta_data = '0;
        seed_meta_write = 1'b1;
        seed_meta_data = '0;
        link_meta_write = 1'b1;
        link_meta_data = '0;
      end
      OP_END:
        if (step == 6'd19) begin
          key_meta_write = 1'b1;
          key_meta_data = {KEY_RECEIVING, header_link[LINK_BITS-1:0], found_seed, found_seed_slot, 5'd0};
          seed_meta_write = found_seed;
          seed_meta_data.paired = 1'b1;
          seed_meta_data.pair = frame_slot;
          link_meta_write = 1'b1;
          link_meta_data.keys = lm.keys + 1'b1;
          link_meta_data.ack_valid = 1'b1;
        end else if (step == 6'd22 && !d_length_bad && !d_crc_bad && header_final) begin
          key_meta_write = 1'b1;
          key_meta_data.state = key_state_t'(d_seed_complete ? KEY_READY : KEY_COMPLETE);
        end else if (end_act && end_ok) begin
          link_meta_write = 1'b1;
          if (frame_case == FRAME_REFUSED)
            link_meta_data.refused_valid = 1'b1;
          if ((frame_case == FRAME_NEW_MISSING || frame_case == FRAME_STALE || frame_case == FRAME_ZEROIZED) &&
              d_ack_newer)
            link_meta_data.ack_valid = 1'b1;
        end
      OP_RETIRE:
        if (retire_go && retire_kind != RETIRE_REPORT) begin
          key_meta_write = retire_key_valid;
          key_meta_data = '0;
          seed_meta_write = retire_seed_valid;
          seed_meta_data = '0;
          link_meta_write = 1'b1;
          if (retire_key_valid)
            link_meta_data.keys = lm.keys - 1'b1;
          if (retire_seed_valid)
            link_meta_data.seeds = lm.seeds - 1'b1;
          if (d_raise_last)
            link_meta_data.last_valid = 1'b1;
        end
      OP_TICK:
        if (tick_key_step) begin
          key_meta_write = 1'b1;
          key_meta_data.age = km.age + 1'b1;
        end else if (tick_seed_step) begin
          seed_meta_write = 1'b1;
          seed_meta_data.age = sm.age + 1'b1;
        end
      OP_DONE:
        if (step == 6'd2) begin
          key_meta_write = 1'b1;
          key_meta_data.state = KEY_EMITTING;
          key_meta_data.paired = 1'b0;
          seed_meta_write = 1'b1;
          seed_meta_data = '0;
          link_meta_write = 1'b1;
          link_meta_data.seeds = lm.seeds - 1'b1;
        end
      OP_SCHED:
        if (job_valid) begin
          key_meta_write = 1'b1;
          key_meta_data.state = KEY_RUNNING;
        end
      OP_SEED:
        if (step == 6'd5 && d_crc_good) begin
          seed_meta_write = 1'b1;
          seed_meta_data.state = SEED_COMPLETE;
        end else if (step == 6'd6) begin
          key_meta_write = 1'b1;
          key_meta_data.state = KEY_READY;
        end
      OP_DESC:
        if (step == 6'd20 && result_code == 8'h00) begin
          seed_meta_write = 1'b1;
          seed_meta_data = {SEED_DESCRIBED, target_link[LINK_BITS-1:0], found_key, found_key_slot, 5'd0};
          key_meta_write = found_key;
          key_meta_data.paired = 1'b1;
          key_meta_data.pair = sa;
          link_meta_write = 1'b1;
          link_meta_data.seeds = lm.seeds + 1'b1;
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (key_meta_write)
      key_meta[ka] <= key_meta_data;
    if (seed_meta_write)
      seed_meta[sa] <= seed_meta_data;
    if (link_meta_write)
      link_meta[la] <= link_meta_data;
  end

  always_ff @(posedge clk)
    if (op == OP_END && step == 6'd19) begin
      key_number[ka] <= header_sequence;
      key_bits[ka] <= header_bits;
    end

  // crc tables cleared by a walk over the slots while zeroize or reset is high, one slot
  // a clock, which takes their single write port from the engine and the seed path
  logic                  crc_clear;
  logic [SLOT_WIDTH-1:0] crc_clear_slot = '0;

  assign crc_clear = reset || zeroize;

  always_ff @(posedge clk)
    crc_clear_slot <= crc_clear_slot + 1'b1;

  always_ff @(posedge clk)
    if (op == OP_END && step == 6'd22)
      key_words[ka] <= frame_word;

  always_ff @(posedge clk)
    if (crc_clear)
      key_crc[crc_clear_slot] <= '0;
    else if (op == OP_END && step == 6'd22)
      key_crc[ka] <= frame_crc;

  always_ff @(posedge clk)
    if ((op == OP_END && step == 6'd22 && d_seed_complete) || (op == OP_SEED && step == 6'd6))
      key_stamp[ka] <= ready_count;

  always_ff @(posedge clk)
    if (op == OP_DESC && step == 6'd20 && result_code == 8'h00) begin
      seed_number[sa] <= target_sequence;
      seed_n[sa] <= descriptor_n;
      seed_m[sa] <= descriptor_m;
      seed_expected[sa] <= descriptor_seed_crc;
      seed_last_word[sa] <= words_of(22'(descriptor_n) + 22'(descriptor_m) - 22'd1) - 16'd1;
    end

  // the progress table is written only at the held word's slot. A newly described slot is
  // marked fresh instead, and reads as word 0 with the initial crc until its first write.
  logic [SLOTS-1:0] seed_fresh;
  logic [15:0]      hold_next;
  assign hold_next = seed_fresh[hold_slot] ? 16'd0 : seed_next[hold_slot];

  always_ff @(posedge clk)
    if ((engine_ingest && ingest_free && !zeroize && !zeroize_seen) || seed_take)
      seed_next[hold_slot] <= hold_word + 16'd1;

  always_ff @(posedge clk)
    if (crc_clear)
      seed_crc[crc_clear_slot] <= '0;
    else if ((engine_ingest && ingest_free && !zeroize && !zeroize_seen) || seed_take)
      seed_crc[hold_slot] <= hold_crc;

  always_ff @(posedge clk) begin
    if (retire_go && d_raise_last)
      link_last[la] <= retire_sequence;
    if ((end_act && end_ok && d_ack_newer &&
         (frame_case == FRAME_NEW_MISSING || frame_case == FRAME_STALE || frame_case == FRAME_ZEROIZED)) ||
        (op == OP_END && step == 6'd19 && d_ack_newer))
      link_ack[la] <= header_sequence;
    if (end_act && end_ok && frame_case == FRAME_REFUSED) begin
      link_refused[la] <= header_sequence;
      link_refused_tag[la] <= header_tag;
    end
    if (op == OP_INIT || withdraw_go)
      link_withdrawals[la] <= op == OP_INIT ? '0 : link_withdrawals[la] + 1'b1;
  end

  // counters
  always_ff @(posedge clk) begin
    if (op == OP_INIT || (op == OP_END && step == 6'd22 && !d_length_bad && !d_crc_bad && header_final))
      count_accepted[la] <= op == OP_INIT ? '0 : count_accepted[la] + 32'd1;
    if (op == OP_INIT || (retire_go && retire_kind == RETIRE_BLOCK && retire_code == CODE_EMITTED))
      count_emitted[la] <= op == OP_INIT ? '0 : count_emitted[la] + 32'd1;
    if (op == OP_INIT || (retire_go && retire_kind == RETIRE_BLOCK && retire_code == CODE_EMITTED))
      count_bits[la] <= op == OP_INIT ? '0 : count_bits[la] + 32'(retire_m);
    if (op == OP_INIT || (retire_go && retire_kind == RETIRE_BLOCK && retire_code != CODE_EMITTED))
      count_discarded[la] <= op == OP_INIT ? '0 : count_discarded[la] + 32'd1;
    if (op == OP_INIT || (op == OP_DESC && step == 6'd20 && result_code != 8'h00 && !d_link_bad))
      count_rejected[la] <= op == OP_INIT ? '0 : count_rejected[la] + 32'd1;
  end

  // report queue
  assign report_push = retire_go;

  lutram_fifo #(.WIDTH(LINK_WIDTH + 40), .DEPTH(16)) report_fifo (
    .clk      (clk),
    .reset    (reset),
    .flush    (1'b0),
    .push     (report_push),
    .push_data({retire_link, retire_sequence, retire_code}),
    .pop      (report_valid && report_ready),
    .head     (report_head),
    .count    (report_count)
  );

  assign report_valid = !reset && report_count != '0;
  assign {report_link, report_sequence, report_code} = report_head;

  // stream handshakes
  logic engine_ready;
  assign engine_ready = !reset && op != OP_INIT;

  always_comb begin
    beat_ready = 1'b0;
    if (engine_ready && beat_valid)
      case (beat_kind)
        KIND_DATA:   beat_ready = frame_writing ? key_take : 1'b1;
        KIND_HEADER: beat_ready = op == OP_HEADER && step == 6'd19;
        KIND_END:    beat_ready = (op == OP_END && step == 6'd0) || (op == OP_IDLE && !frame_active);
        default:     beat_ready = 1'b1;
      endcase
  end

  assign seed_ready = engine_ready && !hold_valid;
  // The descriptor is taken once its result is valid, without waiting for
  // descriptor_result_ready: the bridge raises that ready only after the descriptor
  // handshake, so waiting for it here would hold both handshakes forever.
  assign descriptor_ready = engine_ready && op == OP_DESC && step == 6'd21;
  assign reg_ready = engine_ready && op == OP_REG && step == 6'd1;

  // a job starts only in a clock where the sequencer is ready, so a zeroization never
  // meets a request that it would have to hold
  assign job_valid = engine_ready && op == OP_SCHED && step == 6'd21 && job_armed && job_ready &&
                     !ingest_valid && !zeroize && !zeroize_seen;
  assign job_key_slot = ka;
  assign job_seed_slot = sa;
  assign job_n = job_n_held;
  assign job_m = job_m_held;

  // per-step conditions
  assign tick_key_step = op == OP_TICK && step == 6'd2 && d_waiting && !d_expired;
  assign tick_seed_step = op == OP_TICK && step == 6'd6 && d_waiting && !d_expired;

  // load a retirement and call the retire steps
  task automatic call_retire(input retire_kind_t kind, input logic [LINK_WIDTH-1:0] link,
                             input logic [31:0] sequence_number, input logic [7:0] code,
                             input logic key_valid, input logic [SLOT_WIDTH-1:0] key_slot,
                             input logic seed_valid_in, input logic [SLOT_WIDTH-1:0] seed_slot_in,
                             input op_t back_op, input logic [5:0] back_step);
    retire_kind <= kind;
    retire_link <= link;
    retire_sequence <= sequence_number;
    retire_code <= code;
    retire_key_valid <= key_valid;
    retire_key_slot <= key_slot;
    retire_seed_valid <= seed_valid_in;
    return_op <= back_op;
    return_step <= back_step;
    la <= link[LINK_BITS-1:0];
    ka <= key_slot;
    sa <= seed_slot_in;
    op <= OP_RETIRE;
    step <= '0;
  endtask

  // Key and seed words and their crcs are cleared while zeroize is high. The clear shares
  // the flip-flops' own reset input with reset, so it adds no logic in front of D.
  logic wipe;
  assign wipe = reset || zeroize;

  always_ff @(posedge clk)
    if (wipe) begin
      ingest_data <= '0;
      hold_data <= '0;
      hold_crc_base <= '0;
      hold_crc <= '0;
      d_crc <= '0;
      end_crc <= '0;
    end else begin
      if (key_take)
        ingest_data <= beat_data;
      else if (seed_take || (engine_ingest && ingest_free && !zeroize_seen))
        ingest_data <= hold_data;
      if (seed_valid && seed_ready)
        hold_data <= seed_data;
      else if (hold_valid && !hold_checked)
        hold_crc_base <= seed_fresh[hold_slot] ? '1 : seed_crc[hold_slot];
      if (hold_valid && hold_checked && !hold_crc_ready)
        hold_crc <= crc32_word(hold_crc_base, hold_data);
      if (engine_ingest && ingest_free && !zeroize_seen)
        d_crc <= hold_crc;
      if (op == OP_END && step == 6'd0)
        end_crc <= beat_block_crc;
    end

  // frame crc, cleared to its initial value
  always_ff @(posedge clk)
    if (wipe)
      frame_crc <= '1;
    else if (op == OP_HEADER && step == 6'd18)
      frame_crc <= key_crc[ka];
    else if (op == OP_HEADER && step > 6'd18 && !zeroize_seen && !d_link_bad && !found_key)
      frame_crc <= '1;
    else if (key_take)
      frame_crc <= crc32_word(frame_crc, beat_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      op <= OP_INIT;
      step <= '0;
      ka <= '0;
      sa <= '0;
      la <= '0;
      index <= '0;
      target_link <= '0;
      target_sequence <= '0;
      found_key <= 1'b0;
      found_key_slot <= '0;
      found_seed <= 1'b0;
      found_seed_slot <= '0;
      free_key <= 1'b0;
      free_key_slot <= '0;
      free_seed <= 1'b0;
      free_seed_slot <= '0;
      zeroize_seen <= 1'b0;
      discard_scanned <= 1'b0;
      done_pending <= 1'b0;
      done_error_seen <= 1'b0;
      emit_done_pending <= 1'b0;
      emit_lost <= 1'b0;
      emit_cut <= 1'b0;
      emit_wait <= '0;
      tick_pending <= 1'b0;
      grant_pending <= 1'b1;
      schedule_pending <= 1'b0;
      running <= 1'b0;
      orphan <= 1'b0;
      running_slot <= '0;
      running_m <= '0;
      emitting <= 1'b0;
      emitting_slot <= '0;
      emitting_m <= '0;
      ready_count <= '0;
      timeout_ticks <= TIMEOUT_TICKS;
      tick_count <= '0;
      grant_link <= '0;
      key_shared_used <= '0;
      seed_shared_used <= '0;
      keys_free <= 5'd16;
      seeds_free <= 5'd16;
      frames_dropped <= '0;
      frames_other_epoch <= '0;
      seeds_refused <= '0;
      refuse_quiet <= 1'b0;
      refuse_slot <= '0;
      link_credit <= '0;
      link_dirty <= '1;
      link_passed <= '0;
      zeroize_generation <= '0;
      for (int l = 0; l < LINK_TABLE; l++)
        credit_age[l] <= '0;
      seed_fresh <= '0;
      d_stale <= 1'b0;
      d_refused <= 1'b0;
      d_credit <= 1'b0;
      d_link_bad <= 1'b0;
      d_other_epoch <= 1'b0;
      d_bits_bad <= 1'b0;
      d_factor_bad <= 1'b0;
      d_receiving <= 1'b0;
      d_bits_match <= 1'b0;
      d_offset_match <= 1'b0;
      d_ack_newer <= 1'b0;
      d_last_newer <= 1'b0;
      d_paired <= 1'b0;
      d_pair <= '0;
      d_length_bad <= 1'b0;
      d_crc_bad <= 1'b0;
      d_seed_complete <= 1'b0;
      d_seed_room <= 1'b0;
      d_key_open <= 1'b0;
      d_held <= 1'b0;
      d_order <= 1'b0;
      d_last_good <= 1'b0;
      d_waiting <= 1'b0;
      d_expired <= 1'b0;
      d_crc_good <= 1'b0;
      d_raise_last <= 1'b0;
      d_key_shared <= 1'b0;
      d_seed_shared <= 1'b0;
      d_withdraw <= 1'b0;
      best_valid <= 1'b0;
      best_slot <= '0;
      best_age <= '0;
      candidate_valid <= 1'b0;
      candidate_slot <= '0;
      candidate_age <= '0;
      job_armed <= 1'b0;
      job_n_held <= '0;
      job_m_held <= '0;
      result_code <= '0;
      header_link <= '0;
      header_sequence <= '0;
      header_generation <= '0;
      header_tag <= '0;
      header_offset <= '0;
      header_bits <= '0;
      header_final <= 1'b0;
      frame_active <= 1'b0;
      frame_case <= FRAME_DROP;
      frame_code <= '0;
      frame_slot <= '0;
      frame_word <= '0;
      frame_limit <= '0;
      frame_room <= 1'b0;
      frame_overflow <= 1'b0;
      end_ok <= 1'b0;
      retire_kind <= RETIRE_REPORT;
      retire_link <= '0;
      retire_sequence <= '0;
      retire_code <= '0;
      retire_key_valid <= 1'b0;
      retire_key_slot <= '0;
      retire_seed_valid <= 1'b0;
      retire_m <= '0;
      return_op <= OP_IDLE;
      return_step <= '0;
      hold_valid <= 1'b0;
      hold_checked <= 1'b0;
      hold_fast <= 1'b0;
      hold_link <= '0;
      hold_sequence <= '0;
      hold_slot <= '0;
      hold_word <= '0;
      hold_last <= 1'b0;
      hold_abort <= 1'b0;
      hold_crc_ready <= 1'b0;
      descriptor_result_valid <= 1'b0;
      descriptor_result_accepted <= 1'b0;
      descriptor_result_slot <= '0;
      descriptor_result_code <= '0;
      ingest_valid <= 1'b0;
      ingest_seed <= 1'b0;
      ingest_slot <= '0;
      ingest_word <= '0;
      emit_valid <= 1'b0;
      emit_link <= '0;
      emit_sequence <= '0;
      emit_n <= '0;
      emit_m <= '0;
      reg_read_valid <= 1'b0;
      reg_read_data <= '0;
      control_word <= '0;
    end else begin
      reg_read_valid <= 1'b0;

      // pulses and timer
      if (done_valid) begin
        done_pending <= 1'b1;
        done_error_seen <= done_error;
      end
      if (emit_done)
        emit_done_pending <= 1'b1;
      tick_count <= tick_count + 1'b1;

      // a credit beat taken clears its link's mark, unless it is marked again below
      if (!credit_valid && link_dirty[credit_pointer] && op != OP_INIT)
        link_dirty[credit_pointer] <= 1'b0;
      if (tick_count == '1) begin
        tick_pending <= 1'b1;
        link_dirty <= '1;
      end

      // A beat taken just before a clk_mem reset is flushed with port A's table, and the
      // crossing is not ready during the flush, so every link is sent again after it.
      if (!credit_ready)
        link_dirty <= '1;
      if (emit_valid && emit_ready)
        emit_valid <= 1'b0;
      if (zeroize_seen && emitting && !emit_done_pending && !emit_lost) begin
        emit_wait <= emit_wait + 1'b1;
        if (emit_wait == '1)
          emit_lost <= 1'b1;
      end else
        emit_wait <= '0;

      // seed beat: held, then checked against its slot a clock later
      if (seed_valid && seed_ready) begin
        hold_valid <= 1'b1;
        hold_checked <= 1'b0;
        hold_crc_ready <= 1'b0;
        hold_link <= seed_link;
        hold_sequence <= seed_sequence;
        hold_slot <= seed_slot;
        hold_word <= seed_word;
        hold_last <= seed_last;
        hold_abort <= seed_abort;
      end else if (hold_valid && !hold_checked) begin
        hold_checked <= 1'b1;
        hold_crc_ready <= 1'b0;
        hold_fast <= !hold_abort && !hold_last && hold_link < LINK_WIDTH'(LINK_COUNT) &&
                     hold_meta.state == SEED_DESCRIBED &&
                     {{(LINK_WIDTH-LINK_BITS){1'b0}}, hold_meta.link} == hold_link &&
                     seed_number[hold_slot] == hold_sequence &&
                     hold_word == hold_next && hold_word != seed_last_word[hold_slot];
      end
      if (hold_valid && hold_checked && !hold_crc_ready) begin
        hold_crc_ready <= 1'b1;
      end

      // a check made while the engine writes the seed tables is made again
      if (seed_meta_write || engine_seed_prog) begin
        hold_checked <= 1'b0;
        hold_crc_ready <= 1'b0;
      end
      if (zeroize_seen && hold_valid && op != OP_SEED)
        hold_valid <= 1'b0;

      // ingest register
      if (ingest_valid && ingest_ready)
        ingest_valid <= 1'b0;
      if (key_take) begin
        ingest_valid <= 1'b1;
        ingest_seed <= 1'b0;
        ingest_slot <= frame_slot;
        ingest_word <= frame_word;
        frame_word <= frame_word + 16'd1;
        frame_room <= frame_word + 16'd1 != frame_limit;
      end else if (beat_valid && beat_ready && beat_kind == KIND_DATA && frame_active && !frame_room &&
                   (frame_case == FRAME_WRITE_BOUND || frame_case == FRAME_WRITE_NEW))
        frame_overflow <= 1'b1;
      if ((engine_ingest && ingest_free && !zeroize && !zeroize_seen) || seed_take)
        seed_fresh[hold_slot] <= 1'b0;
      if (op == OP_DESC && step == 6'd20 && result_code == 8'h00)
        seed_fresh[sa] <= 1'b1;
      if (seed_take) begin
        ingest_valid <= 1'b1;
        ingest_seed <= 1'b1;
        ingest_slot <= hold_slot;
        ingest_word <= hold_word;
        hold_valid <= 1'b0;
        refuse_quiet <= 1'b0;
      end

      case (op)
        OP_INIT: begin
          ka <= ka + 1'b1;
          sa <= sa + 1'b1;
          la <= la + 1'b1;
          if (ka == 4'(SLOTS - 1)) begin
            epoch <= epoch + 1'b1;
            op <= OP_IDLE;
            ka <= '0;
            sa <= '0;
            la <= '0;
          end
        end

        OP_IDLE: begin
          step <= '0;
          found_key <= 1'b0;
          found_seed <= 1'b0;
          free_key <= 1'b0;
          free_seed <= 1'b0;
          ka <= '0;
          sa <= '0;
          index <= '0;
          if (zeroize && !zeroize_seen) begin
            op <= OP_ZEROIZE;
            zeroize_seen <= 1'b1;
            link_credit <= '0;
            link_dirty <= '1;
            link_passed <= '0;
            zeroize_generation <= zeroize_generation + 1'b1;
            for (int l = 0; l < LINK_TABLE; l++)
              credit_age[l] <= '0;
            if (frame_case == FRAME_WRITE_BOUND || frame_case == FRAME_MISMATCH)
              frame_case <= FRAME_DROP;
            else if (frame_case == FRAME_WRITE_NEW || frame_case == FRAME_NEW_MISSING ||
                     frame_case == FRAME_REFUSED)
              frame_case <= FRAME_ZEROIZED;
          end else if (!zeroize && zeroize_seen) begin
            zeroize_seen <= 1'b0;
            discard_scanned <= 1'b0;
            grant_pending <= 1'b1;
            schedule_pending <= 1'b1;
          end else if (done_pending)
            op <= OP_DONE;
          else if (emit_done_pending || emit_lost)
            op <= OP_EMIT_DONE;
          else if (tick_pending && !zeroize_seen)
            op <= OP_TICK;
          else if (beat_offered && beat_kind == KIND_HEADER) begin
            if (frame_active) begin
              // an end beat went missing, so the frame is closed as failed
              op <= OP_END;
              step <= 6'd17;
              end_ok <= 1'b0;
              la <= header_link[LINK_BITS-1:0];
              ka <= frame_slot;
            end else
              op <= OP_HEADER;
          end else if (beat_offered && beat_kind == KIND_END && frame_active)
            op <= OP_END;
          else if (hold_valid && hold_crc_ready && !hold_fast && !zeroize_seen)
            op <= OP_SEED;
          else if (descriptor_valid)
            op <= OP_DESC;
          else if (reg_valid)
            op <= OP_REG;
          else if (grant_pending && !zeroize_seen) begin
            grant_pending <= 1'b0;
            op <= OP_GRANT;
            la <= grant_link;
          end else if (schedule_pending && !zeroize && !zeroize_seen && !running && !orphan &&
                       !emitting && !emit_valid) begin
            schedule_pending <= 1'b0;
            op <= OP_SCHED;
          end
        end

        // every bound key slot, seed slot and descriptor is discarded
        OP_ZEROIZE:
          case (step)
            6'd0: begin
              ka <= '0;
              sa <= '0;
              index <= '0;
              step <= 6'd1;
            end
            6'd1: begin
              step <= 6'd2;
              if (!index[4] && km.state != KEY_FREE && km.state != KEY_EMITTING)
                call_retire(RETIRE_BLOCK, {{(LINK_WIDTH-LINK_BITS){1'b0}}, km.link}, key_number[ka],
                            CODE_ZEROIZED, 1'b1, ka, km.paired, km.pair, OP_ZEROIZE, 6'd2);
              else if (index[4] && sm.state != SEED_FREE)
                call_retire(RETIRE_DESCRIPTOR, {{(LINK_WIDTH-LINK_BITS){1'b0}}, sm.link}, seed_number[sa],
                            CODE_ZEROIZED | CODE_DESCRIPTOR_BIT, 1'b0, ka, 1'b1, sa, OP_ZEROIZE, 6'd2);
            end
            default: begin
              index <= index + 1'b1;
              ka <= 4'(index + 1'b1);
              sa <= 4'(index + 1'b1);
              step <= 6'd1;
              if (index == 5'd31) begin
                discard_scanned <= 1'b1;
                key_shared_used <= '0;
                op <= OP_IDLE;
              end
            end
          endcase

        OP_DONE:
          case (step)
            6'd0: begin
              ka <= running_slot;
              done_pending <= 1'b0;
              step <= 6'd1;
              if (orphan || !running) begin
                orphan <= 1'b0;
                op <= OP_IDLE;
              end
            end
            6'd1: begin
              running <= 1'b0;
              if (done_error_seen || zeroize || zeroize_seen)
                call_retire(RETIRE_BLOCK, {{(LINK_WIDTH-LINK_BITS){1'b0}}, km.link}, key_number[ka],
                            done_error_seen ? CODE_PARITY : CODE_ZEROIZED, 1'b1, ka, km.paired, km.pair,
                            OP_IDLE, 6'd0);
              else begin
                sa <= km.pair;
                la <= km.link;
                step <= 6'd2;
              end
            end
            default: begin
              // the seed is no longer needed once the job is done
              seeds_free <= seeds_free + 1'b1;
              if (lm.seeds >= 5'd2)
                seed_shared_used <= seed_shared_used - 1'b1;
              emitting <= 1'b1;
              emitting_slot <= ka;
              emitting_m <= running_m;
              emit_valid <= 1'b1;
              emit_link <= {{(LINK_WIDTH-LINK_BITS){1'b0}}, km.link};
              emit_sequence <= key_number[ka];
              emit_n <= key_bits[ka];
              emit_m <= running_m;
              op <= OP_IDLE;
            end
          endcase

        // an emission cut by a clk_mem reset never ends, so while zeroized its block is
        // retired as zeroized after a wait longer than any block's transmission
        OP_EMIT_DONE:
          if (step == 6'd0) begin
            ka <= emitting_slot;
            emit_cut <= !emit_done_pending;
            emit_done_pending <= 1'b0;
            emit_lost <= 1'b0;
            step <= 6'd1;
            if (!emitting)
              op <= OP_IDLE;
          end else begin
            retire_m <= emitting_m;
            call_retire(RETIRE_BLOCK, {{(LINK_WIDTH-LINK_BITS){1'b0}}, km.link}, key_number[ka],
                        emit_cut ? CODE_ZEROIZED : CODE_EMITTED, 1'b1, ka, 1'b0, sa, OP_IDLE, 6'd0);
          end

        // key slots: 1 evaluates, 2 acts, 3 moves on. Seed slots: 4 reads the pair, 5
        // evaluates, 6 acts, 7 moves on. Credits: 8 evaluates and 9 acts, link by link
        OP_TICK:
          case (step)
            6'd0: begin
              ka <= '0;
              index <= '0;
              step <= 6'd1;
            end
            6'd1: begin
              d_waiting <= km.state == KEY_RECEIVING || km.state == KEY_COMPLETE;
              d_expired <= km.age >= timeout_ticks;
              d_receiving <= km.state == KEY_RECEIVING;
              step <= 6'd2;
            end
            6'd2: begin
              step <= 6'd3;
              if (d_waiting && d_expired)
                call_retire(RETIRE_BLOCK, {{(LINK_WIDTH-LINK_BITS){1'b0}}, km.link}, key_number[ka],
                            d_receiving ? CODE_FRAME_TIMEOUT : CODE_SEED_TIMEOUT,
                            1'b1, ka, km.paired, km.pair, OP_TICK, 6'd3);
            end
            6'd3: begin
              index <= index + 1'b1;
              ka <= 4'(index + 1'b1);
              step <= 6'd1;
              if (index == 5'd15) begin
                index <= '0;
                sa <= '0;
                step <= 6'd4;
              end
            end
            6'd4: begin
              ka <= sm.pair;
              step <= 6'd5;
            end
            6'd5: begin
              d_waiting <= sm.state != SEED_FREE &&
                           !(sm.paired && (km.state == KEY_READY || km.state == KEY_RUNNING ||
                                           km.state == KEY_EMITTING));
              d_expired <= sm.age >= timeout_ticks;
              step <= 6'd6;
            end
            6'd6: begin
              step <= 6'd7;
              if (d_waiting && d_expired)
                call_retire(retire_kind_t'(sm.paired ? RETIRE_BLOCK : RETIRE_DESCRIPTOR),
                            {{(LINK_WIDTH-LINK_BITS){1'b0}}, sm.link}, seed_number[sa],
                            sm.paired ? CODE_SEED_TIMEOUT : CODE_SEED_TIMEOUT | CODE_DESCRIPTOR_BIT,
                            sm.paired, sm.pair, 1'b1, sa, OP_TICK, 6'd7);
            end
            6'd7: begin
              index <= index + 1'b1;
              sa <= 4'(index + 1'b1);
              step <= 6'd4;
              if (index == 5'd15) begin
                la <= '0;
                step <= 6'd8;
              end
            end

            // A shared credit is withdrawn at the second tick after its grant, but never
            // under a first frame that its header has classified as binding. Such a credit
            // stays due and is used at the frame's end beat or withdrawn at the next tick.
            6'd8: begin
              d_withdraw <= link_credit[la] && lm.keys != '0 && credit_age[la] != '0 &&
                            !(frame_active && frame_case == FRAME_WRITE_NEW &&
                              header_link[LINK_BITS-1:0] == la);
              step <= 6'd9;
            end
            default: begin
              if (withdraw_go) begin
                link_credit[la] <= 1'b0;
                link_dirty[la] <= 1'b1;
                link_passed[la] <= 1'b1;
                key_shared_used <= key_shared_used - 1'b1;
                grant_pending <= 1'b1;
              end else if (link_credit[la] && credit_age[la] != 2'd2)
                credit_age[la] <= credit_age[la] + 1'b1;
              la <= la + 1'b1;
              step <= 6'd8;
              if (la == LINK_BITS'(LINK_COUNT - 1)) begin
                tick_pending <= 1'b0;
                op <= OP_IDLE;
              end
            end
          endcase

        OP_HEADER:
          if (step == 6'd0) begin
            header_link <= kf_link;
            header_sequence <= kf_sequence;
            header_generation <= kf_generation - zeroize_generation[6:0];
            header_tag <= kf_generation;
            header_offset <= kf_offset;
            header_bits <= kf_block_bits;
            header_final <= kf_final;
            target_link <= kf_link;
            target_sequence <= kf_sequence;
            la <= kf_link[LINK_BITS-1:0];
            d_link_bad <= kf_link >= LINK_WIDTH'(LINK_COUNT);
            d_other_epoch <= kf_epoch != epoch[7:0];
            d_bits_bad <= kf_block_bits == '0 || kf_block_bits > LENGTH_WIDTH'(MAX_BLOCK_BITS);
            step <= 6'd1;
          end else if (step <= 6'd16) begin
            if (scan_key_hit) begin
              found_key <= 1'b1;
              found_key_slot <= ka;
            end
            if (km.state == KEY_FREE && !free_key) begin
              free_key <= 1'b1;
              free_key_slot <= ka;
            end
            if (scan_seed_hit)
              found_seed <= 1'b1;
            ka <= ka + 1'b1;
            sa <= sa + 1'b1;
            step <= step + 1'b1;
          end else if (step == 6'd17) begin
            ka <= found_key_slot;
            d_stale <= lm.last_valid && !newer_last && !found_seed;
            // Only the refused transmission's own frames are dropped. A later frame of the block
            // under another tag follows a first frame sent again and lost, so the block is
            // retired as a missing frame and the sender learns of it.
            d_refused <= lm.refused_valid && link_refused[la] == header_sequence &&
                         link_refused_tag[la] == header_tag;
            d_credit <= link_credit[la] && header_generation == link_withdrawals[la][6:0];
            step <= 6'd18;
          end else if (step == 6'd18) begin
            d_receiving <= km.state == KEY_RECEIVING;
            d_bits_match <= key_bits[ka] == header_bits;
            d_offset_match <= header_offset[4:0] == '0 && 16'(header_offset >> 5) == key_words[ka];
            frame_word <= key_words[ka];
            step <= 6'd19;
          end else if (!beat_valid) begin
            // A zeroization that rose during the header's steps has withdrawn the header beat
            // and may offer another frame's in its place, so neither is taken and no frame opens.
            op <= OP_IDLE;
          end else begin
            frame_active <= 1'b1;
            frame_overflow <= 1'b0;
            frame_code <= CODE_MISSING_FRAME;
            frame_slot <= found_key ? found_key_slot : free_key_slot;
            frame_limit <= words_of(22'(header_bits));
            frame_room <= 1'b1;
            op <= OP_IDLE;
            // a frame of an ended epoch is never acknowledged, also while zeroized
            if (d_other_epoch)
              frame_case <= FRAME_OTHER_EPOCH;
            else if (zeroize_seen)
              frame_case <= FRAME_ZEROIZED;
            else if (d_link_bad)
              frame_case <= FRAME_DROP;
            else if (found_key) begin
              if (!d_receiving)
                frame_case <= FRAME_EXTRA;
              else if (!d_bits_match) begin
                frame_case <= FRAME_MISMATCH;
                frame_code <= CODE_LENGTH;
              end else if (!d_offset_match)
                frame_case <= FRAME_MISMATCH;
              else begin
                frame_case <= FRAME_WRITE_BOUND;
                frame_room <= frame_word != words_of(22'(header_bits));
              end
            end else begin
              frame_word <= '0;
              if (d_stale)
                frame_case <= FRAME_STALE;
              else if (header_offset != '0)
                frame_case <= frame_case_t'(d_refused ? FRAME_DROP : FRAME_NEW_MISSING);
              else if (d_bits_bad) begin
                frame_case <= FRAME_NEW_MISSING;
                frame_code <= CODE_LENGTH;
              end else if (!d_credit || !free_key)
                frame_case <= FRAME_REFUSED;
              else
                frame_case <= FRAME_WRITE_NEW;
            end
          end

        // steps 1 to 16 look for the block's seed slot when a new block may bind
        OP_END:
          case (step)
            6'd0: begin
              end_ok <= beat_kind == KIND_END && beat_frame_ok;
              la <= header_link[LINK_BITS-1:0];
              target_link <= header_link;
              target_sequence <= header_sequence;
              found_seed <= 1'b0;
              ka <= frame_slot;
              sa <= '0;
              step <= 6'd1;
            end
            6'd17: begin
              ka <= frame_slot;
              sa <= found_seed_slot;
              d_ack_newer <= !lm.ack_valid || newer_ack;
              d_last_newer <= !lm.last_valid || newer_last;
              step <= 6'd18;
            end
            6'd18: begin
              frame_active <= 1'b0;
              op <= OP_IDLE;
              if (!end_ok) begin
                if (frame_case == FRAME_WRITE_BOUND)
                  call_retire(RETIRE_BLOCK, header_link, header_sequence, CODE_FRAME_ERROR, 1'b1, ka,
                              km.paired, km.pair, OP_IDLE, 6'd0);
                else
                  frames_dropped <= frames_dropped + 1'b1;
              end else
                case (frame_case)
                  FRAME_WRITE_BOUND: begin
                    frame_active <= 1'b1;
                    op <= OP_END;
                    step <= 6'd20;
                  end
                  FRAME_WRITE_NEW: begin
                    frame_active <= 1'b1;
                    op <= OP_END;
                    step <= 6'd19;
                  end
                  FRAME_MISMATCH:
                    call_retire(RETIRE_BLOCK, header_link, header_sequence, frame_code, 1'b1, ka,
                                km.paired, km.pair, OP_IDLE, 6'd0);
                  FRAME_NEW_MISSING: begin
                    if (d_ack_newer)
                      link_dirty[la] <= 1'b1;
                    call_retire(RETIRE_BLOCK, header_link, header_sequence, frame_code, 1'b0, ka,
                                found_seed, found_seed_slot, OP_IDLE, 6'd0);
                  end
                  FRAME_STALE: begin
                    if (d_ack_newer)
                      link_dirty[la] <= 1'b1;
                    if (header_offset == '0)
                      call_retire(RETIRE_REPORT, header_link, header_sequence, CODE_STALE_KEY, 1'b0, ka,
                                  1'b0, sa, OP_IDLE, 6'd0);
                  end
                  FRAME_ZEROIZED: begin
                    if (d_ack_newer)
                      link_dirty[la] <= 1'b1;
                    if (d_ack_newer && d_last_newer)
                      call_retire(RETIRE_BLOCK, header_link, header_sequence, CODE_ZEROIZED, 1'b0, ka,
                                  1'b0, sa, OP_IDLE, 6'd0);
                  end
                  FRAME_REFUSED: ;
                  FRAME_OTHER_EPOCH:
                    frames_other_epoch <= frames_other_epoch + 1'b1;
                  default:
                    frames_dropped <= frames_dropped + 1'b1;
                endcase
            end
            6'd19: begin
              link_credit[la] <= 1'b0;
              link_dirty[la] <= 1'b1;
              keys_free <= keys_free - 1'b1;
              grant_pending <= 1'b1;
              step <= 6'd20;
            end
            6'd20: begin
              sa <= km.pair;
              d_paired <= km.paired;
              step <= 6'd21;
            end
            6'd21: begin
              d_length_bad <= frame_overflow || (d_paired && seed_n[sa] != header_bits) ||
                              (header_final && frame_word != frame_limit);
              d_crc_bad <= header_final && ~frame_crc != end_crc;
              d_seed_complete <= d_paired && sm.state == SEED_COMPLETE;
              step <= 6'd22;
            end
            6'd22: begin
              frame_active <= 1'b0;
              op <= OP_IDLE;
              if (d_length_bad || d_crc_bad)
                call_retire(RETIRE_BLOCK, header_link, header_sequence,
                            d_length_bad ? CODE_LENGTH : CODE_BLOCK_CRC, 1'b1, ka, d_paired, sa, OP_IDLE, 6'd0);
              else if (header_final) begin
                if (d_seed_complete) begin
                  ready_count <= ready_count + 1'b1;
                  schedule_pending <= 1'b1;
                end
                call_retire(RETIRE_REPORT, header_link, header_sequence, CODE_ACCEPTED, 1'b0, ka,
                            1'b0, sa, OP_IDLE, 6'd0);
              end
            end
            default: begin
              if (scan_seed_hit) begin
                found_seed <= 1'b1;
                found_seed_slot <= sa;
              end
              sa <= sa + 1'b1;
              step <= step + 1'b1;
            end
          endcase

        // a seed beat that the data path does not take
        OP_SEED:
          case (step)
            6'd0: begin
              sa <= hold_slot;
              step <= 6'd1;
            end
            6'd1: begin
              ka <= sm.pair;
              d_held <= sm.state == SEED_DESCRIBED && hold_link < LINK_WIDTH'(LINK_COUNT) &&
                        {{(LINK_WIDTH-LINK_BITS){1'b0}}, sm.link} == hold_link && seed_number[sa] == hold_sequence;
              d_order <= hold_word == hold_next;
              d_last_good <= hold_last == (hold_word == seed_last_word[sa]);
              d_paired <= sm.paired;
              d_pair <= sm.pair;
              step <= 6'd2;
            end
            6'd2: begin
              op <= OP_IDLE;
              if (hold_abort || !d_held || !d_order || !d_last_good)
                hold_valid <= 1'b0;
              if (hold_abort) begin
                if (d_held)
                  call_retire(retire_kind_t'(d_paired ? RETIRE_BLOCK : RETIRE_DESCRIPTOR), hold_link, hold_sequence,
                              d_paired ? CODE_SEED_ABORT : CODE_SEED_ABORT | CODE_DESCRIPTOR_BIT,
                              d_paired, d_pair, 1'b1, sa, OP_IDLE, 6'd0);
              end else if (!d_held || !d_order) begin
                // refused, reported once for a run of beats to the same slot. A word out of
                // order is one left from an earlier descriptor of the same block, because the
                // bridge passes a reservation's words only in order.
                seeds_refused <= seeds_refused + 1'b1;
                refuse_quiet <= 1'b1;
                refuse_slot <= hold_slot;
                if (!(refuse_quiet && refuse_slot == hold_slot))
                  call_retire(RETIRE_REPORT, hold_link, hold_sequence, CODE_SEED_REFUSED, 1'b0, ka,
                              1'b0, sa, OP_IDLE, 6'd0);
              end else if (!d_last_good)
                call_retire(retire_kind_t'(d_paired ? RETIRE_BLOCK : RETIRE_DESCRIPTOR), hold_link, hold_sequence,
                            d_paired ? CODE_SEED_ORDER : CODE_SEED_ORDER | CODE_DESCRIPTOR_BIT,
                            d_paired, d_pair, 1'b1, sa, OP_IDLE, 6'd0);
              else begin
                op <= OP_SEED;
                step <= 6'd3;
              end
            end
            6'd3:
              if (zeroize || zeroize_seen) begin
                hold_valid <= 1'b0;
                op <= OP_IDLE;
              end else if (ingest_free) begin
                ingest_valid <= 1'b1;
                ingest_seed <= 1'b1;
                ingest_slot <= hold_slot;
                ingest_word <= hold_word;
                hold_valid <= 1'b0;
                refuse_quiet <= 1'b0;
                op <= op_t'(hold_last ? OP_SEED : OP_IDLE);
                step <= 6'd4;
              end
            6'd4: begin
              d_crc_good <= ~d_crc == seed_expected[sa];
              step <= 6'd5;
            end
            6'd5: begin
              op <= OP_IDLE;
              if (!d_crc_good)
                call_retire(retire_kind_t'(d_paired ? RETIRE_BLOCK : RETIRE_DESCRIPTOR), hold_link, hold_sequence,
                            d_paired ? CODE_SEED_CRC : CODE_SEED_CRC | CODE_DESCRIPTOR_BIT,
                            d_paired, d_pair, 1'b1, sa, OP_IDLE, 6'd0);
              else if (d_paired && km.state == KEY_COMPLETE) begin
                op <= OP_SEED;
                step <= 6'd6;
              end
            end
            default: begin
              ready_count <= ready_count + 1'b1;
              schedule_pending <= 1'b1;
              op <= OP_IDLE;
            end
          endcase

        OP_DESC:
          case (step)
            6'd0: begin
              target_link <= descriptor_link;
              target_sequence <= descriptor_sequence;
              la <= descriptor_link[LINK_BITS-1:0];
              d_link_bad <= descriptor_link >= LINK_WIDTH'(LINK_COUNT);
              d_factor_bad <= descriptor_bad_factor || descriptor_m == '0 || descriptor_m > descriptor_n;
              d_bits_bad <= descriptor_n == '0 || descriptor_n > LENGTH_WIDTH'(MAX_BLOCK_BITS);
              step <= 6'd1;
            end
            6'd17: begin
              ka <= found_key_slot;
              sa <= free_seed_slot;
              d_stale <= lm.last_valid && !newer_last && !found_key;
              d_seed_room <= (lm.seeds == '0 || seed_shared_used < 6'(SHARED_SEED)) && free_seed;
              step <= 6'd18;
            end
            6'd18: begin
              d_key_open <= km.state == KEY_RECEIVING || km.state == KEY_COMPLETE;
              d_bits_match <= key_bits[ka] == descriptor_n;
              step <= 6'd19;
            end
            6'd19: begin
              if (zeroize_seen)
                result_code <= RESULT_ZEROIZED;
              else if (d_link_bad)
                result_code <= RESULT_BAD_LINK;
              else if (d_factor_bad)
                result_code <= RESULT_BAD_FACTOR;
              else if (d_bits_bad)
                result_code <= RESULT_LENGTH;
              else if (found_seed || (found_key && !d_key_open))
                result_code <= RESULT_DUPLICATE;
              else if (d_stale)
                result_code <= RESULT_STALE;
              else if (found_key && !d_bits_match)
                result_code <= RESULT_LENGTH;
              else if (!d_seed_room)
                result_code <= RESULT_NO_SLOT;
              else
                result_code <= 8'h00;
              step <= 6'd20;
            end
            6'd20: begin
              descriptor_result_valid <= 1'b1;
              descriptor_result_accepted <= result_code == 8'h00;
              descriptor_result_slot <= sa;
              descriptor_result_code <= result_code;
              if (result_code == 8'h00) begin
                seeds_free <= seeds_free - 1'b1;
                if (lm.seeds != '0)
                  seed_shared_used <= seed_shared_used + 1'b1;
              end
              step <= 6'd21;
            end
            6'd21:
              if (descriptor_result_ready) begin
                descriptor_result_valid <= 1'b0;
                op <= OP_IDLE;
                // a length that differs from the bound key's discards the block
                if (result_code == RESULT_LENGTH && found_key && !d_bits_bad)
                  call_retire(RETIRE_BLOCK, target_link, target_sequence, CODE_LENGTH, 1'b1, ka,
                              1'b0, sa, OP_IDLE, 6'd0);
              end
            default: begin
              if (scan_key_hit) begin
                found_key <= 1'b1;
                found_key_slot <= ka;
              end
              if (scan_seed_hit)
                found_seed <= 1'b1;
              if (sm.state == SEED_FREE && !free_seed) begin
                free_seed <= 1'b1;
                free_seed_slot <= sa;
              end
              ka <= ka + 1'b1;
              sa <= sa + 1'b1;
              step <= step + 1'b1;
            end
          endcase

        // One link a clock, and the shared count is a register, so each decision sees the
        // last grant. A link whose shared credit was withdrawn is passed over until one of its
        // key slots is freed, so that the links that send get the shared slots first.
        OP_GRANT: begin
          if (!link_credit[la] && !zeroize_seen &&
              (lm.keys == '0 || (key_shared_used < 6'(SHARED_KEY) && !link_passed[la]))) begin
            link_credit[la] <= 1'b1;
            link_dirty[la] <= 1'b1;
            credit_age[la] <= '0;
            grant_link <= la == LINK_BITS'(LINK_COUNT - 1) ? '0 : la + 1'b1;
            if (lm.keys != '0)
              key_shared_used <= key_shared_used + 1'b1;
          end
          la <= la == LINK_BITS'(LINK_COUNT - 1) ? '0 : la + 1'b1;
          step <= step + 1'b1;
          if (step == 6'(LINK_COUNT - 1))
            op <= OP_IDLE;
        end

        // steps 1 to 17 find the block that has been ready longest, 18 to 21 start it
        OP_SCHED:
          case (step)
            6'd0: begin
              ka <= '0;
              best_valid <= 1'b0;
              candidate_valid <= 1'b0;
              step <= 6'd1;
            end
            6'd18: begin
              ka <= best_slot;
              step <= best_valid ? 6'd19 : 6'd0;
              if (!best_valid)
                op <= OP_IDLE;
            end
            6'd19: begin
              sa <= km.pair;
              job_n_held <= key_bits[ka];
              job_armed <= km.state == KEY_READY;
              step <= 6'd20;
            end
            6'd20: begin
              job_m_held <= seed_m[sa];
              step <= 6'd21;
            end
            6'd21: begin
              op <= OP_IDLE;
              if (job_valid) begin
                running <= 1'b1;
                running_slot <= ka;
                running_m <= job_m_held;
              end else
                schedule_pending <= 1'b1;
            end
            default: begin
              candidate_valid <= step <= 6'd16 && km.state == KEY_READY;
              candidate_slot <= ka;
              candidate_age <= ready_count - key_stamp[ka];
              if (candidate_valid && (!best_valid || candidate_age > best_age)) begin
                best_valid <= 1'b1;
                best_slot <= candidate_slot;
                best_age <= candidate_age;
              end
              ka <= ka + 1'b1;
              step <= step + 1'b1;
            end
          endcase

        OP_REG:
          if (step == 6'd0) begin
            la <= reg_address[LINK_BITS+4:5];
            step <= 6'd1;
          end else begin
            op <= OP_IDLE;
            if (reg_write) begin
              if (reg_address == 16'h1000)
                control_word <= reg_write_data[7:0];
              if (reg_address == 16'h100C && reg_write_data[4:0] != '0)
                timeout_ticks <= reg_write_data[4:0];
            end else begin
              reg_read_valid <= 1'b1;
              reg_read_data <= '0;
              if (reg_address[15:9] == 7'h09 && reg_address[8:5] < 4'(LINK_COUNT))
                case (reg_address[4:2])
                  3'd0: reg_read_data <= count_accepted[la];
                  3'd1: reg_read_data <= count_emitted[la];
                  3'd2: reg_read_data <= count_discarded[la];
                  3'd3: reg_read_data <= count_bits[la];
                  3'd4: reg_read_data <= count_rejected[la];
                  3'd5: reg_read_data <= link_last[la];
                  3'd6: reg_read_data <= {6'd0, zeroize_generation + link_withdrawals[la], lm.seeds, lm.keys,
                                          link_credit[la], lm.last_valid};
                  default: reg_read_data <= link_ack[la];
                endcase
              else
                case (reg_address)
                  16'h1000: reg_read_data <= {24'd0, control_word};
                  16'h1004: reg_read_data <= status_word;
                  16'h1008: reg_read_data <= {11'd0, seeds_free, 3'd0, keys_free, 3'd0,
                                              emitting || emit_valid, running, output_cleared,
                                              discard_scanned, zeroize_seen};
                  16'h100C: reg_read_data <= {27'd0, timeout_ticks};
                  16'h1010: reg_read_data <= frames_dropped;
                  16'h1014: reg_read_data <= seeds_refused;
                  16'h1018: reg_read_data <= conflict_stalls;
                  16'h101C: reg_read_data <= perf_job_clocks;
                  16'h1020: reg_read_data <= frames_other_epoch;
                  default: ;
                endcase
            end
          end

        // steps 0 and 1 wait for the sequence comparison, 2 reads the link, 3 writes
        // everything once the report fits
        OP_RETIRE:
          case (step)
            6'd0, 6'd1:
              step <= step + 1'b1;
            6'd2: begin
              d_raise_last <= retire_kind == RETIRE_BLOCK && (!lm.last_valid || newer_last);
              d_key_shared <= retire_key_valid && (lm.keys[4:1] != '0 || (lm.keys[0] && link_credit[la]));
              d_seed_shared <= retire_seed_valid && lm.seeds >= 5'd2;
              step <= 6'd3;
            end
            default:
              if (report_room) begin
                op <= return_op;
                step <= return_step;
                if (retire_kind != RETIRE_REPORT) begin
                  if (retire_key_valid) begin
                    keys_free <= keys_free + 1'b1;
                    grant_pending <= 1'b1;
                    link_passed[la] <= 1'b0;
                    if (d_key_shared)
                      key_shared_used <= key_shared_used - 1'b1;
                    if (running && running_slot == retire_key_slot) begin
                      running <= 1'b0;
                      orphan <= 1'b1;
                    end
                    if (emitting && emitting_slot == retire_key_slot) begin
                      emitting <= 1'b0;
                      schedule_pending <= 1'b1;
                    end
                    // bypass: the frame context must not write a freed slot
                    if (frame_active && frame_slot == retire_key_slot &&
                        (frame_case == FRAME_WRITE_BOUND || frame_case == FRAME_MISMATCH))
                      frame_case <= FRAME_DROP;
                  end
                  if (retire_seed_valid) begin
                    seeds_free <= seeds_free + 1'b1;
                    if (d_seed_shared)
                      seed_shared_used <= seed_shared_used - 1'b1;
                  end
                end
              end
          endcase

        default:
          op <= OP_IDLE;
      endcase

      // The clk_usb reset request ends as soon as that reset is seen here, because the
      // host can reach CONTROL only through clk_usb.
      if (usb_reset_seen)
        control_word[4] <= 1'b0;
    end
  end

  // credit frames, one link at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
      credit_pointer <= '0;
      credit_link <= '0;
      credit_free <= '0;
      credit_sequence <= '0;
      credit_sequence_valid <= 1'b0;
      credit_epoch <= '0;
      credit_generation <= '0;
    end else if (credit_valid) begin
      if (credit_ready)
        credit_valid <= 1'b0;
    end else begin
      credit_pointer <= credit_pointer == LINK_BITS'(LINK_COUNT - 1) ? '0 : credit_pointer + 1'b1;
      if (link_dirty[credit_pointer] && op != OP_INIT) begin
        credit_valid <= 1'b1;
        credit_link <= {{(LINK_WIDTH-LINK_BITS){1'b0}}, credit_pointer};
        credit_free <= {7'd0, link_credit[credit_pointer]};
        credit_sequence <= link_ack[credit_pointer];
        credit_sequence_valid <= credit_meta.ack_valid;
        credit_epoch <= epoch;
        credit_generation <= zeroize_generation + link_withdrawals[credit_pointer];
      end
    end
  end

  // output stage clear, once per zeroization, after the emission and any job have ended.
  // emitting does not survive a clk_core reset, but the emission does, so port B's own
  // busy level holds the clear as well.
  typedef enum logic [1:0] {STAGE_IDLE, STAGE_CLEARING, STAGE_CLEAN} stage_t;
  stage_t stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= STAGE_IDLE;
      output_clear_request <= 1'b0;
    end else begin
      output_clear_request <= 1'b0;
      case (stage)
        STAGE_IDLE:
          if (zeroize_seen && discard_scanned && !emitting && !emit_valid && !running && !orphan &&
              !done_pending && !emitter_busy) begin
            output_clear_request <= 1'b1;
            stage <= STAGE_CLEARING;
          end
        STAGE_CLEARING:
          if (output_clear_done)
            stage <= STAGE_CLEAN;
        STAGE_CLEAN:
          if (!zeroize_seen)
            stage <= STAGE_IDLE;
        default:
          stage <= STAGE_IDLE;
      endcase
    end
  end

  assign output_cleared = stage == STAGE_CLEAN;
  assign discard_done = zeroize_seen && discard_scanned && output_cleared;
  assign block_active = running || emitting;

endmodule

`default_nettype wire
