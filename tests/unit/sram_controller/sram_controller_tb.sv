`timescale 1ps/1ps
`default_nettype none

module sram_controller_tb;

  int core_half = 5555;
  int mem_half = 4000;
  int ref_half = 20000;
  int seed = 1;
  int commands = 20000;
  int resets = 8;
  int show_errors = 10;
  int phases = 63;

  initial begin
    void'($value$plusargs("core_half=%d", core_half));
    void'($value$plusargs("mem_half=%d", mem_half));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("commands=%d", commands));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("show_errors=%d", show_errors));
    void'($value$plusargs("phases=%d", phases));
    void'($urandom(seed));
  end

  `include "controller_hookup.svh"

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= show_errors)
      $display("%0t error: %s", $time, message);
  endtask

  function automatic logic parity_good(input logic [35:0] word);
    for (int b = 0; b < 4; b++)
      if (^word[9*b +: 9])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] data_of(input logic [35:0] word);
    return {word[34:27], word[25:18], word[16:9], word[7:0]};
  endfunction

  // scoreboard
  typedef struct {
    logic [21:0] address;
    logic [31:0] data;
    bit          parity_error;
    bit          unknown;
    bit          zero;
  } expect_t;

  logic [31:0] reference [logic [21:0]];
  bit          unknown [logic [21:0]];
  int          fault [logic [21:0]];
  logic [21:0] pending [logic [31:0]];
  bit          orphan [logic [31:0]];
  bit          orphans_closed = 1'b1;
  bit          contents_unknown = 1'b0;
  bit          close_on_accept = 1'b0;
  expect_t     expected [$];
  logic [31:0] next_data = 1;
  longint      accepted_reads = 0;
  longint      accepted_writes = 0;
  longint      responses = 0;
  longint      dropped = 0;
  longint      parity_errors = 0;

  // Reads that the port took and that a reset or a wipe dropped are still owed by it, and
  // it answers them with zero words when zeroize rises. A clk_core reset clears the debt.
  int          reads_owed = 0;
  bit          zero_answers = 1'b0;
  bit          discard_expected = 1'b0;
  logic [21:0] discarded [logic [31:0]];
  longint      discarded_commands = 0;
  longint      zero_responses = 0;

  function automatic logic [31:0] reference_of(input logic [21:0] a);
    return reference.exists(a) ? reference[a] : '0;
  endfunction

  // Every write not yet seen at the SRAM may be lost, so its address holds an unknown
  // value until it is written again. Reads still waiting are dropped once the reset
  // has closed both FIFOs, because no response to them can arrive after that. A wipe
  // completes the reads already issued, so their responses keep their order and the
  // rest are dropped when the wipe ends.
  function automatic void losses_allowed(input bit drop_reads);
    if (drop_reads) begin
      dropped += expected.size();
      reads_owed += expected.size();
      expected.delete();
    end
    foreach (pending[d]) begin
      orphan[d] = 1'b1;
      unknown[pending[d]] = 1'b1;
    end
    pending.delete();
    orphans_closed = 1'b0;
    close_on_accept = 1'b0;
  endfunction

  // command generation
  typedef struct {
    bit          write;
    logic [21:0] address;
  } command_t;

  command_t    directed [$];
  bit          traffic = 1'b0;
  bit          hold_valid = 1'b0;
  int          write_percent = 50;
  int          hot_percent = 60;
  int          raw_percent = 10;
  logic [21:0] hot_base = 22'h012340;
  logic [21:0] last_written = '0;

  function automatic command_t random_command();
    command_t c;
    int pick;
    if (directed.size() > 0)
      return directed.pop_front();
    c.write = $urandom_range(0, 99) < write_percent;
    pick = $urandom_range(0, 99);
    if (!c.write && pick < raw_percent)
      c.address = last_written;
    else if (pick < raw_percent + hot_percent)
      c.address = hot_base + 22'($urandom_range(0, 63));
    else
      c.address = 22'($urandom);
    return c;
  endfunction

  task automatic load_command();
    command_t c;
    c = random_command();
    cmd_write <= c.write;
    cmd_address <= c.address;
    cmd_data <= next_data;
    if (c.write)
      next_data = next_data + 1;
  endtask

  int reset_mem_count = 0;
  int wipe_hold_count = 0;

  always @(posedge clk_core) begin
    if (cmd_ready && reset_core)
      error("cmd_ready while clk_core is in reset");
    if (cmd_ready && reset_mem_count >= 8)
      error("cmd_ready while clk_mem has been in reset for eight core clocks");
    if (cmd_ready && reset_mem_count >= 4 && zeroize)
      error("cmd_ready while zeroized and clk_mem has been in reset for four core clocks");
    if (rsp_valid && reset_mem_count >= 8)
      error("rsp_valid while clk_mem has been in reset for eight core clocks");
    if (cmd_ready && wipe_hold_count >= 24 && !zeroize)
      error("cmd_ready during a wipe");
    reset_mem_count <= reset_mem ? reset_mem_count + 1 : 0;
    wipe_hold_count <= wipe_request ? wipe_hold_count + 1 : 0;

    if (cmd_valid && cmd_ready) begin
      if (close_on_accept)
        orphans_closed = 1'b1;
      if (discard_expected) begin
        expect_t e;
        discarded_commands++;
        if (cmd_write) begin
          discarded[cmd_data] = cmd_address;
          accepted_writes++;
        end else begin
          e.address = cmd_address;
          e.data = '0;
          e.parity_error = 1'b0;
          e.unknown = 1'b0;
          e.zero = 1'b1;
          expected.push_back(e);
          accepted_reads++;
        end
      end else if (cmd_write) begin
        reference[cmd_address] = cmd_data;
        unknown.delete(cmd_address);
        fault.delete(cmd_address);
        pending[cmd_data] = cmd_address;
        last_written = cmd_address;
        accepted_writes++;
      end else begin
        expect_t e;
        e.address = cmd_address;
        e.data = reference_of(cmd_address);
        e.parity_error = 1'b0;
        e.unknown = contents_unknown || unknown.exists(cmd_address);
        e.zero = 1'b0;
        if (fault.exists(cmd_address)) begin
          e.parity_error = 1'b1;
          if (fault[cmd_address] % 9 != 8)
            e.data[8 * (fault[cmd_address] / 9) + fault[cmd_address] % 9] ^= 1'b1;
        end
        expected.push_back(e);
        accepted_reads++;
      end
      if (traffic || hold_valid || directed.size() > 0) begin
        load_command();
        cmd_valid <= hold_valid || directed.size() > 0 || $urandom_range(0, 4) != 0;
      end else
        cmd_valid <= 1'b0;
    end else if (!cmd_valid && (traffic || hold_valid || directed.size() > 0)) begin
      load_command();
      cmd_valid <= hold_valid || directed.size() > 0 || $urandom_range(0, 4) != 0;
    end
  end

  // responses
  always @(posedge clk_core) begin
    if (rsp_valid && reset_core)
      error("rsp_valid while clk_core is in reset");
    if (rsp_valid && rsp_ready) begin
      responses++;
      parity_errors += rsp_parity_error;
      if (zero_answers && rsp_data == '0 && !rsp_parity_error)
        zero_responses++;
      if (expected.size() == 0) begin
        if (zero_answers && reads_owed > 0 && rsp_data == '0 && !rsp_parity_error)
          reads_owed--;
        else
          error($sformatf("response %h without a read", rsp_data));
      end else begin
        expect_t e;
        e = expected.pop_front();
        if (e.zero && (rsp_data != '0 || rsp_parity_error))
          error($sformatf("read of %h taken while zeroized returned %h parity error %b", e.address,
                          rsp_data, rsp_parity_error));
        else if (!e.unknown && (e.data != rsp_data || e.parity_error != rsp_parity_error))
          error($sformatf("read of %h returned %h parity error %b, expected %h parity error %b",
                          e.address, rsp_data, rsp_parity_error, e.data, e.parity_error));
      end
    end
    rsp_ready <= hold_valid || $urandom_range(0, 9) < 7;
  end

  // A port held by a clk_mem reset while zeroized forgets the reads it owes, which its
  // arbiter answers instead, so they leave the expectations here. A forgotten read that
  // the port still answers is then a response without a read.
  longint drop_clocks = 0;
  longint forgotten = 0;

  always @(posedge clk_core) begin
    if (dropping && (cmd_ready || rsp_valid))
      error("cmd_ready or rsp_valid while dropping");
    if (dropping && !zero_answers)
      error("dropping while not zeroized");
    if (dropping) begin
      drop_clocks++;
      forgotten += expected.size() + reads_owed;
      dropped += expected.size();
      expected.delete();
      reads_owed = 0;
    end
  end

  // writes seen at the SRAM
  bit          wipe_writing = 1'b0;
  bit          wipe_expected = 1'b0;
  logic [21:0] run_start = '0;

  always @(posedge clk_mem) begin
    while (sram.write_log.size() > 0) begin
      sram_model_pkg::write_record_t w;
      logic [31:0] d;
      w = sram.write_log.pop_front();
      d = data_of(w.word);
      if (wipe_expected && w.word == '0 && w.address == run_start)
        wipe_writing = 1'b1;
      if (wipe_writing) begin
        if (w.word != '0 && w.driven)
          error($sformatf("write of %h to %h during a wipe", w.word, w.address));
      end else if (w.driven && discarded.exists(d)) begin
        error($sformatf("write of %h to %h taken while zeroized reached the device", d, w.address));
      end else if (!w.driven) begin
        unknown[w.address] = 1'b1;
      end else if (pending.exists(d)) begin
        if (pending[d] != w.address)
          error($sformatf("write of %h went to %h, not %h", d, w.address, pending[d]));
        if (!parity_good(w.word))
          error($sformatf("write of %h to %h has bad parity", w.word, w.address));
        pending.delete(d);
      end else if (orphan.exists(d)) begin
        if (orphans_closed)
          error($sformatf("write of %h to %h replayed after a reset", d, w.address));
        orphan.delete(d);
      end else if (d != '0 || !wipe_request)
        error($sformatf("write of %h to %h was never commanded", w.word, w.address));
    end
  end

  // resets
  // Losses are allowed from the moment the reset has closed the command port, so that
  // commands accepted just before it are covered too.
  task automatic reset_domain(input bit core);
    longint width;
    longint start;
    hold_valid = 1'b1;
    width = $urandom_range(1, 4) == 1 ? $urandom_range(300, 3000) : $urandom_range(1, 400) * 1000;
    start = $time;
    if (core) reset_core_raw = 1'b1; else reset_mem_raw = 1'b1;
    if (show_errors > 10)
      $display("%0t reset of clk_%s for %0d ps", $time, core ? "core" : "mem", width);
    repeat (12) @(posedge clk_core);
    losses_allowed(1'b1);
    if ($time < start + width)
      #(start + width - $time);
    if (core)
      reads_owed = 0;
    if (core) reset_core_raw = 1'b0; else reset_mem_raw = 1'b0;
    wait_until_ready();
    close_on_accept = 1'b1;
    repeat (50) @(posedge clk_core);
    hold_valid = 1'b0;
  endtask

  // the port must open again after a reset, with valid already high in that clock
  int worst_reopen = 0;

  task automatic wait_until_ready();
    int count;
    count = 0;
    while (reset_core || reset_mem) @(posedge clk_core);
    while (!cmd_ready) begin
      @(posedge clk_core);
      count++;
      if (count > 100) begin
        error("cmd_ready still low 100 core clocks after the resets ended");
        break;
      end
    end
    if (count > worst_reopen)
      worst_reopen = count;
  endtask

  task automatic quiesce();
    traffic = 1'b0;
    while (cmd_valid || expected.size() > 0 || pending.size() > 0) @(posedge clk_core);
    repeat (40) @(posedge clk_mem);
  endtask

  task automatic run_commands(input int count);
    longint target;
    target = accepted_reads + accepted_writes + count;
    traffic = 1'b1;
    while (accepted_reads + accepted_writes < target) @(posedge clk_core);
  endtask

  // parity fault on a word that the core wrote, then reads of it among neighbours
  int faults_injected = 0;

  task automatic inject_fault();
    logic [21:0] a;
    int b;
    quiesce();
    a = last_written;
    b = $urandom_range(0, 35);
    sram.flip_bit(a, b);
    if (!unknown.exists(a))
      fault[a] = b;
    faults_injected++;
    for (int i = 0; i < 6; i++) begin
      directed.push_back('{1'b0, a});
      directed.push_back('{1'b0, a + 22'(i + 1)});
    end
    traffic = 1'b1;
  endtask

  // wipe
  logic [21:0] checkpoint = '0;
  logic [21:0] last_sample = '0;
  logic [1:0]  toggle_sync = '0;
  bit          progress_check = 1'b0;
  int          progress_samples = 0;

  always @(posedge clk_ref) begin
    toggle_sync <= {toggle_sync[0], wipe_progress_toggle};
    if (progress_check && toggle_sync[1] != toggle_sync[0]) begin
      logic [21:0] sample;
      sample = wipe_progress_address;
      progress_samples++;
      if (sample[11:0] != '0 || sample <= last_sample)
        error($sformatf("progress address %h after %h", sample, last_sample));
      for (int a = int'(last_sample); a < int'(sample); a++)
        if (sram.wipe_count[a] == 0 || sram.memory[a] != '0) begin
          error($sformatf("progress %h reported before word %h was written", sample, a));
          break;
        end
      last_sample = sample;
      checkpoint = sample;
    end
  end

  task automatic run_wipe(input logic [21:0] start, input int mode, input bit with_traffic);
    longint requested;
    longint finished;
    longint written_twice;
    longint cut;
    // garbage everywhere, so that a word the wipe misses stays visible
    sram.fill(1'b1);
    sram.arm_wipe();
    contents_unknown = 1'b1;
    foreach (expected[i])
      expected[i].unknown = 1'b1;
    cut = sram.undriven_writes;
    traffic = with_traffic;
    repeat (200) @(posedge clk_core);
    @(posedge clk_ref);
    wipe_resume_address <= start;
    checkpoint = start;
    run_start = start;
    last_sample = start;
    @(posedge clk_ref);
    wipe_request <= 1'b1;
    requested = $time;
    wipe_expected = 1'b1;
    progress_check = 1'b1;
    traffic = 1'b0;

    // the port closes within two synchronizers on each side
    repeat (30) @(posedge clk_core);
    losses_allowed(1'b0);

    if (mode == 1) begin
      #(longint'($urandom_range(20, 80)) * (longint'(1 << 22) - longint'(start)) * 80);
      reset_mem_raw = 1'b1;
      @(posedge clk_ref);
      wipe_resume_address <= checkpoint;
      last_sample = checkpoint;
      #($urandom_range(1, 20) * 1000000);
      reset_mem_raw = 1'b0;
    end else if (mode == 2) begin
      // reset in the clock in which the progress address moves
      @(wipe_progress_toggle);
      reset_mem_raw = 1'b1;
      checkpoint = wipe_progress_address;
      progress_check = 1'b0;
      @(posedge clk_ref);
      wipe_resume_address <= checkpoint;
      last_sample = checkpoint;
      #2000000;
      reset_mem_raw = 1'b0;
      repeat (4) @(posedge clk_ref);
      progress_check = 1'b1;
    end

    while (!wipe_done && $time - requested < 64'd60_000_000_000) @(posedge clk_mem);
    finished = $time;
    if (!wipe_done)
      error("wipe not done 60 ms after the request");
    repeat (20) @(posedge clk_mem);

    // coverage
    written_twice = 0;
    for (int a = 0; a < (1 << 22); a++) begin
      if (a < int'(start)) begin
        if (sram.wipe_count[a] != 0) begin
          error($sformatf("wipe from %h wrote %h", start, a));
          break;
        end
      end else begin
        if (sram.memory[a] != '0) begin
          error($sformatf("word %h is %h after the wipe", a, sram.memory[a]));
          break;
        end
        if (mode == 0 && sram.wipe_count[a] != 1) begin
          error($sformatf("word %h written %0d times by the wipe", a, sram.wipe_count[a]));
          break;
        end
        if (sram.wipe_count[a] > 1)
          written_twice++;
      end
    end
    $display("%0t wipe from %h mode %0d: %0d words in %0.3f ms, %0d written again, %0d writes cut by the reset, %0d progress samples",
             $time, start, mode, sram.wipe_writes, real'(finished - requested) / 1.0e9, written_twice,
             sram.undriven_writes - cut, progress_samples);
    if (!wipe_writing)
      error("no wipe write seen");
    if (mode != 0 && sram.undriven_writes == cut)
      error("the reset cut no wipe write, so the resumed case was not exercised");

    @(posedge clk_ref);
    wipe_request <= 1'b0;
    wipe_writing = 1'b0;
    wipe_expected = 1'b0;
    progress_check = 1'b0;
    repeat (8) @(posedge clk_ref);
    if (wipe_done || wipe_active)
      error("wipe_done or wipe_active still high after the request fell");
    sram.wipe_armed = 1'b0;

    // the device now holds zeros, the words below the start are made zero here
    dropped += expected.size();
    reads_owed += expected.size();
    expected.delete();
    sram.fill(1'b0);
    reference.delete();
    unknown.delete();
    fault.delete();
    orphan.delete();
    contents_unknown = 1'b0;
    wait_until_ready();
    close_on_accept = 1'b1;
  endtask

  // Words of the controller that can hold key data and are not zero, by hierarchical
  // reference. The DQ registers are read through a generate loop.
  wire [35:0] dq_output_bits;
  wire [35:0] dq_capture_bits;

  for (genvar i = 0; i < 36; i++) begin : dq_probe
    assign dq_output_bits[i] = dut.pins.dq[i].pin.data_register;
    assign dq_capture_bits[i] = dut.pins.dq[i].pin.capture_register;
  end

  typedef struct {
    int command_fifo;
    int queue;
    int write_buffer;
    int write_path;
    int responses;
  } residue_t;

  function automatic residue_t store_residue();
    residue_t r;
    r = '{0, 0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      r.command_fifo += int'(dut.port.command_fifo.memory[i] != '0);
      r.responses += int'(dut.port.response_fifo.clearable.storage[i] != '0);
    end
    r.command_fifo += int'(dut.port.command_fifo.read_data != '0);
    r.responses += int'(dut.port.response_fifo.clearable.staged_data != '0) +
                   int'(dut.port.response_fifo.read_data != '0);
    r.queue += int'(dut.port.incoming != '0);
    for (int i = 0; i < 4; i++)
      r.queue += int'(dut.port.queue_command[i] != '0);
    for (int i = 0; i < 64; i++)
      r.write_buffer += int'(dut.port.buffer_data[i] != '0);
    r.write_path += int'(dut.port.buffer_data_out != '0) + int'(dut.port.s0_data != '0) +
                    int'(dut.port.s1_word != '0) + int'(dq_output_bits != '0);
    r.responses += int'(dq_capture_bits != '0);
    for (int i = 0; i < 8; i++)
      r.responses += int'(dut.port.skid[i] != '0);
    return r;
  endfunction

  function automatic int residue_total(input residue_t r);
    return r.command_fifo + r.queue + r.write_buffer + r.write_path + r.responses;
  endfunction

  function automatic string residue_text(input residue_t r);
    return $sformatf("command FIFO %0d, queue %0d, write buffer %0d, write path %0d, responses %0d",
                     r.command_fifo, r.queue, r.write_buffer, r.write_path, r.responses);
  endfunction

  int store_checks = 0;

  // words of the two crossing FIFOs, the response write stage and both read registers
  function automatic int fifo_residue();
    int words;
    words = int'(dut.port.command_fifo.read_data != '0) +
            int'(dut.port.response_fifo.clearable.staged_data != '0) +
            int'(dut.port.response_fifo.read_data != '0);
    for (int i = 0; i < 16; i++)
      words += int'(dut.port.command_fifo.memory[i] != '0) +
               int'(dut.port.response_fifo.clearable.storage[i] != '0);
    return words;
  endfunction

  // clk_mem stores that are cleared while the domain is held in reset with its clock
  // running, and the crossing FIFOs, which are cleared by zeroize alone
  function automatic int reset_residue();
    int words;
    words = int'(dut.port.incoming != '0) + int'(dut.port.buffer_data_out != '0) +
            int'(dut.port.s0_data != '0) + int'(dut.port.s1_word != '0);
    for (int i = 0; i < 4; i++)
      words += int'(dut.port.queue_command[i] != '0);
    for (int i = 0; i < 64; i++)
      words += int'(dut.port.buffer_data[i] != '0);
    for (int i = 0; i < 8; i++)
      words += int'(dut.port.skid[i] != '0);
    return words + fifo_residue();
  endfunction

  // Zeroization with traffic, a wipe and a clk_mem reset in it. The port must take every
  // command from a few clocks after zeroize rises, execute none of them, answer every read
  // that it owes, and let no write that it took while zeroized reach the device, including
  // after the wipe has ended and before the clear.
  // With early_reset a clk_mem reset comes a few clocks after zeroize, while the fillers
  // overwrite the FIFOs, and a second one soon after the wipe engine takes the device, while
  // it walks the write buffer. Every store must be zero once the wipe is done.
  // With clock_stop clk_mem stops in traffic and its domain is reset, and zeroize rises
  // after that, as on a loss of lock. The crossing FIFOs must read as zero while clk_mem
  // has no edge.
  task automatic run_zeroize(input logic [21:0] start, input bit early_reset, input bit clock_stop = 1'b0);
    longint requested;
    int waited;
    int stopped_before;
    residue_t held;
    residue_t left;
    sram.fill(1'b1);
    sram.arm_wipe();
    contents_unknown = 1'b1;
    foreach (expected[i])
      expected[i].unknown = 1'b1;
    traffic = 1'b1;
    run_commands(400);
    held = store_residue();

    if (clock_stop) begin
      @(negedge clk_mem);
      mem_clock_stopped = 1'b1;
      #($urandom_range(0, 20000));
      reset_mem_raw = 1'b1;
      stopped_before = fifo_residue();
      repeat (12) @(posedge clk_core);
      losses_allowed(1'b1);
    end

    @(posedge clk_ref);
    zeroize <= 1'b1;
    zero_answers = 1'b1;
    foreach (expected[i])
      expected[i].unknown = 1'b1;
    repeat (6) @(posedge clk_core);
    discard_expected = 1'b1;
    losses_allowed(1'b0);
    if (clock_stop) begin
      int stopped_left;
      #($urandom_range(2, 40) * 1000000);
      stopped_left = fifo_residue();
      $display("%0t zeroize stores with clk_mem stopped: crossing FIFOs before %0d nonzero words, at the end %0d, other clk_mem stores %0d",
               $time, stopped_before, stopped_left, reset_residue() - stopped_left);
      if (stopped_before == 0)
        error("the crossing FIFOs held no data when clk_mem stopped, so their clear was not exercised");
      if (stopped_left != 0)
        error($sformatf("%0d words of the crossing FIFOs left with clk_mem stopped while zeroized", stopped_left));
      mem_clock_stopped = 1'b0;
      repeat (4) @(posedge clk_mem);
      reset_mem_raw = 1'b0;
    end
    if (early_reset) begin
      int before_reset;
      int in_reset;
      repeat ($urandom_range(0, 12)) @(posedge clk_core);
      before_reset = reset_residue();
      reset_mem_raw = 1'b1;
      #($urandom_range(2, 40) * 1000000);
      in_reset = reset_residue();
      $display("%0t zeroize stores in a clk_mem reset: before %0d nonzero words, at its end %0d", $time,
               before_reset, in_reset);
      if (before_reset == 0)
        error("no clk_mem store held data before the reset, so its clear was not exercised");
      if (in_reset != 0)
        error($sformatf("%0d words of the clk_mem stores left in a clk_mem reset while zeroized", in_reset));
      reset_mem_raw = 1'b0;
    end
    repeat (200) @(posedge clk_core);

    @(posedge clk_ref);
    wipe_resume_address <= start;
    checkpoint = start;
    run_start = start;
    last_sample = start;
    @(posedge clk_ref);
    wipe_request <= 1'b1;
    requested = $time;
    wipe_expected = 1'b1;
    progress_check = 1'b1;

    if (early_reset) begin
      while (!wipe_active) @(posedge clk_mem);
      repeat ($urandom_range(1, 60)) @(posedge clk_mem);
      reset_mem_raw = 1'b1;
      @(posedge clk_ref);
      wipe_resume_address <= checkpoint;
      last_sample = checkpoint;
      #($urandom_range(1, 20) * 1000000);
      reset_mem_raw = 1'b0;
    end

    #(longint'($urandom_range(20, 80)) * (longint'(1 << 22) - longint'(start)) * 80);
    reset_mem_raw = 1'b1;
    @(posedge clk_ref);
    wipe_resume_address <= checkpoint;
    last_sample = checkpoint;
    #($urandom_range(1, 20) * 1000000);
    reset_mem_raw = 1'b0;

    while (!wipe_done && $time - requested < 64'd60_000_000_000) @(posedge clk_mem);
    if (!wipe_done)
      error("wipe not done 60 ms after the request");
    @(posedge clk_ref);
    wipe_request <= 1'b0;
    progress_check = 1'b0;
    repeat (20) @(posedge clk_mem);
    wipe_writing = 1'b0;
    wipe_expected = 1'b0;

    // still zeroized after the wipe, with traffic
    repeat (2000) @(posedge clk_core);
    traffic = 1'b0;
    waited = 0;
    while ((cmd_valid || expected.size() > 0) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (expected.size() > 0)
      error($sformatf("%0d reads taken before or during the zeroization not answered", expected.size()));
    if (reads_owed > 0)
      error($sformatf("%0d reads dropped before the zeroization not answered", reads_owed));
    dropped += expected.size();
    expected.delete();
    reads_owed = 0;
    for (int a = int'(start); a < (1 << 22); a++)
      if (sram.memory[a] != '0) begin
        error($sformatf("word %h is %h after the wipe", a, sram.memory[a]));
        break;
      end

    // every store of the controller reads as zero while still zeroized
    left = store_residue();
    store_checks++;
    $display("%0t zeroize stores: before %0d nonzero words (%s), after %0d", $time,
             residue_total(held), residue_text(held), residue_total(left));
    if (residue_total(left) != 0)
      error($sformatf("words left after the zeroization: %s", residue_text(left)));
    if (held.command_fifo == 0 || held.write_buffer == 0 || held.responses == 0)
      error("a store held no data before the zeroization, so its clear was not exercised");
    $display("%0t zeroize with a wipe from %h: %0d commands taken while zeroized, %0d zero responses, %0d discarded writes, %0d reads forgotten in %0d clocks of dropping",
             $time, start, discarded_commands, zero_responses, discarded.size(), forgotten, drop_clocks);
    if (drop_clocks == 0)
      error("the port never dropped while zeroized with clk_mem in reset");
    if (discarded_commands == 0 || discarded.size() == 0)
      error("no command taken while zeroized, so the discard was not exercised");

    // the clear
    @(posedge clk_ref);
    zeroize <= 1'b0;
    repeat (8) @(posedge clk_core);
    discard_expected = 1'b0;
    zero_answers = 1'b0;
    sram.wipe_armed = 1'b0;
    sram.fill(1'b0);
    reference.delete();
    unknown.delete();
    fault.delete();
    orphan.delete();
    contents_unknown = 1'b0;
    wait_until_ready();
    close_on_accept = 1'b1;
  endtask

  // sequence
  initial begin
    longint accesses;
    longint turns;
    #(400000);
    reset_core_raw = 1'b0;
    reset_mem_raw = 1'b0;
    wait_until_ready();

    // streams without hazards, where batching alone sets the turnaround
    if (phases & 1) begin
    hot_percent = 0;
    raw_percent = 0;
    accesses = sram.reads + sram.writes;
    turns = sram.turnarounds;
    run_commands(commands);
    quiesce();
    accesses = sram.reads + sram.writes - accesses;
    turns = sram.turnarounds - turns;
    $display("%0t stream without hazards: %0d accesses, %0d turnaround clocks (%0.2f%%)",
             $time, accesses, turns, 100.0 * real'(turns) / real'(accesses));
    if (100 * turns >= 3 * accesses)
      error("turnaround at or above 3% of the accesses");

    // hazards, stalls and parity faults
    hot_percent = 60;
    raw_percent = 10;
    accesses = sram.reads + sram.writes;
    turns = sram.turnarounds;
    run_commands(commands);
    for (int i = 0; i < 4; i++) begin
      inject_fault();
      run_commands(commands / 8);
    end
    quiesce();
    accesses = sram.reads + sram.writes - accesses;
    turns = sram.turnarounds - turns;
    $display("%0t stream with hazards: %0d accesses, %0d turnaround clocks (%0.2f%%)",
             $time, accesses, turns, 100.0 * real'(turns) / real'(accesses));
    end

    // resets of one domain alone in mid-traffic
    if (phases & 2) begin
    for (int i = 0; i < resets; i++) begin
      traffic = 1'b1;
      run_commands($urandom_range(50, 2000));
      reset_domain(i % 2 == 0);
      run_commands(500);
    end
    quiesce();
    $display("%0t resets: %0d of each domain, worst reopen %0d core clocks", $time, resets / 2, worst_reopen);
    end

    // wipes, whole device and resumed
    hot_percent = 60;
    if (phases & 4) begin
      run_wipe(22'h000000, 0, 1'b1);
      traffic = 1'b1;
      run_commands(2000);
      quiesce();
    end
    if (phases & 8) begin
      run_wipe(22'h300000, 1, 1'b1);
      run_wipe(22'h3C0000, 2, 1'b0);
      traffic = 1'b1;
      run_commands(2000);
      quiesce();
    end

    // zeroization
    if (phases & 16) begin
      run_zeroize(22'h3C0000, 1'b0);
      traffic = 1'b1;
      run_commands(2000);
      quiesce();
    end

    // zeroization with clk_mem resets during the FIFO fillers and the buffer walk, then
    // one that starts with clk_mem stopped and in reset
    if (phases & 32) begin
      run_zeroize(22'h3F0000, 1'b1);
      traffic = 1'b1;
      run_commands(2000);
      quiesce();
      run_zeroize(22'h3F8000, 1'b0, 1'b1);
      traffic = 1'b1;
      run_commands(2000);
      quiesce();
    end

    $display("commands: %0d reads %0d writes, %0d responses, %0d dropped in resets and wipes",
             accepted_reads, accepted_writes, responses, dropped);
    $display("parity: %0d faults injected, %0d responses flagged", faults_injected, parity_errors);
    if (parity_errors < faults_injected)
      error("fewer parity errors flagged than faults injected");
    $display("sram: %0d reads %0d writes, %0d write-read pairs, %0d contentions, worst reopen %0d core clocks",
             sram.reads, sram.writes, sram.write_then_read, sram.contentions, worst_reopen);
    if (sram.write_then_read != 0)
      error("a read followed a write without an idle clock");
    if (sram.errors != 0)
      error($sformatf("%0d errors in the SRAM model", sram.errors));
    if (errors == 0)
      $display("sram_controller_tb: passed");
    else
      $display("sram_controller_tb: failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    error($sformatf("time limit: valid %b ready %b, %0d reads and %0d writes outstanding",
                    cmd_valid, cmd_ready, expected.size(), pending.size()));
    $display("sram_controller_tb: failed (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
