`timescale 1ps/1ps
`default_nettype none

// A zero-delay simulation cannot tear a word, so the testbench does it: in the clk_mem
// clock in which an asynchronous clear or reset reaches a register of the command path,
// the register is overwritten with a mix of its old bits and its cleared bits, which is
// what the registers behind it may take at that edge in the device. The clear itself
// then takes the register as usual at the edge.
module sram_tear_tb;

  int core_half = 5555;
  int mem_half = 4000;
  int ref_half = 20000;
  int seed = 1;
  int trials = 400;
  int window_log2 = 10;
  int plant = 0;
  int show_errors = 10;

  initial begin
    void'($value$plusargs("core_half=%d", core_half));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("window_log2=%d", window_log2));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("show_errors=%d", show_errors));
    void'($urandom(seed));
  end

  `include "controller_hookup.svh"

  // The device is scaled to a window of 2^window_log2 words at the top of the address
  // space: the address bits above the window are tied high at the model, so every
  // address, torn or not, lands in the window, and a wipe from the window's base writes
  // each word once. The 50 ms budget of the specification is scaled with the word count.
  initial window_base = 22'((1 << 22) - (1 << window_log2));

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= show_errors)
      $display("%0t error: %s", $time, message);
  endtask

  function automatic logic [31:0] data_of(input logic [35:0] word);
    return {word[34:27], word[25:18], word[16:9], word[7:0]};
  endfunction

  function automatic logic [35:0] with_parity(input logic [31:0] data);
    logic [35:0] word;
    for (int b = 0; b < 4; b++)
      word[9*b +: 9] = {^data[8*b +: 8], data[8*b +: 8]};
    return word;
  endfunction

  function automatic logic [11:0] address_hash(input logic [21:0] address);
    return address[11:0] ^ {address[21:12], address[21:20]};
  endfunction

  // trial state
  // PRE: before zeroize, ZEROIZED: until the clear, POST: after the clear
  typedef enum {PRE, ZEROIZED, POST} stage_t;

  stage_t      stage = POST;
  bit          traffic = 1'b0;
  bit          zero_check = 1'b0;
  bit          discard_expected = 1'b0;
  bit          tears_armed = 1'b0;
  int          trial = 0;
  logic [31:0] serial = 1;

  logic [21:0] pending [logic [31:0]];
  logic [21:0] post_pending [logic [31:0]];
  bit          discarded [logic [31:0]];
  logic [31:0] buffered_data [$];
  logic [31:0] last_key = 32'hA5A5_A5A5;
  logic [31:0] key_words [logic [21:0]];
  logic [31:0] reference [logic [21:0]];
  logic [31:0] expected [$];
  int          reads_owed = 0;

  longint      accepted_reads = 0;
  longint      accepted_writes = 0;
  longint      discarded_commands = 0;
  longint      zero_answers = 0;
  longint      post_reads = 0;
  longint      forgotten = 0;

  // words written by a torn command, or by anything after the wipe's first write
  logic [31:0] torn_writes [logic [21:0]];
  longint      late_writes = 0;

  // commands
  always @(posedge clk_core) begin
    if (cmd_valid && cmd_ready) begin
      if (cmd_write) begin
        accepted_writes++;
        if (discard_expected) begin
          discarded[cmd_data] = 1'b1;
          discarded_commands++;
        end else if (stage == POST) begin
          post_pending[cmd_data] = cmd_address | window_base;
          reference[cmd_address | window_base] = cmd_data;
          buffered_data.push_back(cmd_data);
        end else begin
          pending[cmd_data] = cmd_address | window_base;
          buffered_data.push_back(cmd_data);
          last_key = cmd_data;
        end
      end else begin
        accepted_reads++;
        reads_owed++;
        if (discard_expected)
          discarded_commands++;
        if (stage == POST) begin
          post_reads++;
          expected.push_back(reference.exists(cmd_address | window_base) ?
                             reference[cmd_address | window_base] : '0);
        end
      end
    end
    if (!cmd_valid || cmd_ready) begin
      cmd_valid <= traffic && $urandom_range(0, 3) != 0;
      cmd_write <= $urandom_range(0, 1);
      cmd_address <= stage == POST ? 22'($urandom) | window_base : 22'($urandom);
      cmd_data <= {8'hA5, serial[23:0]};
      serial <= serial + 1;
    end
  end

  // responses
  always @(posedge clk_core) begin
    if (rsp_valid && rsp_ready) begin
      if (reads_owed == 0)
        error($sformatf("response %h without a read", rsp_data));
      else
        reads_owed--;
      if (zero_check) begin
        zero_answers++;
        if (rsp_data != '0 || rsp_parity_error)
          error($sformatf("response %h parity error %b while zeroized", rsp_data, rsp_parity_error));
      end
      if (stage == POST && expected.size() > 0) begin
        logic [31:0] e;
        e = expected.pop_front();
        if (rsp_data != e || rsp_parity_error)
          error($sformatf("read after the clear returned %h parity error %b, expected %h", rsp_data,
                          rsp_parity_error, e));
      end
    end
    rsp_ready <= $urandom_range(0, 9) < 7;
  end

  // a port held by a clk_mem reset while zeroized forgets the reads it owes, and a clk_core
  // reset clears the count
  always @(posedge clk_core) begin
    if (dropping && (cmd_ready || rsp_valid))
      error("cmd_ready or rsp_valid while dropping");
    if (dropping || reset_core) begin
      forgotten += reads_owed;
      reads_owed = 0;
    end
  end

  // torn command outcomes
  typedef enum {
    NO_COMMAND, NOT_LIVE, DROPPED_NOT_LIVE, DROPPED_AT_ENTRY, DROPPED_IN_QUEUE, EXECUTED_READ,
    POSTED_DROPPED, WRITTEN_BEFORE_WIPE, EXECUTED_AFTER_WIPE_START, UNRESOLVED, RESET_QUEUE_ONLY,
    RESET_BUFFER_TAKEN, RESET_NOTHING_ISSUED, RESET_ISSUED_READ, RESET_ISSUED_WRITE,
    RESPONSE_DRAINED, RESPONSE_EMPTY, WALK_MASKED, WALK_UNMASKED, OUTCOMES
  } outcome_t;

  longint outcome_count [OUTCOMES];
  longint tears = 0;
  longint phase_bins [8];
  logic [31:0] tracked_data = '0;
  bit          tracked_posted = 1'b0;
  bit          tracked_written = 1'b0;
  bit          tracked_late = 1'b0;
  longint      last_mem_edge = 0;

  initial
    for (int i = 0; i < OUTCOMES; i++)
      outcome_count[i] = 0;

  initial
    for (int i = 0; i < 8; i++)
      phase_bins[i] = 0;

  function automatic string outcome_name(input int o);
    case (o)
      NO_COMMAND:                return "read register held no command for the queue";
      NOT_LIVE:                  return "read register held a filler";
      DROPPED_NOT_LIVE:          return "dropped at entry, bit 55 torn to zero";
      DROPPED_AT_ENTRY:          return "dropped at entry by the wipe";
      DROPPED_IN_QUEUE:          return "entered, dropped by the wipe in the queue";
      EXECUTED_READ:             return "executed as a read before the wipe";
      POSTED_DROPPED:            return "posted, dropped with the write buffer by the wipe";
      WRITTEN_BEFORE_WIPE:       return "written to the SRAM before the wipe";
      EXECUTED_AFTER_WIPE_START: return "executed after the wipe start";
      UNRESOLVED:                return "anything else";
      RESET_QUEUE_ONLY:          return "clk_mem reset: queue torn, nothing taken";
      RESET_BUFFER_TAKEN:        return "clk_mem reset: torn head taken by the buffer walk";
      RESET_NOTHING_ISSUED:      return "clk_core reset: control torn, nothing issued";
      RESET_ISSUED_READ:         return "clk_core reset: read issued on the edge";
      RESET_ISSUED_WRITE:        return "clk_core reset: write issued on the edge";
      RESPONSE_DRAINED:          return "response FIFO read register torn, drained";
      RESPONSE_EMPTY:            return "response FIFO read register torn, no entry";
      WALK_MASKED:               return "walk or filler write under a clk_mem read, register held";
      WALK_UNMASKED:             return "walk or filler write under a clk_mem read, register free";
      default:                   return "?";
    endcase
  endfunction

  // masks: uniform, one old bit cleared in turn, command bits kept with the rest
  // uniform, and mostly old
  function automatic logic [63:0] tear_mask(input int width, input longint index);
    logic [63:0] mask;
    mask = {$urandom, $urandom};
    case (index % 4)
      0: ;
      1: mask = ~(64'd1 << ((index / 4) % width));
      2: mask = mask | 64'h00C0_0000_0000_0000;
      3: mask = mask | {$urandom, $urandom} | {$urandom, $urandom};
    endcase
    return mask & ((64'd1 << width) - 1);
  endfunction

  // old values, taken between clk_mem edges
  logic [55:0] read_word_old;
  logic [55:0] incoming_old;
  logic [55:0] queue_old [4];
  logic [33:0] response_storage_old [16];
  logic [33:0] staged_old;

  // control registers of the head queue, the write buffer and the responses that the
  // command reset clears, with buffer_empty (bit 30) and response_room (bit 1) set by it
  localparam int CONTROL_BITS = 71;
  localparam logic [CONTROL_BITS-1:0] CONTROL_RESET = (CONTROL_BITS'(1) << 30) | (CONTROL_BITS'(1) << 1);

  logic [CONTROL_BITS-1:0] control_old;
  wire  [CONTROL_BITS-1:0] control_now;

  assign control_now = {dut.port.incoming_valid, dut.port.queue_valid, dut.port.queue_age[0],
                        dut.port.queue_age[1], dut.port.queue_age[2], dut.port.queue_age[3],
                        dut.port.head_ready, dut.port.queue_hazard, dut.port.buffer_write_pointer,
                        dut.port.buffer_read_pointer, dut.port.buffer_count, dut.port.buffer_one,
                        dut.port.buffer_empty, dut.port.buffer_full, dut.port.buffer_readable,
                        dut.port.draining, dut.port.epoch, dut.port.idle_count, dut.port.respond,
                        dut.port.skid_write_pointer, dut.port.skid_read_pointer,
                        dut.port.response_reserved, dut.port.response_room, dut.port.response_drained};

  // taken 1 ps after each clk_mem edge, and kept while the clear or reset holds them
  always @(posedge clk_mem) begin
    #1;
    if (!dut.port.command_fifo.cleared_read.read_held)
      read_word_old = dut.port.command_fifo.cleared_read.read_word;
    if (!dut.port.queue_clear) begin
      incoming_old = dut.port.incoming;
      for (int i = 0; i < 4; i++)
        queue_old[i] = dut.port.queue_command[i];
    end
    if (!dut.port.response_fifo.clearable.storage_held) begin
      for (int i = 0; i < 16; i++)
        response_storage_old[i] = dut.port.response_fifo.clearable.storage[i];
      staged_old = dut.port.response_fifo.clearable.staged_data;
    end
    if (!dut.port.command_reset)
      control_old = control_now;
  end

  longint last_core_edge = 0;

  always @(posedge clk_mem)
    last_mem_edge = $time;

  always @(posedge clk_core)
    last_core_edge = $time;

  function automatic void count_phase();
    longint phase;
    phase = ($time - last_mem_edge) % (2 * mem_half);
    phase_bins[phase * 8 / (2 * mem_half)]++;
  endfunction

  // tear of the command FIFO's read register where zeroize's clear reaches it
  task automatic tear_read_register();
    logic [55:0] torn;
    logic [55:0] mask;
    bit          popped;
    bit          entered;
    logic [55:0] old;
    #1;
    old = read_word_old;
    mask = 56'(tear_mask(56, tears));
    torn = old & mask;
    popped = dut.port.command_valid && dut.port.command_pop;
    if (plant != 10)
      dut.port.command_fifo.cleared_read.read_word = torn;
    #1;
    if (last_mem_edge < $time - 1 && dut.port.command != torn)
      error("the torn read register word did not reach the command port");
    tears++;
    count_phase();
    @(posedge clk_mem);
    #1;
    entered = dut.port.incoming_valid && dut.port.incoming == torn;
    if (!popped)
      outcome_count[NO_COMMAND]++;
    else if (!old[55])
      outcome_count[NOT_LIVE]++;
    else if (!entered)
      outcome_count[torn[55] ? DROPPED_AT_ENTRY : DROPPED_NOT_LIVE]++;
    else begin
      // a hash that does not match the torn address only moves the hazard check
      if ($urandom_range(0, 1))
        dut.port.incoming_hash = address_hash(old[53:32]) & 12'($urandom);
      // planted: the tracker looks for another word
      track_torn(plant == 9 ? torn ^ 56'd1 : torn);
    end
  endtask

  task automatic track_torn(input logic [55:0] torn);
    bit resolved;
    longint start;
    resolved = 1'b0;
    start = $time;
    tracked_data = torn[31:0];
    tracked_posted = 1'b0;
    tracked_written = 1'b0;
    while (!resolved && $time - start < 64'd20_000_000) begin
      @(posedge clk_mem);
      if (tracked_written) begin
        outcome_count[tracked_late ? EXECUTED_AFTER_WIPE_START : WRITTEN_BEFORE_WIPE]++;
        resolved = 1'b1;
      end else if (dut.port.wipe_active) begin
        if (tracked_posted) begin
          // a drain issued just before the wipe still reaches the bus
          repeat (8) @(posedge clk_mem);
          #1;
          if (tracked_written)
            outcome_count[tracked_late ? EXECUTED_AFTER_WIPE_START : WRITTEN_BEFORE_WIPE]++;
          else
            outcome_count[POSTED_DROPPED]++;
        end else
          outcome_count[DROPPED_IN_QUEUE]++;
        resolved = 1'b1;
      end else if (!tracked_posted && dut.port.queue_valid[0] && 56'(dut.port.head) == torn) begin
        if (dut.port.read_go) begin
          outcome_count[EXECUTED_READ]++;
          resolved = 1'b1;
        end else if (dut.port.post)
          tracked_posted = 1'b1;
      end
    end
    if (!resolved) begin
      outcome_count[UNRESOLVED]++;
      error($sformatf("torn command %h neither executed nor dropped in 20 us", torn));
    end
    tracked_posted = 1'b0;
  endtask

  // tear of the incoming register and the queue entries where a clk_mem reset reaches them
  task automatic tear_queue();
    logic [55:0] head_torn;
    logic [5:0]  clear_address;
    #1;
    head_torn = queue_old[0] & 56'(tear_mask(56, tears));
    if (plant != 10) begin
      dut.port.queue_command[0] = head_torn;
      for (int i = 1; i < 4; i++)
        dut.port.queue_command[i] = queue_old[i] & 56'(tear_mask(56, tears + i));
      dut.port.incoming = incoming_old & 56'(tear_mask(56, tears + 4));
    end
    #1;
    if (last_mem_edge < $time - 1 && 56'(dut.port.head) != head_torn)
      error("the torn head entry was not taken");
    clear_address = dut.port.clear_address;
    tears++;
    count_phase();
    @(posedge clk_mem);
    #1;
    if (head_torn[31:0] != '0 && dut.port.buffer_data[clear_address] == head_torn[31:0])
      outcome_count[RESET_BUFFER_TAKEN]++;
    else
      outcome_count[RESET_QUEUE_ONLY]++;
  endtask

  // tear of the head queue's and the write buffer's control where a clk_core reset
  // reaches them through the command reset synchronizer
  task automatic tear_control();
    logic [CONTROL_BITS-1:0] mask;
    #1;
    mask = CONTROL_BITS'({tear_mask(64, tears), tear_mask(64, tears + 1)});
    if (plant != 10)
      {dut.port.incoming_valid, dut.port.queue_valid, dut.port.queue_age[0], dut.port.queue_age[1],
       dut.port.queue_age[2], dut.port.queue_age[3], dut.port.head_ready, dut.port.queue_hazard,
       dut.port.buffer_write_pointer, dut.port.buffer_read_pointer, dut.port.buffer_count,
       dut.port.buffer_one, dut.port.buffer_empty, dut.port.buffer_full, dut.port.buffer_readable,
       dut.port.draining, dut.port.epoch, dut.port.idle_count, dut.port.respond,
       dut.port.skid_write_pointer, dut.port.skid_read_pointer, dut.port.response_reserved,
       dut.port.response_room, dut.port.response_drained} = (control_old & mask) | (CONTROL_RESET & ~mask);
    #1;
    if (last_mem_edge < $time - 1 && control_now != ((control_old & mask) | (CONTROL_RESET & ~mask)))
      error("the torn control registers were not taken");
    tears++;
    count_phase();
    @(posedge clk_mem);
    #1;
    if (!dut.port.iss_valid || dut.port.iss_wipe)
      outcome_count[RESET_NOTHING_ISSUED]++;
    else if (dut.port.iss_write)
      outcome_count[RESET_ISSUED_WRITE]++;
    else
      outcome_count[RESET_ISSUED_READ]++;
  endtask

  // tear of the response FIFO's staged write and words where zeroize's clear reaches them
  // on clk_mem, and of its clk_core read register in the next clk_core clock
  task automatic tear_responses();
    logic [3:0]  address;
    logic [33:0] torn;
    #1;
    if (dut.port.response_fifo.clearable.staged)
      dut.port.response_fifo.clearable.storage[dut.port.response_fifo.clearable.staged_address] =
        staged_old & 34'(tear_mask(34, tears));
    address = dut.port.response_fifo.read_address_next;
    torn = response_storage_old[address] & 34'(tear_mask(34, tears + 1));
    @(posedge clk_core);
    #1;
    if (plant != 10)
      dut.port.response_fifo.read_data = torn;
    #1;
    if (last_core_edge < $time - 1 &&
        {dut.port.fifo_rsp_live, dut.port.fifo_rsp_parity_error, dut.port.fifo_rsp_data} != torn)
      error("the torn response word did not reach the core port");
    tears++;
    outcome_count[torn[33] ? RESPONSE_DRAINED : RESPONSE_EMPTY]++;
  endtask

  // The command FIFO's walk and fillers write on clk_core while zeroize is high. A write
  // within 1 ns of a clk_mem edge at which the read register takes the same word may tear
  // it, which matters only while the register is not held by the clear.
  longint      walk_time = -1;
  logic [3:0]  walk_address;
  longint      read_time = -1;
  logic [3:0]  read_address;

  task automatic walk_coincidence(input logic [3:0] address);
    if (dut.port.command_fifo.cleared_read.read_held)
      outcome_count[WALK_MASKED]++;
    else begin
      outcome_count[WALK_UNMASKED]++;
      dut.port.command_fifo.cleared_read.read_word =
        dut.port.command_fifo.cleared_read.read_word & 56'(tear_mask(56, tears));
      tears++;
    end
  endtask

  always @(posedge clk_core)
    if (tears_armed && dut.port.zeroize_core) begin
      walk_time = $time;
      walk_address = dut.port.command_fifo.write_fire ? dut.port.command_fifo.write_binary[3:0] :
                                                         dut.port.command_fifo.ram.walk.walk_address;
      if ($time - read_time <= 1000 && read_address == walk_address)
        walk_coincidence(walk_address);
    end

  always @(posedge clk_mem)
    if (tears_armed) begin
      read_time = $time;
      read_address = dut.port.command_fifo.read_address_next;
      if (walk_time >= 0 && $time - walk_time <= 1000 && read_address == walk_address)
        walk_coincidence(read_address);
    end

  always @(posedge dut.port.command_fifo.cleared_read.read_held)
    if (tears_armed)
      tear_read_register();

  always @(posedge dut.port.response_fifo.clearable.storage_held)
    if (tears_armed)
      tear_responses();

  bit tear_queue_armed = 1'b0;
  bit tear_control_armed = 1'b0;

  always @(posedge reset_mem)
    if (tear_queue_armed)
      tear_queue();

  always @(posedge dut.port.command_reset)
    if (tear_control_armed)
      tear_control();

  // writes seen at the SRAM
  bit          wipe_writing = 1'b0;
  bit          wipe_expected = 1'b0;
  bit          planted = 1'b0;
  longint      torn_before_wipe = 0;
  longint      cut_writes = 0;

  // A torn command or a stale write buffer entry drained on a torn reset edge carries
  // bits of data that the port has taken since the last wipe.
  function automatic bit key_subset(input logic [31:0] d);
    foreach (buffered_data[i])
      if ((d & ~buffered_data[i]) == '0)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_mem) begin
    while (sram.write_log.size() > 0) begin
      sram_model_pkg::write_record_t w;
      logic [31:0] d;
      w = sram.write_log.pop_front();
      d = data_of(w.word);
      if (tracked_posted && !tracked_written && w.driven && d == tracked_data) begin
        tracked_written = 1'b1;
        tracked_late = wipe_writing;
      end
      if (wipe_expected && w.word == '0 && w.address == window_base && wipe_active)
        wipe_writing = 1'b1;
      if (!w.driven) begin
        cut_writes++;
        if (stage == POST)
          error($sformatf("write to %h cut after the clear", w.address));
      end else if (stage == POST) begin
        if (post_pending.exists(d) && post_pending[d] == w.address)
          post_pending.delete(d);
        else
          error($sformatf("write of %h to %h after the clear was never commanded", w.word, w.address));
      end else if (discarded.exists(d)) begin
        error($sformatf("write of %h to %h taken while zeroized reached the device", d, w.address));
      end else if (wipe_writing) begin
        if (w.word != '0) begin
          late_writes++;
          torn_writes[w.address] = d;
        end else if (plant == 1 && !planted && key_words.exists(w.address)) begin
          // planted: the model keeps the key word instead of the wipe's zero
          sram.memory[w.address] = with_parity(key_words[w.address]);
          planted = 1'b1;
        end
      end else if (pending.exists(d) && pending[d] == w.address) begin
        pending.delete(d);
        key_words[w.address] = d;
      end else if (tears > 0 && key_subset(d)) begin
        torn_before_wipe++;
        torn_writes[w.address] = d;
        if (d != '0)
          key_words[w.address] = d;
      end else
        error($sformatf("write of %h to %h was never commanded", w.word, w.address));
    end
  end

  // words of the controller that can hold key data, as in the unit testbench
  function automatic int store_residue();
    int words;
    words = int'(dut.port.command_fifo.read_data != '0) + int'(dut.port.incoming != '0) +
            int'(dut.port.response_fifo.clearable.staged_data != '0) +
            int'(dut.port.response_fifo.read_data != '0) + int'(dut.port.buffer_data_out != '0) +
            int'(dut.port.s0_data != '0) + int'(dut.port.s1_word != '0);
    for (int i = 0; i < 16; i++)
      words += int'(dut.port.command_fifo.memory[i] != '0) +
               int'(dut.port.response_fifo.clearable.storage[i] != '0);
    for (int i = 0; i < 4; i++)
      words += int'(dut.port.queue_command[i] != '0);
    for (int i = 0; i < 64; i++)
      words += int'(dut.port.buffer_data[i] != '0);
    for (int i = 0; i < 8; i++)
      words += int'(dut.port.skid[i] != '0);
    return words;
  endfunction

  // figures
  longint worst_wipe = 0;
  longint worst_reopen = 0;
  longint key_words_checked = 0;
  longint budget = 0;
  longint trials_run = 0;
  int     kind_count [4] = '{0, 0, 0, 0};

  task automatic wait_clocks_until_ready(input int limit, input string what);
    int count;
    count = 0;
    while (reset_core || reset_mem) @(posedge clk_core);
    while (!cmd_ready && count <= limit) begin
      @(posedge clk_core);
      count++;
    end
    if (!cmd_ready)
      error($sformatf("cmd_ready still low %0d clk_core clocks after %s", limit, what));
    if (count > worst_reopen)
      worst_reopen = count;
  endtask

  task automatic run_trial(input int kind);
    longint zeroize_time;
    longint reset_offset;
    longint request_time;
    longint done_time;
    int     waited;
    int     residue;
    trial++;
    trials_run++;
    kind_count[kind]++;
    stage = PRE;
    key_words.delete();
    torn_writes.delete();
    pending.delete();
    discarded.delete();

    if (plant == 18 && trial == 1)
      #(longint'(trials) * 64'd100_000_000);

    // traffic fills the FIFO, the queue and the write buffer
    traffic = 1'b1;
    if (plant == 15 && trial == 1)
      fork plant_before_zeroize(); join_none
    repeat ($urandom_range(20, 300)) @(posedge clk_core);
    #($urandom_range(0, 2 * core_half));

    // With kind 3 the wipe starts 0.2 to 5 us before zeroize reaches clk_core, as when
    // clk_core is slow to return, so the tear comes while the wipe holds the device.
    request_time = -1;
    if (kind == 3) begin
      wipe_resume_address = window_base;
      wipe_request = 1'b1;
      wipe_expected = 1'b1;
      request_time = $time;
      #(longint'($urandom_range(200, 5000)) * 1000);
    end

    // A reset comes 200 ns before to 200 ns after zeroize, as on a reset request or a
    // loss of lock, which are zeroization triggers.
    reset_offset = longint'($urandom_range(0, 400000)) - 200000;
    tears_armed = 1'b1;
    tear_queue_armed = kind == 1;
    tear_control_armed = kind == 2;
    if (kind != 0 && reset_offset < 0) begin
      if (kind == 1) reset_mem_raw = 1'b1; else reset_core_raw = 1'b1;
      #(-reset_offset);
    end
    zeroize = 1'b1;
    zeroize_time = $time;
    stage = ZEROIZED;
    if (kind != 0 && reset_offset >= 0)
      fork
        begin
          #(reset_offset);
          if (kind == 1) reset_mem_raw = 1'b1; else reset_core_raw = 1'b1;
        end
      join_none

    repeat (3) @(posedge clk_core);
    #1;
    zero_check = 1'b1;
    discard_expected = 1'b1;
    if (plant == 8 || plant == 12)
      fork plant_in_discard(plant == 8); join_none

    // the wipe request follows zeroize after one clk_ref clock in the card, and here
    // after 0 to 400 ns, and after the reset
    if (kind != 0) begin
      #(longint'($urandom_range(300, 1000)) * 1000);
      reset_mem_raw = 1'b0;
      reset_core_raw = 1'b0;
      tear_queue_armed = 1'b0;
      tear_control_armed = 1'b0;
    end
    if (kind != 3) begin
      #($urandom_range(0, 400) * 1000);
      if (plant == 9)
        #(64'd25_000_000);
      if (plant == 8)
        #(64'd2_000_000);
      wipe_resume_address = window_base;
      wipe_request = 1'b1;
      wipe_expected = 1'b1;
    end else
      zeroize_time = request_time;

    if (plant == 3 && trial == 1) begin
      // planted: one written count of the wipe is lost
      while (!dut.port.wipe_written) @(posedge clk_mem);
      force dut.port.wipe_written = 1'b0;
      @(posedge clk_mem);
      #1;
      release dut.port.wipe_written;
    end

    while (!wipe_done && $time - zeroize_time <= budget) @(posedge clk_mem);
    done_time = $time;
    if (!wipe_done)
      error($sformatf("trial %0d: wipe not done %0d ns after zeroize", trial, budget / 1000));
    if (done_time - zeroize_time > worst_wipe)
      worst_wipe = done_time - zeroize_time;
    repeat (10) @(posedge clk_mem);
    #1;

    // every word of the window is zero, key word or not
    for (int a = 0; a < (1 << window_log2); a++) begin
      logic [21:0] address;
      address = window_base + 22'(a);
      if (sram.memory[address] != '0) begin
        error($sformatf("trial %0d: word %h is %h after the wipe%s%s", trial, address, sram.memory[address],
                        key_words.exists(address) ? ", it held key data" : "",
                        torn_writes.exists(address) ? ", written by a torn command" : ""));
        break;
      end
    end
    key_words_checked += key_words.size();

    if (plant == 7 && trial == 1)
      dut.port.buffer_data[5] = last_key;
    residue = store_residue();
    if (residue != 0)
      error($sformatf("trial %0d: %0d words of the controller not zero after the wipe", trial, residue));
    buffered_data.delete();

    // the core stops and every owed read is answered
    repeat ($urandom_range(0, 200)) @(posedge clk_core);
    traffic = 1'b0;
    waited = 0;
    while ((cmd_valid || reads_owed > 0) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (reads_owed > 0)
      error($sformatf("trial %0d: %0d reads not answered 2,000 clocks into the discard", trial, reads_owed));

    // the clear, with the walk's last writes watched
    if (plant == 4 && trial == 1)
      force dut.port.command_write_ready = 1'b0;
    wipe_request = 1'b0;
    wipe_expected = 1'b0;
    zeroize = 1'b0;
    repeat (3) @(posedge clk_core);
    #1;
    tears_armed = 1'b0;
    zero_check = 1'b0;
    discard_expected = 1'b0;
    stage = POST;
    wipe_writing = 1'b0;
    reference.delete();
    post_pending.delete();
    expected.delete();
    if (plant == 13 && trial == 1)
      force wipe_active = 1'b1;
    repeat (8) @(posedge clk_ref);
    if (plant == 13 && trial == 1)
      release wipe_active;
    if (wipe_done || wipe_active)
      error($sformatf("trial %0d: wipe_done or wipe_active high after the request fell", trial));

    wait_clocks_until_ready(200, "the clear");
    if (plant == 4 && trial == 1)
      release dut.port.command_write_ready;

    // the port works as before
    traffic = 1'b1;
    if (plant == 16 && trial == 1)
      force rsp_valid = 1'b0;
    if (plant == 17 && trial == 1)
      fork plant_cut_write(); join_none
    if (plant == 2 || plant == 5)
      fork plant_late_tear(plant == 2); join_none
    repeat (60) @(posedge clk_core);
    traffic = 1'b0;
    waited = 0;
    while ((cmd_valid || reads_owed > 0 || post_pending.size() > 0) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (reads_owed > 0 || post_pending.size() > 0)
      error($sformatf("trial %0d: %0d reads and %0d writes after the clear not done in 2,000 clocks",
                      trial, reads_owed, post_pending.size()));
    if (expected.size() > 0)
      error($sformatf("trial %0d: %0d responses after the clear missing", trial, expected.size()));
    if (plant == 16 && trial == 1)
      release rsp_valid;
    repeat (20) @(posedge clk_mem);
  endtask

  // Planted: a command read after the clear is torn as if the clear had come then. With
  // key set it becomes a write of key data from before the zeroization, otherwise the
  // write bit of a write is cleared, so that it reads.
  task automatic plant_late_tear(input bit key);
    logic [55:0] word;
    bit          done;
    done = 1'b0;
    while (!done) begin
      @(negedge clk_mem);
      word = dut.port.command_fifo.cleared_read.read_word;
      if (dut.port.command_valid && dut.port.command_pop && word[55] && word[54]) begin
        if (key)
          word[31:0] = last_key;
        else
          word[54] = 1'b0;
        dut.port.command_fifo.cleared_read.read_word = word;
        done = 1'b1;
      end
    end
  endtask

  // Planted: a write taken while zeroized is put into the command FIFO's read register
  // as a live command, or the port forgets the reads it owes.
  task automatic plant_in_discard(input bit write);
    logic [31:0] d;
    if (!write) begin
      @(posedge clk_core);
      #1;
      dut.port.reads_counted = '0;
      return;
    end
    while (discarded.size() == 0) @(posedge clk_core);
    void'(discarded.first(d));
    forever begin
      @(negedge clk_mem);
      if (dut.port.wipe_active || planted)
        break;
      if (dut.port.command_valid && dut.port.command_pop) begin
        dut.port.command_fifo.cleared_read.read_word = {1'b1, 1'b1, 22'h3FFC01, d};
        planted = 1'b1;
      end
    end
  endtask

  // Planted: a write of data that no command carried is put into the read register
  // before zeroize, or a clk_mem reset cuts a write after the clear.
  task automatic plant_before_zeroize();
    forever begin
      @(negedge clk_mem);
      if (stage != PRE)
        break;
      if (dut.port.command_valid && dut.port.command_pop) begin
        dut.port.command_fifo.cleared_read.read_word = {1'b1, 1'b1, 22'h3FFC02, 32'h5A00_0001};
        break;
      end
    end
  endtask

  task automatic plant_cut_write();
    @(posedge sram_clk iff (!sram_ce_n && !sram_we_n));
    #2000;
    reset_mem_raw = 1'b1;
    #200000;
    reset_mem_raw = 1'b0;
  endtask

  // planted: rsp_valid while the port drops
  always @(posedge clk_core)
    if (plant == 14 && dropping && !planted) begin
      planted = 1'b1;
      force rsp_valid = 1'b1;
      repeat (2) @(posedge clk_core);
      #1;
      release rsp_valid;
    end

  // planted: a response while zeroized that is not zero
  always @(posedge clk_core)
    if (plant == 6 && zero_check && trial == 1 && !planted) begin
      planted = 1'b1;
      force rsp_data = 32'hA5A5_0001;
      repeat (50) @(posedge clk_core);
      #1;
      release rsp_data;
    end

  // sequence
  initial begin
    #1;
    budget = 64'd50_000_000_000 * (64'd1 << window_log2) / (64'd1 << 22);
    for (int a = 0; a < (1 << window_log2); a++)
      sram.memory[window_base + 22'(a)] = 36'h9_5A5A_5A5A;
    sram.wipe_armed = 1'b0;
    #(400000);
    reset_core_raw = 1'b0;
    reset_mem_raw = 1'b0;
    wait_clocks_until_ready(100, "the power-on reset");

    for (int n = 0; n < trials; n++)
      run_trial(n % 10 < 7 ? 0 : n % 10 == 7 ? 3 : n % 10 == 8 ? 1 : 2);

    $display("trials: %0d (%0d zeroize alone, %0d after the wipe's start, %0d with a clk_mem reset, %0d with a clk_core reset), window %0d words, budget %0d ns, worst zeroize or request to wipe done %0d ns",
             trials_run, kind_count[0], kind_count[3], kind_count[1], kind_count[2], 1 << window_log2, budget / 1000,
             worst_wipe / 1000);
    $display("commands: %0d reads %0d writes, %0d taken while zeroized, %0d zero answers, %0d reads after the clear, %0d reads forgotten, worst reopen %0d clocks",
             accepted_reads, accepted_writes, discarded_commands, zero_answers, post_reads, forgotten, worst_reopen);
    $display("tears: %0d injected, %0d torn writes at the SRAM before the wipe, %0d nonzero writes after its first write, %0d writes cut by a reset, %0d key words checked zero after the wipe",
             tears, torn_before_wipe, late_writes, cut_writes, key_words_checked);
    for (int o = 0; o < OUTCOMES; o++)
      $display("  %-62s %0d", outcome_name(o), outcome_count[o]);
    $display("  phase after the clk_mem edge, in eighths of a clock: %0d %0d %0d %0d %0d %0d %0d %0d",
             phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3], phase_bins[4], phase_bins[5],
             phase_bins[6], phase_bins[7]);
    if (sram.errors != 0)
      error($sformatf("%0d errors in the SRAM model", sram.errors));
    if (errors == 0)
      $display("sram_tear_tb: passed");
    else
      $display("sram_tear_tb: failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1;
    #(longint'(trials) * 64'd100_000_000);
    error("time limit");
    $display("sram_tear_tb: failed (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
