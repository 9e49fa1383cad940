`default_nettype none

module pass_sequencer
  import card_pkg::*;
#(
  parameter int READ_CREDITS = 64,
  parameter int ENGINE_BUFFERS = 3
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               zeroize,

  input  wire               job_valid,
  output logic              job_ready,
  input  wire  [3:0]        job_key_slot,
  input  wire  [3:0]        job_seed_slot,
  input  wire  [20:0]       job_n,
  input  wire  [20:0]       job_m,
  output logic              done_valid,
  output logic              done_error,

  input  wire               ingest_valid,
  output logic              ingest_ready,
  input  wire               ingest_seed,
  input  wire  [3:0]        ingest_slot,
  input  wire  [15:0]       ingest_word,
  input  wire  [31:0]       ingest_data,

  output logic [1:0]        cmd_valid,
  input  wire  [1:0]        cmd_ready,
  output logic [1:0]        cmd_write,
  output logic [1:0][21:0]  cmd_address,
  output logic [1:0][31:0]  cmd_data,
  input  wire  [1:0]        rsp_valid,
  output logic [1:0]        rsp_ready,
  input  wire  [1:0][31:0]  rsp_data,
  input  wire  [1:0]        rsp_parity_error,
  input  wire  [1:0]        sram_drop,

  output logic              engine_in_valid,
  input  wire               engine_in_ready,
  output logic [1:0][24:0]  engine_in_data,
  output logic              engine_in_last,
  output logic [3:0]        engine_in_log_segment,
  output logic              engine_in_inverse,
  input  wire               engine_out_valid,
  output logic              engine_out_ready,
  input  wire  [1:0][24:0]  engine_out_data,
  input  wire               engine_out_last,

  output logic              drain_in_valid,
  input  wire               drain_in_ready,
  output logic [1:0][24:0]  drain_in_data,
  output logic              drain_in_last,
  output logic [1:0]        drain_op,
  output logic              drain_op_inverse,
  output logic [4:0]        drain_op_log_length,
  output logic [3:0]        drain_op_log_segment,
  output logic              drain_op_first_segment,
  output logic              drain_mul_valid,
  input  wire               drain_mul_ready,
  output logic [1:0][24:0]  drain_mul_data,
  input  wire               drain_out_valid,
  output logic              drain_out_ready,
  input  wire  [1:0][24:0]  drain_out_data,
  input  wire               drain_out_last,

  output logic [1:0]        output_write_valid,
  output logic [1:0][19:0]  output_write_address,
  output logic [1:0]        output_write_data,

  output logic              busy,
  output logic              scrubbed,
  output logic              sram_parity_error,
  output logic [31:0]       perf_job_clocks,
  output logic [1:0][31:0]  perf_busy_clocks
);

  localparam logic [1:0] OP_PASS      = 2'b00;
  localparam logic [1:0] OP_TWIDDLE   = 2'b01;
  localparam logic [1:0] OP_POINTWISE = 2'b10;

  typedef enum logic [3:0] {
    IDLE, SETUP, TRANSPOSE_KEY, TRANSPOSE_SEED, PASS_LOAD, PASS_START, PASS_RUN, PASS_DRAIN, FINISH, ABORT,
    CLEAR_LOAD, CLEAR_START, CLEAR_RUN, SCRUB
  } state_t;

  // engine clear, a two-point segment a beat
  localparam logic [3:0] CLEAR_LOG_SEGMENT = 4'd1;
  localparam int         CLEAR_BEATS = ENGINE_BUFFERS * 4096;

  // Local copies of the reset, set at once and released a clock after it, so that the
  // domain's reset net reaches only their set inputs. Each SRAM arbiter has its own copy
  // beside its controller, and all are kept, or synthesis would merge them into one.
  logic       core_reset;
  logic [1:0] device_reset;

  (* keep *)
  always_ff @(posedge clk or posedge reset)
    if (reset)
      core_reset <= 1'b1;
    else
      core_reset <= 1'b0;

  for (genvar d = 0; d < 2; d++) begin : device_reset_copy
    (* keep *)
    always_ff @(posedge clk or posedge reset)
      if (reset)
        device_reset[d] <= 1'b1;
      else
        device_reset[d] <= 1'b0;
  end

  state_t state;
  logic   aborting;
  logic   clearing;
  logic   discarding;
  logic   scrub;

  // The engine's output reaches the drain multiplier through a register slice, so
  // that neither ready crosses both units in one clock.
  logic [1:0] drain_feed_count;

  assign engine_out_ready = !core_reset && drain_feed_count != 2'd2;

  sequencer_fifo #(.WIDTH(51), .DEPTH(2)) drain_feed (
    .clk, .reset(core_reset), .scrub,
    .push     (engine_out_valid && engine_out_ready),
    .push_data({engine_out_last, engine_out_data[1], engine_out_data[0]}),
    .pop      (drain_in_ready),
    .out_valid(drain_in_valid),
    .out_data ({drain_in_last, drain_in_data[1], drain_in_data[0]}),
    .count    (drain_feed_count),
    .ready    ()
  );

  // job parameters
  logic [3:0]  key_slot;
  logic [3:0]  seed_slot;
  logic [20:0] n;
  logic [20:0] m;
  logic [20:0] total;
  logic [20:0] first;
  logic [4:0]  log_length;
  logic        four_step;
  logic [3:0]  log_rows;
  logic [3:0]  log_columns;
  logic [20:0] hash_mask;
  logic [24:0] inverse_length;
  logic [5:0]  key_groups;
  logic [6:0]  seed_groups;
  logic [21:0] key_base;
  logic [21:0] seed_base;
  logic [6:0]  key_entries;
  logic [6:0]  seed_entries;
  logic [1:0]  setup_step;

  function automatic logic [4:0] ceil_log2(input logic [20:0] value);
    logic [20:0] below;
    below = value - 1'b1;
    ceil_log2 = '0;
    for (int i = 0; i < 21; i++)
      if (below[i])
        ceil_log2 = 5'(i + 1);
  endfunction

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      key_slot  <= job_key_slot;
      seed_slot <= job_seed_slot;
      n         <= job_n;
      m         <= job_m;
      total     <= job_n + job_m - 1'b1;
      first     <= job_n - 1'b1;
    end
    if (state == SETUP) begin
      case (setup_step)
        2'd0: log_length <= ceil_log2(total);
        2'd1: begin
          four_step      <= log_length >= 5'd12;
          log_rows       <= log_length >= 5'd12 ? 4'((log_length + 1'b1) >> 1) : log_length[3:0];
          log_columns    <= log_length >= 5'd12 ? 4'(log_length >> 1) : 4'd0;
          hash_mask      <= log_length >= 5'd12 ? 21'd1 << (log_length >> 1) : 21'd2;
          inverse_length <= MODULUS - (25'd11 << (5'd21 - log_length));
          key_groups     <= 6'((22'(n) + 22'd32767) >> 15);
          seed_groups    <= 7'((22'(total) + 22'd32767) >> 15);
          key_base       <= KEY_SLOT_BASE | (22'(key_slot) << 14);
          seed_base      <= SEED_SLOT_BASE + (22'(seed_slot) << 15);
        end
        2'd2: begin
          key_entries  <= four_step ? 7'(key_groups) << (4'd10 - log_columns) : 7'((22'(n) + 22'd31) >> 5);
          seed_entries <= four_step ? seed_groups << (4'd10 - log_columns) : 7'((22'(total) + 22'd31) >> 5);
        end
        default: ;
      endcase
    end
  end

  // pass table
  logic [2:0]  pass_index;
  logic        last_pass;
  logic        source_unpack;
  logic        source_seed;
  logic        source_b;
  logic        row_order;
  logic        pass_inverse;
  logic [3:0]  segment_log;
  logic        multiply;
  logic        sink_output;
  logic        sink_b;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      source_unpack <= 1'b0;
      source_seed   <= 1'b0;
      source_b      <= 1'b0;
      row_order     <= 1'b0;
      pass_inverse  <= 1'b0;
      segment_log   <= '0;
      multiply      <= 1'b0;
      sink_output   <= 1'b0;
      sink_b        <= 1'b0;
      drain_op      <= OP_PASS;
      drain_op_inverse     <= 1'b0;
      drain_op_log_length  <= '0;
      drain_op_log_segment <= '0;
      last_pass     <= 1'b0;
    end else if (state == CLEAR_LOAD) begin
      pass_inverse  <= 1'b0;
      segment_log   <= CLEAR_LOG_SEGMENT;
      drain_op      <= OP_PASS;
      drain_op_inverse     <= 1'b0;
      drain_op_log_segment <= CLEAR_LOG_SEGMENT;
    end else if (state == PASS_LOAD) begin
      source_unpack <= 1'b0;
      source_seed   <= 1'b0;
      source_b      <= 1'b1;
      row_order     <= 1'b0;
      pass_inverse  <= 1'b0;
      segment_log   <= log_rows;
      multiply      <= 1'b0;
      sink_output   <= 1'b0;
      sink_b        <= 1'b1;
      drain_op      <= OP_PASS;
      drain_op_inverse     <= 1'b0;
      drain_op_log_length  <= log_length;
      drain_op_log_segment <= log_rows;
      last_pass     <= 1'b0;
      if (four_step) begin
        case (pass_index)
          3'd0: begin
            source_unpack <= 1'b1;
            sink_b        <= 1'b0;
            drain_op      <= OP_TWIDDLE;
          end
          3'd1: begin
            source_b    <= 1'b0;
            row_order   <= 1'b1;
            segment_log <= log_columns;
            sink_b      <= 1'b0;
            drain_op_log_segment <= log_columns;
          end
          3'd2: begin
            source_unpack <= 1'b1;
            source_seed   <= 1'b1;
            drain_op      <= OP_TWIDDLE;
          end
          3'd3: begin
            row_order   <= 1'b1;
            segment_log <= log_columns;
            multiply    <= 1'b1;
            drain_op    <= OP_POINTWISE;
            drain_op_log_segment <= log_columns;
          end
          3'd4: begin
            row_order    <= 1'b1;
            pass_inverse <= 1'b1;
            segment_log  <= log_columns;
            drain_op     <= OP_TWIDDLE;
            drain_op_inverse     <= 1'b1;
            drain_op_log_segment <= log_columns;
          end
          default: begin
            pass_inverse <= 1'b1;
            sink_output  <= 1'b1;
            last_pass    <= 1'b1;
          end
        endcase
      end else begin
        case (pass_index)
          3'd0: begin
            source_unpack <= 1'b1;
            sink_b        <= 1'b0;
          end
          3'd1: begin
            source_unpack <= 1'b1;
            source_seed   <= 1'b1;
            multiply      <= 1'b1;
            drain_op      <= OP_POINTWISE;
          end
          default: begin
            pass_inverse <= 1'b1;
            sink_output  <= 1'b1;
            last_pass    <= 1'b1;
          end
        endcase
      end
    end
  end

  assign engine_in_log_segment = segment_log;
  assign engine_in_inverse     = pass_inverse;

  // state decodes, registered from the next state
  logic pass_start;
  logic stream_start;
  logic running;
  logic transposing;
  logic idle;
  logic clear_feeding;

  function automatic logic [21:0] array_word(input logic b, input logic [20:1] a);
    return {1'b0, b, a};
  endfunction

  function automatic logic device_of(input logic [20:0] a, input logic [20:0] mask);
    return a[0] ^ |(a & mask);
  endfunction

  // sram arbiters
  logic [1:0]        ingest_request;
  logic [1:0]        ingest_accept;
  logic [1:0]        write_valid;
  logic [1:0]        write_ready;
  logic [1:0][21:0]  write_address;
  logic [1:0][31:0]  write_data;
  logic [1:0]        stage_write_valid;
  logic [1:0][21:0]  stage_write_address;
  logic [1:0][31:0]  stage_write_data;
  logic [1:0][1:0]   read_valid;
  logic [1:0][1:0]   read_ready;
  logic [1:0][1:0][21:0] read_address;
  logic [1:0][1:0]   response_valid;
  logic [1:0][31:0]  response_data;
  logic [1:0]        parity_error;
  logic [1:0]        command_accepted;
  logic [1:0]        write_idle;
  logic [1:0]        arbiter_idle;
  logic [54:0]       ingest_head;
  logic              ingest_head_valid;

  for (genvar d = 0; d < 2; d++) begin : device
    sram_arbiter #(.TAG_DEPTH(2 * READ_CREDITS)) arbiter (
      .clk, .reset(device_reset[d]), .scrub,
      .drop            (sram_drop[d]),
      .ingest_valid    (ingest_request[d]),
      .ingest_ready    (ingest_accept[d]),
      .ingest_address  (ingest_head[53:32]),
      .ingest_data     (ingest_head[31:0]),
      .write_valid     (stage_write_valid[d]),
      .write_ready     (write_ready[d]),
      .write_address   (stage_write_address[d]),
      .write_data      (stage_write_data[d]),
      .read_valid      ({read_valid[1][d], read_valid[0][d]}),
      .read_ready      ({read_ready[1][d], read_ready[0][d]}),
      .read_address    ({read_address[1][d], read_address[0][d]}),
      .response_valid  ({response_valid[1][d], response_valid[0][d]}),
      .response_data   (response_data[d]),
      .parity_error    (parity_error[d]),
      .cmd_valid       (cmd_valid[d]),
      .cmd_ready       (cmd_ready[d]),
      .cmd_write       (cmd_write[d]),
      .cmd_address     (cmd_address[d]),
      .cmd_data        (cmd_data[d]),
      .rsp_valid       (rsp_valid[d]),
      .rsp_ready       (rsp_ready[d]),
      .rsp_data        (rsp_data[d]),
      .rsp_parity_error(rsp_parity_error[d]),
      .command_accepted(command_accepted[d]),
      .write_idle      (write_idle[d]),
      .idle            (arbiter_idle[d])
    );
    assign ingest_request[d] = ingest_head_valid && ingest_head[54] == 1'(d);
  end

  // ingest
  logic [21:0] ingest_address;
  logic [1:0]  ingest_count;

  assign ingest_address = ingest_seed ? (SEED_SLOT_BASE + (22'(ingest_slot) << 15)) | 22'(ingest_word[15:1])
                                      : KEY_SLOT_BASE | (22'(ingest_slot) << 14) | 22'(ingest_word[14:1]);
  assign ingest_ready = !core_reset && ingest_count < 2'd2;

  sequencer_fifo #(.WIDTH(55), .DEPTH(2)) ingest_queue (
    .clk, .reset(core_reset), .scrub,
    .push     (ingest_valid && ingest_ready),
    .push_data({ingest_word[0], ingest_address, ingest_data}),
    .pop      (ingest_accept != 2'b00),
    .out_valid(ingest_head_valid),
    .out_data (ingest_head),
    .count    (ingest_count),
    .ready    ()
  );

  // read streams: 0 engine source, 1 pointwise multiplicand
  logic              primary_valid;
  logic              primary_ready;
  logic              primary_pair;
  logic              primary_device;
  logic [21:0]       primary_address0;
  logic [21:0]       primary_address1;
  logic              primary_last;
  logic              primary_out_valid;
  logic              primary_out_ready;
  logic [31:0]       primary_out_data0;
  logic [31:0]       primary_out_data1;
  logic              primary_out_last;
  logic              primary_idle;

  logic              multiplicand_valid;
  logic              multiplicand_ready;
  logic              multiplicand_device;
  logic [21:0]       multiplicand_address0;
  logic [21:0]       multiplicand_address1;
  logic              multiplicand_pair;
  logic              multiplicand_out_valid;
  logic              multiplicand_out_ready;
  logic [31:0]       multiplicand_out_data0;
  logic [31:0]       multiplicand_out_data1;
  logic              multiplicand_idle;

  read_stream #(.CREDITS(READ_CREDITS)) primary (
    .clk, .reset(core_reset), .scrub,
    .request_valid   (primary_valid),
    .request_ready   (primary_ready),
    .request_pair    (primary_pair),
    .request_device  (primary_device),
    .request_address0(primary_address0),
    .request_address1(primary_address1),
    .request_last    (primary_last),
    .read_valid      (read_valid[0]),
    .read_ready      (read_ready[0]),
    .read_address    (read_address[0]),
    .response_valid  (response_valid[0]),
    .response_data   (response_data),
    .out_valid       (primary_out_valid),
    .out_ready       (primary_out_ready),
    .out_data0       (primary_out_data0),
    .out_data1       (primary_out_data1),
    .out_last        (primary_out_last),
    .idle            (primary_idle)
  );

  read_stream #(.CREDITS(READ_CREDITS)) multiplicand (
    .clk, .reset(core_reset), .scrub,
    .request_valid   (multiplicand_valid),
    .request_ready   (multiplicand_ready),
    .request_pair    (multiplicand_pair),
    .request_device  (multiplicand_device),
    .request_address0(multiplicand_address0),
    .request_address1(multiplicand_address1),
    .request_last    (1'b0),
    .read_valid      (read_valid[1]),
    .read_ready      (read_ready[1]),
    .read_address    (read_address[1]),
    .response_valid  (response_valid[1]),
    .response_data   (response_data),
    .out_valid       (multiplicand_out_valid),
    .out_ready       (multiplicand_out_ready),
    .out_data0       (multiplicand_out_data0),
    .out_data1       (multiplicand_out_data1),
    .out_last        (),
    .idle            (multiplicand_idle)
  );

  logic        source_active;
  logic [20:0] source_point0;
  logic [20:0] source_point1;
  logic [10:0] source_position;
  logic [10:0] source_segment;
  logic        source_single;
  logic        source_last;
  logic        source_step;

  // corner turn
  logic        transpose_start;
  logic        transpose_done;
  logic        transpose_request_valid;
  logic        transpose_request_device;
  logic [21:0] transpose_request_address;
  logic        transpose_write_valid;
  logic        transpose_write_device;
  logic [21:0] transpose_write_address;
  logic [31:0] transpose_write_data;

  // bits in the slot being turned or unpacked
  logic        slot_seed;
  logic [20:0] slot_limit;

  assign slot_seed  = transposing ? state == TRANSPOSE_SEED : source_seed;
  assign slot_limit = slot_seed ? total : n;

  transpose_buffer corner_turn (
    .clk, .reset(core_reset), .scrub,
    .start          (transpose_start),
    .abort          (aborting),
    .base           (state == TRANSPOSE_SEED ? seed_base : key_base),
    .groups         (state == TRANSPOSE_SEED ? seed_groups : 7'(key_groups)),
    .limit          (slot_limit),
    .done           (transpose_done),
    .request_valid  (transpose_request_valid),
    .request_ready  (primary_ready),
    .request_device (transpose_request_device),
    .request_address(transpose_request_address),
    .word_valid     (primary_out_valid && transposing),
    .word           (primary_out_data0),
    .write_valid    (transpose_write_valid),
    .write_ready    (write_ready),
    .write_device   (transpose_write_device),
    .write_address  (transpose_write_address),
    .write_data     (transpose_write_data)
  );

  // unpack, which steps the source sweep in its passes
  logic              unpack_step;
  logic              unpack_request_valid;
  logic              unpack_request_device;
  logic [21:0]       unpack_request_address;
  logic              unpack_out_valid;
  logic              unpack_out_ready;
  logic [1:0][24:0]  unpack_out_data;
  logic              unpack_out_last;

  bit_unpack unpack (
    .clk, .reset(core_reset), .scrub,
    .start          (pass_start && source_unpack),
    .abort          (aborting),
    .natural        (!four_step),
    .base           (source_seed ? seed_base : key_base),
    .log_columns    (log_columns),
    .entries_read   (source_seed ? seed_entries : key_entries),
    .limit          (22'(slot_limit)),
    .one_value      (source_seed ? inverse_length : R_MOD_P),
    .request_valid  (unpack_request_valid),
    .request_ready  (primary_ready && source_unpack && running),
    .request_device (unpack_request_device),
    .request_address(unpack_request_address),
    .word_valid     (primary_out_valid && source_unpack && running),
    .word           (primary_out_data0),
    .out_valid      (unpack_out_valid),
    .out_ready      (unpack_out_ready),
    .out_data       (unpack_out_data),
    .out_last       (unpack_out_last),
    .sweep_active   (source_active),
    .point0         (source_point0),
    .point1         (source_point1),
    .position       (source_position),
    .emit_half      (source_segment[0]),
    .sweep_single   (source_single),
    .sweep_last     (source_last),
    .sweep_step     (unpack_step)
  );

  // source sweep
  point_sweep source_sweep (
    .clk, .reset(core_reset),
    .start      (pass_start),
    .row_order  (row_order),
    .log_rows   (log_rows),
    .log_columns(log_columns),
    .step       (source_step),
    .active     (source_active),
    .address0   (source_point0),
    .address1   (source_point1),
    .position   (source_position),
    .segment    (source_segment),
    .single     (source_single),
    .last       (source_last),
    .pass_end   ()
  );

  assign source_step = source_unpack ? unpack_step : primary_valid && primary_ready && !transposing;

  always_comb begin
    primary_valid    = 1'b0;
    primary_pair     = 1'b0;
    primary_device   = 1'b0;
    primary_address0 = '0;
    primary_address1 = '0;
    primary_last     = 1'b0;
    if (transposing) begin
      primary_valid    = transpose_request_valid;
      primary_device   = transpose_request_device;
      primary_address0 = transpose_request_address;
    end else if (source_unpack) begin
      primary_valid    = running && unpack_request_valid;
      primary_device   = unpack_request_device;
      primary_address0 = unpack_request_address;
    end else begin
      primary_valid    = running && source_active;
      primary_pair     = !source_single;
      primary_device   = device_of(source_point0, hash_mask);
      primary_address0 = array_word(source_b, source_point0[20:1]);
      primary_address1 = array_word(source_b, source_point1[20:1]);
      primary_last     = source_last;
    end
  end

  // engine feed
  logic [1:0]        feed_count;
  logic              feed_push;
  logic [50:0]       feed_beat;
  logic [9:0]        feed_position;
  logic [9:0]        feed_limit;
  logic              feed_fill;
  logic              feed_room;
  logic              feed_pop;
  logic              feed_home;
  logic [15:0]       clear_count;
  logic              clear_pending;

  // feed_home and clear_pending are the compares against zero and CLEAR_BEATS, kept
  // in registers
  assign feed_room = feed_count < 2'd2;
  assign feed_fill = (aborting && !feed_home) || (clear_feeding && clear_pending);

  always_comb begin
    feed_push         = 1'b0;
    unpack_out_ready  = 1'b0;
    primary_out_ready = 1'b0;
    feed_beat         = {primary_out_last, primary_out_data1[24:0], primary_out_data0[24:0]};
    if (transposing || discarding) begin
      primary_out_ready = 1'b1;
      if (feed_fill && feed_room) begin
        feed_push = 1'b1;
        feed_beat = {feed_position == feed_limit, 50'd0};
      end
    end else if (running) begin
      if (source_unpack) begin
        primary_out_ready = 1'b1;
        unpack_out_ready  = feed_room;
        feed_push         = unpack_out_valid && feed_room;
        feed_beat         = {unpack_out_last, unpack_out_data[1], unpack_out_data[0]};
      end else begin
        primary_out_ready = feed_room;
        feed_push         = primary_out_valid && feed_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start)
      feed_limit <= segment_log == 4'd0 ? 10'd0 : 10'((11'd1 << segment_log) >> 1) - 10'd1;
    if (core_reset || idle) begin
      feed_position <= '0;
      feed_home     <= 1'b1;
    end else if (feed_push) begin
      feed_position <= feed_position == feed_limit ? 10'd0 : feed_position + 1'b1;
      feed_home     <= feed_position == feed_limit;
    end
    if (stream_start) begin
      clear_count   <= '0;
      clear_pending <= 1'b1;
    end else if (feed_push && clearing) begin
      clear_count   <= clear_count + 1'b1;
      clear_pending <= clear_count != 16'(CLEAR_BEATS - 1);
    end
  end

  logic [50:0] feed_head;
  logic        feed_head_valid;

  sequencer_fifo #(.WIDTH(51), .DEPTH(2)) feed_queue (
    .clk, .reset(core_reset), .scrub,
    .push     (feed_push),
    .push_data(feed_beat),
    .pop      (feed_pop),
    .out_valid(feed_head_valid),
    .out_data (feed_head),
    .count    (feed_count),
    .ready    ()
  );

  assign engine_in_valid   = !core_reset && feed_head_valid;
  assign feed_pop          = engine_in_ready;
  assign engine_in_last    = feed_head[50];
  assign engine_in_data[1] = feed_head[49:25];
  assign engine_in_data[0] = feed_head[24:0];

  // pointwise multiplicand
  logic        multiplicand_active;
  logic [20:0] multiplicand_point0;
  logic [20:0] multiplicand_point1;
  logic        multiplicand_single;
  logic [1:0]  multiplicand_count;
  logic        multiplicand_head_valid;
  logic [49:0] multiplicand_head;

  point_sweep multiplicand_sweep (
    .clk, .reset(core_reset),
    .start      (pass_start && multiply),
    .row_order  (row_order),
    .log_rows   (log_rows),
    .log_columns(log_columns),
    .step       (multiplicand_valid && multiplicand_ready),
    .active     (multiplicand_active),
    .address0   (multiplicand_point0),
    .address1   (multiplicand_point1),
    .position   (),
    .segment    (),
    .single     (multiplicand_single),
    .last       (),
    .pass_end   ()
  );

  assign multiplicand_valid    = running && multiply && multiplicand_active;
  assign multiplicand_pair     = !multiplicand_single;
  assign multiplicand_device   = device_of(multiplicand_point0, hash_mask);
  assign multiplicand_address0 = array_word(1'b0, multiplicand_point0[20:1]);
  assign multiplicand_address1 = array_word(1'b0, multiplicand_point1[20:1]);
  assign multiplicand_out_ready = aborting || multiplicand_count < 2'd2;

  sequencer_fifo #(.WIDTH(50), .DEPTH(2)) multiplicand_queue (
    .clk, .reset(core_reset || aborting), .scrub,
    .push     (multiplicand_out_valid && !aborting && multiplicand_count < 2'd2),
    .push_data({multiplicand_out_data1[24:0], multiplicand_out_data0[24:0]}),
    .pop      (drain_mul_ready),
    .out_valid(multiplicand_head_valid),
    .out_data (multiplicand_head),
    .count    (multiplicand_count),
    .ready    ()
  );

  // Zeros stand in for the multiplicand during an abort, so the drain multiplier
  // always finishes the beats already in the engine.
  assign drain_mul_valid   = !core_reset && (discarding || multiplicand_head_valid);
  assign drain_mul_data[0] = discarding ? 25'd0 : multiplicand_head[24:0];
  assign drain_mul_data[1] = discarding ? 25'd0 : multiplicand_head[49:25];

  // sink
  logic        sink_active;
  logic [20:0] sink_point0;
  logic [20:0] sink_point1;
  logic        sink_single;
  logic        sink_last;
  logic        sink_final;
  logic        sink_take;
  logic        sink_device;
  logic        sink_done;

  point_sweep sink_sweep (
    .clk, .reset(core_reset),
    .start      (pass_start),
    .row_order  (row_order),
    .log_rows   (log_rows),
    .log_columns(log_columns),
    .step       (sink_take),
    .active     (sink_active),
    .address0   (sink_point0),
    .address1   (sink_point1),
    .position   (),
    .segment    (),
    .single     (sink_single),
    .last       (sink_last),
    .pass_end   (sink_final)
  );

  assign sink_device = device_of(sink_point0, hash_mask);

  always_comb begin
    drain_out_ready = 1'b0;
    if (discarding)
      drain_out_ready = 1'b1;
    else if (running && sink_active)
      drain_out_ready = sink_output || write_ready == 2'b11;
  end

  assign sink_take = drain_out_valid && drain_out_ready && !discarding;
  assign sink_done = sink_take && sink_final;

  always_comb begin
    write_valid   = 2'b00;
    write_address = '0;
    write_data    = '0;
    if (transposing) begin
      write_valid[transpose_write_device]   = transpose_write_valid && write_ready[transpose_write_device];
      write_address[transpose_write_device] = transpose_write_address;
      write_data[transpose_write_device]    = transpose_write_data;
    end else begin
      write_valid[sink_device]    = sink_take && !sink_output;
      write_valid[!sink_device]   = sink_take && !sink_output && !sink_single;
      write_address[sink_device]  = array_word(sink_b, sink_point0[20:1]);
      write_address[!sink_device] = array_word(sink_b, sink_point1[20:1]);
      write_data[sink_device]     = 32'(drain_out_data[0]);
      write_data[!sink_device]    = 32'(drain_out_data[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      stage_write_valid <= 2'b00;
    else
      stage_write_valid <= write_valid;
    stage_write_address <= scrub ? '0 : write_address;
    stage_write_data    <= scrub ? '0 : write_data;
  end

  output_repack repack (
    .clk, .reset(core_reset), .scrub,
    .first        (first),
    .count        (m),
    .in_valid     (sink_take && sink_output),
    .in_single    (sink_single),
    .in_point0    (sink_point0),
    .in_point1    (sink_point1),
    .in_bit0      (drain_out_data[0][0]),
    .in_bit1      (drain_out_data[1][0]),
    .write_valid  (output_write_valid),
    .write_address(output_write_address),
    .write_data   (output_write_data)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!core_reset && sink_take && drain_out_last != sink_last)
      $error("pass_sequencer: drain segment end out of step in pass %0d", pass_index);
`endif

  // engine and drain occupancy
  logic [21:0] engine_beats;
  logic        engine_entered;
  logic        engine_left;
  logic        engine_empty;

  assign engine_entered = engine_in_valid && engine_in_ready;
  assign engine_left    = drain_out_valid && drain_out_ready;

  // empty follows from the present count, so the adder stays off its path
  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_beats <= '0;
      engine_empty <= 1'b1;
    end else begin
      engine_beats <= engine_beats + 22'(engine_entered) - 22'(engine_left);
      engine_empty <= engine_entered == engine_left ? engine_beats == '0
                    : engine_left && engine_beats == 22'd1;
    end
  end

  // control
  logic       parity_seen;
  logic       transpose_finished;
  logic [7:0] scrub_count;
  logic [1:0] finish_wait;
  logic       quiet;

  assign sram_parity_error = parity_error != 2'b00;
  // the sink's write register too, or a write taken in the abort's first clock would be
  // issued during the engine clear
  assign quiet = primary_idle && multiplicand_idle && arbiter_idle == 2'b11 && engine_empty
                 && feed_home && !feed_head_valid && stage_write_valid == 2'b00;

  // A job is taken into job_taken and started a clock later, which keeps key_control's
  // job_valid off the state register and its decodes.
  logic job_taken;

  assign job_ready = !core_reset && idle && !zeroize && !job_taken;
  assign busy      = !idle;
  assign drain_op_first_segment = stream_start;
  assign transpose_start = (state == TRANSPOSE_KEY || state == TRANSPOSE_SEED) && setup_step == 2'd0;

  always_ff @(posedge clk)
    scrub_count <= scrub ? scrub_count + 1'b1 : 8'd0;

  always_ff @(posedge clk) begin
    state_t next;
    next = state;
    if (core_reset) begin
      next = IDLE;
      job_taken   <= 1'b0;
      done_valid  <= 1'b0;
      done_error  <= 1'b0;
      parity_seen <= 1'b0;
      scrubbed    <= 1'b0;
      transpose_finished <= 1'b0;
      setup_step  <= '0;
      pass_index  <= '0;
    end else begin
      job_taken  <= job_valid && job_ready;
      done_valid <= 1'b0;
      done_error <= 1'b0;
      if (state != IDLE && sram_parity_error)
        parity_seen <= 1'b1;
      if (!zeroize)
        scrubbed <= 1'b0;
      if (state != IDLE && state != ABORT && state != FINISH && !clearing && !scrub && (zeroize || parity_seen)) begin
        next = ABORT;
        transpose_finished <= 1'b0;
      end else begin
        case (state)
          IDLE:
            if (job_taken) begin
              next = SETUP;
              setup_step  <= '0;
              parity_seen <= 1'b0;
            end else if (zeroize && !scrubbed) begin
              next = CLEAR_LOAD;
            end
          // Zero segments fill every engine buffer from empty, and the results are
          // dropped. The feed must not pause, because the engine closes a partly filled
          // buffer after 16 idle clocks and the last rows would then be missed.
          CLEAR_LOAD:
            next = CLEAR_START;
          CLEAR_START:
            next = CLEAR_RUN;
          CLEAR_RUN:
            if (!clear_pending && quiet)
              next = SCRUB;
          // Every queue, bank and register that can hold key data is overwritten twice,
          // so the words still on their way at the first clock are covered as well.
          SCRUB: begin
            if (scrub_count == '1) begin
              next = IDLE;
              scrubbed <= zeroize;
            end
          end
          SETUP: begin
            setup_step <= setup_step + 1'b1;
            if (setup_step == 2'd3) begin
              setup_step <= '0;
              pass_index <= '0;
              if (four_step)
                next = TRANSPOSE_KEY;
              else
                next = PASS_LOAD;
            end
          end
          // a later read may pass a queued write, so every step ends with the write queues empty
          TRANSPOSE_KEY, TRANSPOSE_SEED: begin
            setup_step <= 2'd1;
            if (transpose_done)
              transpose_finished <= 1'b1;
            if (transpose_finished && write_idle == 2'b11) begin
              transpose_finished <= 1'b0;
              setup_step         <= '0;
              if (state == TRANSPOSE_KEY)
                next = TRANSPOSE_SEED;
              else
                next = PASS_LOAD;
            end
          end
          PASS_LOAD:
            next = PASS_START;
          PASS_START:
            next = PASS_RUN;
          PASS_RUN:
            if (sink_done)
              next = PASS_DRAIN;
          PASS_DRAIN:
            if (write_idle == 2'b11) begin
              pass_index <= pass_index + 1'b1;
              if (last_pass) begin
                next = FINISH;
                finish_wait <= '0;
              end else begin
                next = PASS_LOAD;
              end
            end
          FINISH: begin
            finish_wait <= finish_wait + 1'b1;
            if (finish_wait == 2'd3) begin
              next = IDLE;
              done_valid <= 1'b1;
              done_error <= parity_seen;
            end
          end
          ABORT:
            if (quiet) begin
              next = IDLE;
              done_valid <= 1'b1;
              done_error <= 1'b1;
            end
          default: next = IDLE;
        endcase
      end
    end

    state         <= next;
    idle          <= next == IDLE;
    pass_start    <= next == PASS_START;
    stream_start  <= next == PASS_START || next == CLEAR_START;
    running       <= next == PASS_RUN;
    transposing   <= next == TRANSPOSE_KEY || next == TRANSPOSE_SEED;
    aborting      <= next == ABORT;
    clearing      <= next == CLEAR_LOAD || next == CLEAR_START || next == CLEAR_RUN;
    clear_feeding <= next == CLEAR_RUN;
    discarding    <= next == ABORT || next == CLEAR_LOAD || next == CLEAR_START || next == CLEAR_RUN;
    scrub         <= next == SCRUB;
  end

  // performance counters
  logic [31:0]      job_clocks;
  logic [1:0][31:0] busy_clocks;
  logic [1:0][31:0] busy_clocks_last;
  logic             perf_capture;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_clocks  <= '0;
      busy_clocks <= '0;
    end else if (idle && !job_taken) begin
      job_clocks  <= '0;
      busy_clocks <= '0;
    end else begin
      job_clocks <= job_clocks + 1'b1;
      for (int d = 0; d < 2; d++)
        busy_clocks[d] <= busy_clocks[d] + 32'(command_accepted[d]);
    end
  end

  // The job's end is registered and the counters are published a clock later, which keeps
  // the abort's quiet decode off their 64 enables. job_clocks then holds the count of
  // the end clock plus one, and busy_clocks_last the busy counts before it.
  always_ff @(posedge clk) begin
    busy_clocks_last <= busy_clocks;
    if (core_reset) begin
      perf_capture     <= 1'b0;
      perf_job_clocks  <= '0;
      perf_busy_clocks <= '0;
    end else begin
      perf_capture <= (state == FINISH && finish_wait == 2'd3) || (state == ABORT && quiet);
      if (perf_capture) begin
        perf_job_clocks  <= job_clocks;
        perf_busy_clocks <= busy_clocks_last;
      end
    end
  end

endmodule

`default_nettype wire
