`default_nettype none
`timescale 1ps / 1ps

module pass_sequencer_tb #(
  parameter int ENGINE_BUFFERS = 3
);

  import "DPI-C" function void case_select(input int index);
  import "DPI-C" function void case_make(input int n, input int m, input int prng_seed, input int all_ones);
  import "DPI-C" function int case_key_word(input int w);
  import "DPI-C" function int case_seed_word(input int w);
  import "DPI-C" function int case_output_bit(input int i);

  // clocks
  logic clk = 1'b0;
  logic clk_mem = 1'b0;
  logic reset = 1'b1;
  always #5555 clk = !clk;
  always #4000 clk_mem = !clk_mem;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // sequencer
  logic              zeroize = 1'b0;
  logic              job_valid = 1'b0;
  logic              job_ready;
  logic [3:0]        job_key_slot;
  logic [3:0]        job_seed_slot;
  logic [20:0]       job_n;
  logic [20:0]       job_m;
  logic              done_valid;
  logic              done_error;
  logic              ingest_valid = 1'b0;
  logic              ingest_ready;
  logic              ingest_seed;
  logic [3:0]        ingest_slot;
  logic [15:0]       ingest_word;
  logic [31:0]       ingest_data;
  logic [1:0]        cmd_valid;
  logic [1:0]        cmd_ready;
  logic [1:0]        cmd_write;
  logic [1:0][21:0]  cmd_address;
  logic [1:0][31:0]  cmd_data;
  logic [1:0]        rsp_valid;
  logic [1:0]        rsp_ready;
  logic [1:0][31:0]  rsp_data;
  logic [1:0]        rsp_parity_error;
  logic [1:0]        sram_drop;
  logic              memory_held = 1'b0;
  logic              engine_in_valid;
  logic              engine_in_ready;
  logic [1:0][24:0]  engine_in_data;
  logic              engine_in_last;
  logic [3:0]        engine_in_log_segment;
  logic              engine_in_inverse;
  logic              engine_out_valid;
  logic              engine_out_ready;
  logic [1:0][24:0]  engine_out_data;
  logic              engine_out_last;
  logic              drain_in_valid;
  logic              drain_in_ready;
  logic [1:0][24:0]  drain_in_data;
  logic              drain_in_last;
  logic [1:0]        drain_op;
  logic              drain_op_inverse;
  logic [4:0]        drain_op_log_length;
  logic [3:0]        drain_op_log_segment;
  logic              drain_op_first_segment;
  logic              drain_mul_valid;
  logic              drain_mul_ready;
  logic [1:0][24:0]  drain_mul_data;
  logic              drain_out_valid;
  logic              drain_out_ready;
  logic [1:0][24:0]  drain_out_data;
  logic              drain_out_last;
  logic [1:0]        output_write_valid;
  logic [1:0][19:0]  output_write_address;
  logic [1:0]        output_write_data;
  logic              busy;
  logic              scrubbed;
  logic              sram_parity_error;
  logic [31:0]       perf_job_clocks;
  logic [1:0][31:0]  perf_busy_clocks;

  pass_sequencer #(.ENGINE_BUFFERS(ENGINE_BUFFERS)) dut (.*);

  ntt_engine engine (
    .clk, .reset,
    .in_valid      (engine_in_valid),
    .in_ready      (engine_in_ready),
    .in_data       (engine_in_data),
    .in_last       (engine_in_last),
    .in_log_segment(engine_in_log_segment),
    .in_inverse    (engine_in_inverse),
    .out_valid     (engine_out_valid),
    .out_ready     (engine_out_ready),
    .out_data      (engine_out_data),
    .out_last      (engine_out_last),
    .busy          (),
    .conflict_stalls()
  );

  drain_multiplier drain (
    .clk, .reset,
    .in_valid        (drain_in_valid),
    .in_ready        (drain_in_ready),
    .in_data         (drain_in_data),
    .in_last         (drain_in_last),
    .op              (drain_op),
    .op_inverse      (drain_op_inverse),
    .op_log_length   (drain_op_log_length),
    .op_log_segment  (drain_op_log_segment),
    .op_first_segment(drain_op_first_segment),
    .mul_valid       (drain_mul_valid),
    .mul_ready       (drain_mul_ready),
    .mul_data        (drain_mul_data),
    .out_valid       (drain_out_valid),
    .out_ready       (drain_out_ready),
    .out_data        (drain_out_data),
    .out_last        (drain_out_last)
  );

`ifdef CONTROLLER_RTL
  logic reset_mem;

  reset_sync mem_reset (.clk(clk_mem), .async_reset_in(reset), .reset_out(reset_mem));

  sram_device sram0 (
    .clk, .reset, .clk_mem, .reset_mem,
    .cmd_valid(cmd_valid[0]), .cmd_ready(cmd_ready[0]), .cmd_write(cmd_write[0]),
    .cmd_address(cmd_address[0]), .cmd_data(cmd_data[0]),
    .rsp_valid(rsp_valid[0]), .rsp_ready(rsp_ready[0]), .rsp_data(rsp_data[0]),
    .rsp_parity_error(rsp_parity_error[0]), .dropping(sram_drop[0])
  );

  sram_device sram1 (
    .clk, .reset, .clk_mem, .reset_mem,
    .cmd_valid(cmd_valid[1]), .cmd_ready(cmd_ready[1]), .cmd_write(cmd_write[1]),
    .cmd_address(cmd_address[1]), .cmd_data(cmd_data[1]),
    .rsp_valid(rsp_valid[1]), .rsp_ready(rsp_ready[1]), .rsp_data(rsp_data[1]),
    .rsp_parity_error(rsp_parity_error[1]), .dropping(sram_drop[1])
  );
`else
  assign sram_drop = {2{memory_held}};

  sram_core_model #(.LATENCY(14), .SEED(11)) sram0 (
    .clk, .reset, .hold(memory_held),
    .cmd_valid(cmd_valid[0]), .cmd_ready(cmd_ready[0]), .cmd_write(cmd_write[0]),
    .cmd_address(cmd_address[0]), .cmd_data(cmd_data[0]),
    .rsp_valid(rsp_valid[0]), .rsp_ready(rsp_ready[0]), .rsp_data(rsp_data[0]),
    .rsp_parity_error(rsp_parity_error[0])
  );

  sram_core_model #(.LATENCY(19), .SEED(23)) sram1 (
    .clk, .reset, .hold(memory_held),
    .cmd_valid(cmd_valid[1]), .cmd_ready(cmd_ready[1]), .cmd_write(cmd_write[1]),
    .cmd_address(cmd_address[1]), .cmd_data(cmd_data[1]),
    .rsp_valid(rsp_valid[1]), .rsp_ready(rsp_ready[1]), .rsp_data(rsp_data[1]),
    .rsp_parity_error(rsp_parity_error[1])
  );

`endif

  logic        clear_request = 1'b0;
  logic        clear_done;
  logic        clear_active;
  logic [1:0]  clear_mem = '0;
  logic        read_enable = 1'b1;
  logic [16:0] read_address = '0;
  logic [7:0]  read_data;

  always @(posedge clk_mem)
    clear_mem <= {clear_mem[0], clear_active};

  output_stage outputs (
    .clk_core     (clk),
    .reset,
    .write_valid  (output_write_valid),
    .write_address(output_write_address),
    .write_data   (output_write_data),
    .clear_request(clear_request),
    .clear_done   (clear_done),
    .clear_active (clear_active),
    .clk_mem      (clk_mem),
    .read_enable  (read_enable),
    .read_address (read_address),
    .clear_mem    (clear_mem[1]),
    .read_data    (read_data)
  );

  // Engine storage that can hold key residues, counted at the clock edge after probe
  // is raised. A lane's twiddle operand and the drain multiplier's twiddle chains hold
  // powers of w only, and a zero product leaves u = p in a Montgomery multiplier.
  logic      probe = 1'b0;
  wire [9:0] bank_dirty [48];
  wire [1:0] bank_register_dirty [48];
  wire [4:0] lane_dirty [8];

  for (genvar b = 0; b < 3; b++) begin : buffer_probe
    for (genvar k = 0; k < 16; k++) begin : bank_probe
      logic [9:0] rows = '0;
      logic [1:0] registers = '0;
      always @(posedge clk)
        if (probe) begin
          int count;
          count = 0;
          for (int r = 0; r < 512; r++)
            count += int'(engine.buffers[b].buffer.bank[k].memory[r] != 0);
          rows <= 10'(count);
          registers <= {engine.buffers[b].buffer.bank[k].read_word != 0,
                        engine.buffers[b].buffer.read_data[k] != 0};
        end
      assign bank_dirty[b * 16 + k] = rows;
      assign bank_register_dirty[b * 16 + k] = registers;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lane_probe
    logic [4:0] registers = '0;
    always @(posedge clk)
      if (probe) begin
        int count;
        count = int'(engine.lanes[lane].butterfly.subtract.y != 0) + int'(engine.lanes[lane].butterfly.add.y != 0);
        for (int i = 0; i < arith_pkg::LANE_LATENCY - arith_pkg::ADD_LATENCY; i++)
          count += int'(engine.lanes[lane].butterfly.sum_pipe[i] != 0);
        count += int'(engine.lanes[lane].butterfly.multiply.a_reg != 0)
               + int'(engine.lanes[lane].butterfly.multiply.product_low != 0)
               + int'(engine.lanes[lane].butterfly.multiply.product_cross_a != 0)
               + int'(engine.lanes[lane].butterfly.multiply.product_cross_b != 0)
               + int'(engine.lanes[lane].butterfly.multiply.product_high != 0)
               + int'(engine.lanes[lane].butterfly.multiply.t != 0)
               + int'(engine.lanes[lane].butterfly.multiply.u != 29'(card_pkg::MODULUS))
               + int'(engine.lanes[lane].butterfly.multiply.y != 0);
        registers <= 5'(count);
      end
    assign lane_dirty[lane] = registers;
  end

  function automatic int drain_path_dirty();
    int count = 0;
    for (int i = 0; i < 2; i++) begin
      count += int'(engine.skid_entry[i].data != 0);
      count += int'(engine.fill_write_data[i] != 0);
      count += int'(engine.drain_word[i] != 0);
      count += int'(engine.out_data[i] != 0);
    end
    for (int k = 0; k < 16; k++)
      count += int'(engine.selected_data[k] != 0) + int'(engine.operand[k] != 0) + int'(engine.result[k] != 0)
             + int'(engine.write_data[k] != 0) + int'(engine.drain_selected[k] != 0)
             + int'(engine.out_queue[k][49:0] != 0) + int'(drain.results.storage[k][49:0] != 0);
    for (int g = 0; g < 4; g++)
      count += int'(engine.drain_group[g] != 0) + int'(engine.drain_partner_group[g] != 0);
    count += int'(drain.points[0].multiply.a_reg != 0) + int'(drain.points[1].multiply.a_reg != 0)
           + int'(drain.points[0].multiply.t != 0) + int'(drain.points[1].multiply.t != 0)
           + int'(drain.points[0].multiply.y != 0) + int'(drain.points[1].multiply.y != 0);
    count += int'(dut.drain_feed.out_data[49:0] != 0) + int'(dut.drain_feed.skid.spare[49:0] != 0);
    return count;
  endfunction

  // segment buffer rows, bank read registers, lane registers and drain path registers not zero
  typedef struct {
    int rows;
    int bank_registers;
    int lane_registers;
    int path_registers;
  } engine_residue_t;

  task automatic engine_residue(output engine_residue_t found);
    probe = 1'b1;
    @(negedge clk);
    probe = 1'b0;
    found.rows = 0;
    found.bank_registers = 0;
    found.lane_registers = 0;
    found.path_registers = drain_path_dirty();
    for (int i = 0; i < 48; i++) begin
      found.rows += int'(bank_dirty[i]);
      found.bank_registers += int'(bank_register_dirty[i][0]) + int'(bank_register_dirty[i][1]);
    end
    for (int lane = 0; lane < 8; lane++)
      found.lane_registers += int'(lane_dirty[lane]);
  endtask

  // engine beats carry a full segment between last flags, and a reset drops the open one
  int engine_segment_points = 0;
  always @(posedge clk)
    if (reset) begin
      engine_segment_points = 0;
    end else if (engine_in_valid && engine_in_ready) begin
      engine_segment_points = engine_segment_points + (engine_in_log_segment == 0 ? 1 : 2);
      if (engine_in_last) begin
        if (engine_segment_points != (1 << engine_in_log_segment))
          $error("engine segment of %0d points, l = %0d", engine_segment_points, engine_in_log_segment);
        engine_segment_points = 0;
      end
    end

  // +trace=1 lists every transfer, +trace=2 the stalls of each pass
  int trace = 0;
  initial void'($value$plusargs("trace=%d", trace));

  always @(posedge clk)
    if (trace == 1) begin
      if (engine_in_valid && engine_in_ready)
        $display("%0d engine in %0d %0d last %0d l %0d inverse %0d", cycle, engine_in_data[0],
                 engine_in_data[1], engine_in_last, engine_in_log_segment, engine_in_inverse);
      if (drain_in_valid && drain_in_ready)
        $display("%0d drain in %0d %0d op %0d multiplicand %0d %0d", cycle, drain_in_data[0],
                 drain_in_data[1], drain_op, drain_mul_data[0], drain_mul_data[1]);
      if (drain_out_valid && drain_out_ready)
        $display("%0d drain out %0d %0d", cycle, drain_out_data[0], drain_out_data[1]);
      for (int d = 0; d < 2; d++) begin
        if (cmd_valid[d] && cmd_ready[d])
          $display("%0d command %0d write %0d %h %h", cycle, d, cmd_write[d], cmd_address[d], cmd_data[d]);
        if (rsp_valid[d] && rsp_ready[d])
          $display("%0d response %0d %h", cycle, d, rsp_data[d]);
      end
      if (ingest_valid && ingest_ready)
        $display("%0d ingest %0d %0d %0d %h", cycle, ingest_seed, ingest_slot, ingest_word, ingest_data);
      if (output_write_valid != 0)
        $display("%0d output %b %h %h %b", cycle, output_write_valid, output_write_address[0],
                 output_write_address[1], output_write_data);
    end

  // longest ingest wait while a job runs
  int ingest_wait = 0;
  int ingest_wait_longest = 0;
  always @(posedge clk) begin
    if (ingest_valid && !ingest_ready) begin
      ingest_wait <= ingest_wait + 1;
      if (busy && ingest_wait + 1 > ingest_wait_longest)
        ingest_wait_longest <= ingest_wait + 1;
    end else begin
      ingest_wait <= 0;
    end
  end

  // pass stalls
  longint stall_fill, stall_unpack, stall_feed, stall_engine, stall_drain, stall_sink, stall_credit;

  always @(posedge clk) begin
    if (dut.pass_start) begin
      if (trace == 2)
        $display("   pass %0d: feed idle %0d, engine full %0d, drain idle %0d, sink full %0d, out of credit %0d, fill wait %0d, unpack full %0d",
                 pass_seen, stall_feed, stall_engine, stall_drain, stall_sink, stall_credit, stall_fill, stall_unpack);
      stall_feed = 0;
      stall_engine = 0;
      stall_drain = 0;
      stall_sink = 0;
      stall_credit = 0;
      stall_fill = 0;
      stall_unpack = 0;
    end else if (dut.running) begin
      stall_feed += longint'(!engine_in_valid);
      stall_engine += longint'(engine_in_valid && !engine_in_ready);
      stall_drain += longint'(!drain_out_valid);
      stall_sink += longint'(drain_out_valid && !drain_out_ready);
      stall_credit += longint'(dut.primary.in_flight == dut.READ_CREDITS);
      stall_fill += longint'(dut.source_unpack && dut.unpack.sweep_active && dut.unpack.filled == 0);
      stall_unpack += longint'(dut.source_unpack && dut.unpack.pending >= 8);
    end
  end

  // pass timing
  int     pass_seen;
  longint pass_begin;
  longint pass_clocks [8];
  always @(posedge clk) begin
    if (dut.pass_start) begin
      pass_begin <= cycle;
      pass_seen  <= int'(dut.pass_index);
    end
    if (dut.running && dut.sink_done)
      pass_clocks[pass_seen] <= cycle - pass_begin + 1;
  end

  // checks
  int     failures = 0;
  int     cases_run = 0;
  string  failure_note = "";
  int     plant_key_flip = 0;
  int     plant_unwritten = 0;
  int     ingest_gap = 20;
  int     verbose = 0;

  task automatic note_failure(input string text);
    failures++;
    if (failure_note == "")
      failure_note = text;
    $display("  %s", text);
  endtask

  int garbage_on = 1;
  initial void'($value$plusargs("garbage=%d", garbage_on));

  // Signals are driven and sampled at the falling edge, so a ready seen there is the
  // ready of the next rising edge.
  task automatic wait_ready(ref logic ready);
    bit taken;
    do begin
      taken = ready;
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic ingest(input bit seed, input logic [3:0] slot, input int words, input int bits);
    logic [31:0] garbage;
    garbage = garbage_on != 0 ? $urandom() : 32'd0;
    @(negedge clk);
    for (int w = 0; w < words; w++) begin
      logic [31:0] data;
      data = seed ? case_seed_word(w) : case_key_word(w);
      // bits past the block are not guaranteed zero
      if (w == words - 1 && bits % 32 != 0)
        data = data | (garbage << (bits % 32));
      if (!seed && w == 0 && plant_key_flip != 0)
        data = data ^ 32'd1;
      if (!seed && w == words - 1 && plant_unwritten != 0)
        continue;
      while ($urandom_range(99) < ingest_gap)
        @(negedge clk);
      ingest_valid = 1'b1;
      ingest_seed  = seed;
      ingest_slot  = slot;
      ingest_word  = 16'(w);
      ingest_data  = data;
      wait_ready(ingest_ready);
      ingest_valid = 1'b0;
    end
  endtask

  task automatic start_job(input logic [3:0] key_slot, input logic [3:0] seed_slot, input int n, input int m);
    @(negedge clk);
    job_valid     = 1'b1;
    job_key_slot  = key_slot;
    job_seed_slot = seed_slot;
    job_n         = 21'(n);
    job_m         = 21'(m);
    wait_ready(job_ready);
    job_valid = 1'b0;
  endtask

  task automatic wait_done(input longint limit, output bit error, output bit timed_out);
    longint start = cycle;
    timed_out = 1'b0;
    error = 1'b0;
    while (!done_valid) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        timed_out = 1'b1;
        return;
      end
    end
    error = done_error;
    @(negedge clk);
  endtask

  // one byte a clk_mem clock, data two clocks after the address, both away from the edge
  logic [7:0] observed [131072];

  task automatic read_outputs(input int first_byte, input int count);
    for (int i = 0; i < count + 2; i++) begin
      @(negedge clk_mem);
      if (i >= 2)
        observed[(first_byte + i - 2) % 131072] = read_data;
      read_address = 17'((first_byte + i) % 131072);
    end
  endtask

  task automatic compare_outputs(input int n, input int m, input string name);
    int mismatches = 0;
    int first_byte = ((n - 1) % 1048576) / 8;
    int last_byte  = ((n - 1 + m - 1) / 8);
    read_outputs(first_byte, last_byte - (n - 1) / 8 + 1);
    for (int i = 0; i < m; i++) begin
      int address = (n - 1 + i) % 1048576;
      bit seen = observed[address / 8][address % 8];
      if (seen != 1'(case_output_bit(i))) begin
        if (mismatches < 4)
          $display("  %s: output bit %0d is %0d, model %0d", name, i, seen, case_output_bit(i));
        mismatches++;
      end
    end
    if (mismatches != 0)
      note_failure($sformatf("%s: %0d of %0d output bits differ from the model", name, mismatches, m));
  endtask

  // Reads at the command ports of words that no command has written since the case began.
  bit    watch_unwritten = 1'b0;
  bit    written [2][4194304];
  int    unwritten_reads = 0;
  string first_unwritten = "";

  always @(posedge clk)
    if (watch_unwritten)
      for (int d = 0; d < 2; d++)
        if (cmd_valid[d] && cmd_ready[d]) begin
          if (cmd_write[d]) begin
            written[d][cmd_address[d]] = 1'b1;
          end else if (!written[d][cmd_address[d]]) begin
            if (unwritten_reads == 0)
              first_unwritten = $sformatf("SRAM%0d %h", d, cmd_address[d]);
            unwritten_reads++;
          end
        end

  task automatic run_block(input int n, input int m, input int prng_seed, input bit all_ones,
                           input logic [3:0] key_slot, input logic [3:0] seed_slot, input string name);
    bit error;
    bit timed_out;
    longint limit;
    string passes;
    case_make(n, m, prng_seed, int'(all_ones));
    ingest(1'b0, key_slot, (n + 31) / 32, n);
    ingest(1'b1, seed_slot, (n + m - 1 + 31) / 32, n + m - 1);
    start_job(key_slot, seed_slot, n, m);
    limit = 20000 + 64 * longint'(n + m);
    wait_done(limit, error, timed_out);
    cases_run++;
    if (watch_unwritten && unwritten_reads != 0) begin
      note_failure($sformatf("%s: %0d reads of words not written since power-up, first %s", name,
                             unwritten_reads, first_unwritten));
      return;
    end
    if (timed_out) begin
      note_failure($sformatf("%s: no done within %0d clocks", name, limit));
      return;
    end
    if (error) begin
      note_failure($sformatf("%s: done_error asserted", name));
      return;
    end
    compare_outputs(n, m, name);
    passes = "";
    for (int p = 0; p < (dut.four_step ? 6 : 3); p++)
      passes = {passes, $sformatf(" %0d", pass_clocks[p])};
    $display("  %s: n %0d m %0d L %0d, %0d clocks, busy %0d/%0d, passes%s", name, n, m, dut.log_length,
             perf_job_clocks, perf_busy_clocks[0], perf_busy_clocks[1], passes);
  endtask

  // Both devices start as after power-up, with random words whose parity fails, and the
  // block must read none of the words that it has not written itself.
  task automatic run_power_up(input int n, input int m, input int prng_seed, input logic [3:0] key_slot,
                              input logic [3:0] seed_slot, input string name);
    sram0.poison(32'h0BAD0000 + prng_seed);
    sram1.poison(32'h0DAB0000 + prng_seed);
    for (int d = 0; d < 2; d++)
      for (int a = 0; a < 4194304; a++)
        written[d][a] = 1'b0;
    unwritten_reads = 0;
    first_unwritten = "";
    watch_unwritten = 1'b1;
    run_block(n, m, prng_seed, 1'b0, key_slot, seed_slot, name);
    watch_unwritten = 1'b0;
    sram0.cure();
    sram1.cure();
  endtask

  // The next block's key and seed arrive while a job runs.
  task automatic run_overlap(input int n, input int m, input int n2, input int m2, input string name);
    bit error;
    bit timed_out;
    bit error2;
    bit timed_out2;
    case_select(0);
    case_make(n, m, 31, 0);
    ingest(1'b0, 4'd1, (n + 31) / 32, n);
    ingest(1'b1, 4'd2, (n + m - 1 + 31) / 32, n + m - 1);
    start_job(4'd1, 4'd2, n, m);
    case_select(1);
    case_make(n2, m2, 32, 0);
    ingest_wait_longest = 0;
    ingest(1'b0, 4'd7, (n2 + 31) / 32, n2);
    ingest(1'b1, 4'd8, (n2 + m2 - 1 + 31) / 32, n2 + m2 - 1);
    if (!busy)
      note_failure($sformatf("%s: the job ended before the second ingest did", name));
    case_select(0);
    wait_done(20000 + 64 * longint'(n + m), error, timed_out);
    cases_run++;
    if (timed_out || error) begin
      note_failure($sformatf("%s: first block did not finish cleanly", name));
      return;
    end
    compare_outputs(n, m, {name, " first"});
    case_select(1);
    start_job(4'd7, 4'd8, n2, m2);
    wait_done(20000 + 64 * longint'(n2 + m2), error2, timed_out2);
    if (timed_out2 || error2) begin
      note_failure($sformatf("%s: second block did not finish cleanly", name));
      return;
    end
    compare_outputs(n2, m2, {name, " second"});
    $display("  %s: ingest during the job waited at most %0d clocks", name, ingest_wait_longest);
    if (ingest_wait_longest > 64)
      note_failure($sformatf("%s: ingest waited %0d clocks", name, ingest_wait_longest));
    case_select(0);
  endtask

  task automatic run_fault(input int n, input int m, input string name);
    bit error;
    bit timed_out;
    case_make(n, m, 7, 0);
    ingest(1'b0, 4'd3, (n + 31) / 32, n);
    ingest(1'b1, 4'd4, (n + m - 1 + 31) / 32, n + m - 1);
    // key word 0 sits on device 0
    sram0.plant_fault(22'h200000 | (22'd3 << 14));
    start_job(4'd3, 4'd4, n, m);
    wait_done(20000 + 64 * longint'(n + m), error, timed_out);
    cases_run++;
    sram0.clear_faults();
    if (timed_out || !error)
      note_failure($sformatf("%s: parity fault not reported (timed out %0d)", name, timed_out));
    else
      $display("  %s: done_error after a planted parity fault", name);
  endtask

  // words left in the sequencer's own storage that are not zero
  function automatic int residue_words();
    int dirty = 0;
    for (int r = 0; r < 32; r++)
      dirty += int'(dut.corner_turn.rows[r] != 0);
    for (int a = 0; a < 64; a++)
      dirty += int'(dut.unpack.even_bank[a] != 0) + int'(dut.unpack.odd_bank[a] != 0);
    for (int a = 0; a < dut.READ_CREDITS; a++) begin
      dirty += int'(dut.primary.device[0].word_queue.ring.block.memory[a] != 0);
      dirty += int'(dut.primary.device[1].word_queue.ring.block.memory[a] != 0);
      dirty += int'(dut.multiplicand.device[0].word_queue.ring.block.memory[a] != 0);
      dirty += int'(dut.multiplicand.device[1].word_queue.ring.block.memory[a] != 0);
    end
    for (int a = 0; a < 4; a++) begin
      dirty += int'(dut.device[0].arbiter.write_queue.ring.lut_ram.memory[a][31:0] != 0);
      dirty += int'(dut.device[1].arbiter.write_queue.ring.lut_ram.memory[a][31:0] != 0);
    end
    for (int a = 0; a < 8; a++)
      dirty += int'(dut.unpack.out_queue.ring.lut_ram.memory[a][49:0] != 0);
    return dirty;
  endfunction

  // Nothing may reach the SRAMs or the output stage while the engine and the sequencer are cleared.
  int clear_writes = 0;
  always @(posedge clk)
    if ((dut.clearing || dut.scrub) && (output_write_valid != 2'b00 || (cmd_valid & cmd_ready) != 2'b00))
      clear_writes <= clear_writes + 1;

  // Zeroize comes delay clocks after the job starts, or after pass pass_index starts
  // when pass_index >= 0. With memory_down both SRAM ports hold and drop from that clock
  // until the scrub has ended, as while clk_mem is in reset.
  task automatic run_zeroize(input int n, input int m, input int pass_index, input int delay, input string name,
                             input bit memory_down = 1'b0);
    bit     error;
    bit     timed_out;
    longint zeroize_cycle;
    longint abort_cycle;
    int     dirty_before;
    int     dirty_after;
    engine_residue_t engine_before;
    engine_residue_t engine_after;
    int     registers_after;
    case_make(n, m, 9, 0);
    ingest(1'b0, 4'd5, (n + 31) / 32, n);
    ingest(1'b1, 4'd6, (n + m - 1 + 31) / 32, n + m - 1);
    start_job(4'd5, 4'd6, n, m);
    if (pass_index >= 0)
      while (!(dut.running && int'(dut.pass_index) == pass_index))
        @(negedge clk);
    repeat (delay) @(negedge clk);
    memory_held = memory_down;
    zeroize = 1'b1;
    zeroize_cycle = cycle;
    clear_writes = 0;
    wait_done(200000, error, timed_out);
    abort_cycle = cycle;
    cases_run++;
    if (timed_out || !error) begin
      note_failure($sformatf("%s: abort not reported (timed out %0d)", name, timed_out));
      zeroize = 1'b0;
      memory_held = 1'b0;
      return;
    end
    if (job_ready)
      note_failure($sformatf("%s: job_ready while zeroize is asserted", name));
    dirty_before = residue_words();
    engine_residue(engine_before);
    while (!scrubbed && cycle - abort_cycle < 100000)
      @(negedge clk);
    dirty_after = residue_words();
    engine_residue(engine_after);
    $display("  %s: aborted after %0d clocks, scrubbed %0d clocks later, %0d clocks after zeroize",
             name, abort_cycle - zeroize_cycle, cycle - abort_cycle, cycle - zeroize_cycle);
    registers_after = engine_after.bank_registers + engine_after.lane_registers + engine_after.path_registers;
    $display("  %s: nonzero before and after, sequencer words %0d %0d, bank rows %0d %0d", name, dirty_before,
             dirty_after, engine_before.rows, engine_after.rows);
    $display("  %s: nonzero before and after, bank registers %0d %0d, lanes %0d %0d, drain path %0d %0d", name,
             engine_before.bank_registers, engine_after.bank_registers, engine_before.lane_registers,
             engine_after.lane_registers, engine_before.path_registers, engine_after.path_registers);
    if (!scrubbed)
      note_failure($sformatf("%s: scrubbed not raised", name));
    else if (dirty_after != 0 || dirty_before == 0)
      note_failure($sformatf("%s: scrub left %0d of %0d nonzero sequencer words", name, dirty_after, dirty_before));
    else if (engine_after.rows != 0 || registers_after != 0 || engine_before.rows == 0
             || engine_before.lane_registers == 0)
      note_failure($sformatf("%s: %0d bank rows and %0d registers of the engine and drain multiplier not zero",
                             name, engine_after.rows, registers_after));
    else if (engine.busy || drain_out_valid || busy)
      note_failure($sformatf("%s: engine, drain multiplier or sequencer still busy after the scrub", name));
    else if (clear_writes != 0)
      note_failure($sformatf("%s: %0d writes while the engine was cleared", name, clear_writes));
    repeat (10) @(negedge clk);
    memory_held = 1'b0;
    repeat (10) @(negedge clk);
    zeroize = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // An abort delay clocks into pass pass_index, after which the next block must run to its end.
  task automatic run_abort(input int pass_index, input int delay, input string name);
    bit error;
    bit timed_out;
    case_make(4000, 3000, 9, 0);
    ingest(1'b0, 4'd5, 125, 4000);
    ingest(1'b1, 4'd6, 219, 6999);
    start_job(4'd5, 4'd6, 4000, 3000);
    // pass -1 aborts delay clocks after the key slot has been turned
    if (pass_index < 0)
      while (!dut.transpose_finished)
        @(negedge clk);
    else
      while (!(dut.running && int'(dut.pass_index) == pass_index))
        @(negedge clk);
    repeat (delay) @(negedge clk);
    zeroize = 1'b1;
    wait_done(200000, error, timed_out);
    if (timed_out || !error) begin
      cases_run++;
      note_failure($sformatf("%s: abort not reported (timed out %0d)", name, timed_out));
      zeroize = 1'b0;
      return;
    end
    while (!scrubbed)
      @(negedge clk);
    zeroize = 1'b0;
    repeat (2) @(negedge clk);
    run_block(3000, 1200, 13, 0, 4'd13, 4'd14, name);

    // a hung block is cleared by a reset, so that the cases after it still run
    if (busy) begin
      reset = 1'b1;
      repeat (8) @(negedge clk);
      reset = 1'b0;
      repeat (4) @(negedge clk);
    end
  endtask

  task automatic run_clear();
    longint start;
    longint clocks;
    bit dirty = 1'b0;
    bit loaded;

    // a nonzero row is left in the read registers, which are then not read again
    for (int a = 0; a < 131072 && outputs.read_bit == '0; a += 8) begin
      @(negedge clk_mem);
      read_address = 17'(a);
    end
    read_enable = 1'b0;
    @(negedge clk_mem);
    loaded = outputs.read_bit != '0 && outputs.data_bit != '0;
    if (!loaded)
      note_failure("no nonzero row in the output stage before its clear");

    @(negedge clk);
    clear_request = 1'b1;
    @(negedge clk);
    clear_request = 1'b0;
    start = cycle;
    while (!clear_done)
      @(negedge clk);
    clocks = cycle - start;
    repeat (2) @(negedge clk_mem);
    if (outputs.read_bit != '0 || outputs.data_bit != '0)
      note_failure("output stage read registers hold a row after the clear");
    read_enable = 1'b1;
    read_outputs(0, 131072);
    for (int a = 0; a < 131072; a++)
      if (observed[a] != 8'd0)
        dirty = 1'b1;
    cases_run++;
    if (dirty)
      note_failure("output stage clear left bits set");
    else
      $display("  output stage clear: %0d clocks", clocks);
  endtask

  // Abort points. An abort starts delay clocks after the sequencer is seen in state with
  // pass_index pass (any pass when pass < 0), or delay clocks after the job is taken when
  // state is empty. A parity abort arms a read fault there instead, on the read of device
  // that comes after skip others in [low, high).
  localparam int CAUSE_ZEROIZE = 0;
  localparam int CAUSE_PARITY = 1;
  localparam int CAUSE_PARITY_ZEROIZE = 2;

  typedef struct {
    string       name;
    int          n;
    int          m;
    int          prng_seed;
    int          cause;
    string       state;
    int          pass;
    int          delay;
    int          device;
    logic [21:0] low;
    logic [21:0] high;
    int          skip;
    int          zeroize_after;
    int          next_n;
    int          next_m;
    int          next_gap;
    int          source;
  } abort_point_t;

  localparam logic [3:0] ABORT_KEY_SLOT = 4'd9;
  localparam logic [3:0] ABORT_SEED_SLOT = 4'd10;
  localparam logic [3:0] NEXT_KEY_SLOT = 4'd13;
  localparam logic [3:0] NEXT_SEED_SLOT = 4'd14;

  // the abort bound of the sequencer manual with margin, lowered by a plusarg to plant a miss
  int abort_limit = 30000;
  int plant_empty_range = 0;
  int plant_no_output_clear = 0;

  // Faults of the stimulus and the SRAM models for the abort and event cases, chosen by
  // +plant_event: abort_withheld, event_hung (responses withheld from the abort's first
  // clock), reset_withheld (zeroize without the reset), zeroize_dropped (before the
  // scrub), zeroize_early (as the scrub is checked), zeroize_held (past the scrub),
  // scrub_ingest, early_job (the aborted job again), window_ingest (a key word before the
  // next job) and next_hung (responses withheld from the next job).
  string plant_event = "";
  initial begin
    void'($value$plusargs("abort_limit=%d", abort_limit));
    void'($value$plusargs("plant_empty_range=%d", plant_empty_range));
    void'($value$plusargs("plant_no_output_clear=%d", plant_no_output_clear));
    void'($value$plusargs("plant_event=%s", plant_event));
  end

  // planted port faults: device 0 refuses commands, both devices withhold their responses
  task automatic hold_ports(input bit commands, input bit responses);
`ifdef CONTROLLER_RTL
    if (commands || responses)
      note_failure("port faults are planted only on the SRAM core models");
`else
    sram0.ready_held = commands;
    sram0.responses_held = responses;
    sram1.responses_held = responses;
`endif
  endtask

  // Plant scrub_ingest offers a key word to slot 15 as the scrub ends, which device 0
  // does not take until the checks after the scrub are done.
  task automatic plant_scrub_ingest();
    if (plant_event != "scrub_ingest")
      return;
    hold_ports(1'b1, 1'b0);
    ingest_valid = 1'b1;
    ingest_seed  = 1'b0;
    ingest_slot  = 4'd15;
    ingest_word  = 16'd0;
    ingest_data  = 32'h0;
    wait_ready(ingest_ready);
    ingest_valid = 1'b0;
    fork
      begin
        repeat (4) @(negedge clk);
        hold_ports(1'b0, 1'b0);
      end
    join_none
  endtask

  // done pulses, output writes more than a clock into an abort, and activity while the
  // sequencer should be idle
  int  done_pulses = 0;
  int  abort_output_writes = 0;
  bit  aborting_before = 1'b0;
  longint abort_begin = 0;
  bit  window_open = 1'b0;
  int  window_commands = 0;
  int  window_outputs = 0;
  int  window_engine = 0;
  bit  parity_watch = 1'b0;
  string parity_state = "";
  int  parity_pass = -1;
  bit  parity_unpack = 1'b0;
  bit  parity_multiplicand = 1'b0;
  bit  parity_source = 1'b0;
  longint parity_cycle = 0;

  always @(posedge clk) begin
    if (done_valid)
      done_pulses <= done_pulses + 1;
    aborting_before <= dut.aborting;
    if (dut.aborting && !aborting_before)
      abort_begin <= cycle;
    if (dut.aborting && aborting_before && output_write_valid != 2'b00)
      abort_output_writes <= abort_output_writes + 1;
    if (window_open) begin
      window_commands <= window_commands + $countones(cmd_valid & cmd_ready);
      window_outputs <= window_outputs + int'(output_write_valid != 2'b00);
      if (!dut.clearing && !dut.scrub)
        window_engine <= window_engine + int'(engine_in_valid && engine_in_ready)
                       + int'(drain_out_valid && drain_out_ready);
    end
    if (parity_watch && parity_state == "")
      for (int d = 0; d < 2; d++)
        if (rsp_valid[d] && rsp_ready[d] && rsp_parity_error[d]) begin
          parity_state        = dut.state.name();
          parity_pass         = int'(dut.pass_index);
          parity_unpack       = dut.running && dut.source_unpack;
          parity_multiplicand = dut.running && dut.multiply && !dut.multiplicand_idle;
          parity_source       = dut.running && !dut.source_unpack
                                && !(d == 0 ? dut.device[0].arbiter.tag_stream : dut.device[1].arbiter.tag_stream);
          parity_cycle        = cycle;
        end
  end

  // units that still hold a beat, a count or a request
  function automatic string idle_faults();
    string found = "";
    if (!dut.primary_idle)
      found = {found, " primary stream"};
    if (!dut.multiplicand_idle)
      found = {found, " multiplicand stream"};
    if (dut.arbiter_idle != 2'b11 || dut.write_idle != 2'b11)
      found = {found, " arbiters"};
    if (!dut.engine_empty || dut.engine_beats != 0 || engine.busy)
      found = {found, " engine"};
    if (drain_in_valid || drain_out_valid)
      found = {found, " drain multiplier"};
    if (!dut.feed_home || dut.feed_head_valid)
      found = {found, " engine feed"};
    if (dut.multiplicand_head_valid)
      found = {found, " multiplicand queue"};
    if (dut.unpack.fill_active || dut.unpack.lead != 0 || dut.unpack.filled != 0 || dut.unpack.pending != 0
        || dut.unpack.stage_valid != 0 || dut.unpack.bits_valid || dut.unpack.out_valid)
      found = {found, " unpack"};
    if (int'(dut.corner_turn.state) != 0 || dut.transpose_finished)
      found = {found, " corner turn"};
    if (output_write_valid != 2'b00)
      found = {found, " output writes"};
    if (dut.ingest_head_valid)
      found = {found, " ingest queue"};
    return found;
  endfunction

  int     abort_longest = 0;
  string  abort_longest_name = "";
  int     landing_count [string];

  task automatic arm_fault(input abort_point_t point);
    if (point.device == 0)
      sram0.arm_read_fault(point.low, point.high, point.skip);
    else
      sram1.arm_read_fault(point.low, point.high, point.skip);
  endtask

  function automatic int fault_hits(input int device);
    return device == 0 ? sram0.read_fault_hits : sram1.read_fault_hits;
  endfunction

  // the output window of the aborted block reads zero after the output stage is cleared
  task automatic clear_output_window(input int n, input int m, input string name);
    int first_byte = ((n - 1) % 1048576) / 8;
    int count = (n - 1 + m - 1) / 8 - (n - 1) / 8 + 1;
    int dirty = 0;
    if (plant_no_output_clear == 0) begin
      @(negedge clk);
      clear_request = 1'b1;
      @(negedge clk);
      clear_request = 1'b0;
      while (!clear_done)
        @(negedge clk);
    end
    repeat (2) @(negedge clk_mem);
    read_outputs(first_byte, count);
    for (int i = 0; i < count; i++)
      dirty += int'(observed[(first_byte + i) % 131072] != 8'd0);
    if (dirty != 0)
      note_failure($sformatf("%s: %0d bytes of the aborted block's output window not zero after the clear",
                             name, dirty));
  endtask

  task automatic run_abort_point(input abort_point_t point);
    bit     error;
    bit     timed_out;
    longint taken;
    longint trigger;
    longint done_cycle;
    longint limit;
    int     pulses;
    string  landing;
    string  landing_state;
    int     landing_pass;
    string  faults;
    bit     pending_next;
    bit     zeroizing;
    bit     finished;
    int     abort_clocks;
    int     next_words;

    cases_run++;
    pending_next = point.next_gap < 0;
    zeroizing = point.cause != CAUSE_PARITY;

    // the next block waits in its own slots
    case_select(1);
    case_make(point.next_n, point.next_m, point.prng_seed + 1000, 0);
    ingest(1'b0, NEXT_KEY_SLOT, (point.next_n + 31) / 32, point.next_n);
    ingest(1'b1, NEXT_SEED_SLOT, (point.next_n + point.next_m - 1 + 31) / 32, point.next_n + point.next_m - 1);
    case_select(0);
    case_make(point.n, point.m, point.prng_seed, 0);
    ingest(1'b0, ABORT_KEY_SLOT, (point.n + 31) / 32, point.n);
    ingest(1'b1, ABORT_SEED_SLOT, (point.n + point.m - 1 + 31) / 32, point.n + point.m - 1);
    repeat (4) @(negedge clk);
    abort_output_writes = 0;
    clear_writes = 0;
    pulses = done_pulses;
    start_job(ABORT_KEY_SLOT, ABORT_SEED_SLOT, point.n, point.m);
    taken = cycle;
    limit = 40000 + 64 * longint'(point.n + point.m);

    // abort point
    // LAST_BEAT is the clock in which the sink takes the last beat of the pass
    if (point.state != "")
      while (!(point.state == "LAST_BEAT" ? dut.running && dut.sink_done && int'(dut.pass_index) == point.pass
               : dut.state.name() == point.state && (point.pass < 0 || int'(dut.pass_index) == point.pass))) begin
        @(negedge clk);
        if (done_pulses != pulses || cycle - taken > limit) begin
          note_failure($sformatf("%s: the job never reached %s of pass %0d", point.name, point.state,
                                 point.pass + 1));
          return;
        end
      end
    repeat (point.delay) @(negedge clk);
    if (done_pulses != pulses || dut.idle && !dut.job_taken) begin
      note_failure($sformatf("%s: the job ended before the abort point", point.name));
      return;
    end
    landing = dut.state.name();
    landing_pass = int'(dut.pass_index);
    trigger = cycle;
    if (point.cause == CAUSE_ZEROIZE) begin
      zeroize = 1'b1;
    end else begin
      parity_state = "";
      parity_watch = 1'b1;
      arm_fault(point);
    end

    // a waiting job is taken in the first clock that the sequencer is free
    if (pending_next) begin
      job_valid     = 1'b1;
      job_key_slot  = NEXT_KEY_SLOT;
      job_seed_slot = NEXT_SEED_SLOT;
      job_n         = 21'(point.next_n);
      job_m         = 21'(point.next_m);
    end

    // done, with the parity error's zeroize a set time after the failed response
    timed_out = 1'b0;
    while (!done_valid) begin
      if (point.cause == CAUSE_PARITY_ZEROIZE && parity_state != "" && !zeroize
          && cycle - parity_cycle >= point.zeroize_after)
        zeroize = 1'b1;
      @(negedge clk);
      if (cycle - trigger > limit) begin
        timed_out = 1'b1;
        break;
      end
    end
    if (timed_out) begin
      note_failure($sformatf("%s: no done within %0d clocks of the abort point (state %s, pass %0d)", point.name,
                             limit, dut.state.name(), int'(dut.pass_index) + 1));
      job_valid = 1'b0;
      zeroize = 1'b0;
      return;
    end
    done_cycle = cycle;
    error = done_error;
    faults = idle_faults();
    parity_watch = 1'b0;
    if (point.cause != CAUSE_ZEROIZE) begin
      landing = parity_state;
      landing_pass = parity_pass;
    end
    landing_state = landing;
    if (landing.substr(0, 3) == "PASS")
      landing = $sformatf("%s %0d", landing, landing_pass + 1);
    if (landing_count.exists(landing))
      landing_count[landing]++;
    else
      landing_count[landing] = 1;
    abort_clocks = dut.aborting || aborting_before ? int'(done_cycle - abort_begin) : 0;
    if (abort_clocks > abort_longest) begin
      abort_longest = abort_clocks;
      abort_longest_name = point.name;
    end
    if (verbose != 0)
      $display("  %s: abort in %s, done %0d clocks after the point, abort %0d clocks", point.name, landing,
               done_cycle - trigger, abort_clocks);

    // the job ends with an error, except a zeroize in its last clocks after the last write
    finished = !error && point.cause == CAUSE_ZEROIZE && landing_state == "FINISH";
    if (point.cause != CAUSE_ZEROIZE && fault_hits(point.device) != 1)
      note_failure($sformatf("%s: the armed read fault was taken %0d times", point.name, fault_hits(point.device)));
    else if (point.cause != CAUSE_ZEROIZE && parity_state == "")
      note_failure($sformatf("%s: no response with a parity error reached the sequencer", point.name));
    else if (point.cause != CAUSE_ZEROIZE && !parity_landed(point))
      note_failure($sformatf("%s: the parity error arrived in %s of pass %0d, not in the %s",
                             point.name, parity_state, parity_pass + 1, parity_expected(point)));
    else if (!error && !finished)
      note_failure($sformatf("%s: done without done_error after an abort in %s", point.name, landing));
    else if (abort_clocks > abort_limit)
      note_failure($sformatf("%s: the abort took %0d clocks", point.name, abort_clocks));
    else if (faults != "")
      note_failure($sformatf("%s: not idle at done:%s", point.name, faults));
    else if (abort_output_writes != 0)
      note_failure($sformatf("%s: %0d output stage writes during the abort", point.name, abort_output_writes));
    if (finished)
      compare_outputs(point.n, point.m, {point.name, ", finished before the zeroize"});

    // nothing moves between done and the next job
    window_commands = 0;
    window_outputs = 0;
    window_engine = 0;
    window_open = !pending_next;
    if (zeroizing) begin
      engine_residue_t found;
      int registers;
      while (!zeroize && cycle - parity_cycle < point.zeroize_after)
        @(negedge clk);
      zeroize = 1'b1;
      while (!scrubbed && cycle - done_cycle < 100000)
        @(negedge clk);
      plant_scrub_ingest();
      engine_residue(found);
      registers = found.bank_registers + found.lane_registers + found.path_registers;
      if (!scrubbed)
        note_failure($sformatf("%s: scrubbed not raised", point.name));
      else if (residue_words() != 0 || found.rows != 0 || registers != 0)
        note_failure($sformatf("%s: after the scrub %0d sequencer words, %0d bank rows, %0d registers not zero",
                               point.name, residue_words(), found.rows, registers));
      else if (busy || idle_faults() != "")
        note_failure($sformatf("%s: not idle after the scrub (busy %0d):%s", point.name, busy, idle_faults()));
      else if (clear_writes != 0)
        note_failure($sformatf("%s: %0d writes while the engine was cleared", point.name, clear_writes));
      if (scrubbed && landing_pass == (dut.four_step ? 5 : 2))
        clear_output_window(point.n, point.m, point.name);
      repeat (10) @(negedge clk);
      zeroize = 1'b0;
      repeat (2) @(negedge clk);
    end
    if (!pending_next) begin
      repeat (point.next_gap) @(negedge clk);
      if (busy)
        note_failure($sformatf("%s: busy %0d clocks after done", point.name, cycle - done_cycle));
      job_valid     = 1'b1;
      job_key_slot  = NEXT_KEY_SLOT;
      job_seed_slot = NEXT_SEED_SLOT;
      job_n         = 21'(point.next_n);
      job_m         = 21'(point.next_m);
    end
    wait_ready(job_ready);
    job_valid = 1'b0;
    window_open = 1'b0;
    if (plant_event == "next_hung")
      hold_ports(1'b0, 1'b1);
    if (done_pulses != pulses + 1)
      note_failure($sformatf("%s: %0d done pulses for the aborted job", point.name, done_pulses - pulses));
    if (window_commands != 0 || window_outputs != 0 || window_engine != 0)
      note_failure($sformatf("%s: %0d SRAM commands, %0d output writes, %0d engine transfers after done",
                             point.name, window_commands, window_outputs, window_engine));

    // the next block
    case_select(1);
    wait_done(40000 + 64 * longint'(point.next_n + point.next_m), error, timed_out);
    if (timed_out)
      note_failure($sformatf("%s: the next block did not finish", point.name));
    else if (error)
      note_failure($sformatf("%s: the next block ended with done_error", point.name));
    else
      compare_outputs(point.next_n, point.next_m, {point.name, ", next block"});
    case_select(0);
    sram0.clear_faults();
    sram1.clear_faults();
    hold_ports(1'b0, 1'b0);

    // a hung block is cleared by a reset, so that the cases after it still run
    if (busy) begin
      reset = 1'b1;
      repeat (8) @(negedge clk);
      reset = 1'b0;
      repeat (4) @(negedge clk);
    end
  endtask

  function automatic abort_point_t zeroize_point(input string name, input int n, input int m, input string state,
                                                 input int pass, input int delay);
    abort_point_t point;
    point.name = name;
    point.n = n;
    point.m = m;
    point.prng_seed = 40 + delay + 7 * pass;
    point.cause = CAUSE_ZEROIZE;
    point.state = state;
    point.pass = pass;
    point.delay = delay;
    point.device = 0;
    point.low = '0;
    point.high = '0;
    point.skip = 0;
    point.zeroize_after = 0;
    point.next_n = n;
    point.next_m = m;
    point.next_gap = 5;
    point.source = -1;
    return point;
  endfunction

  // a read fault in the key slot (source 0), the seed slot (1) or array A (2) of an unpack
  // or multiplicand stream, armed as the pass starts to run, in array A (3) or array B (4)
  // as the pass's source, or in the key slot (5) or the seed slot (6) as its turn starts
  function automatic abort_point_t parity_point(input string name, input int n, input int m, input int pass,
                                                input int source, input int device, input int skip);
    abort_point_t point;
    point = zeroize_point(name, n, m, "PASS_RUN", pass, 0);
    point.prng_seed = 60 + skip + 3 * pass + device;
    point.cause = CAUSE_PARITY;
    point.device = device;
    point.skip = skip;
    point.next_gap = -1;
    point.source = source;
    if (source >= 5) begin
      point.state = source == 5 ? "TRANSPOSE_KEY" : "TRANSPOSE_SEED";
      point.pass = -1;
    end
    case (source)
      0, 5: begin
        point.low  = card_pkg::KEY_SLOT_BASE | (22'(ABORT_KEY_SLOT) << 14);
        point.high = point.low + 22'h4000;
      end
      1, 6: begin
        point.low  = card_pkg::SEED_SLOT_BASE + (22'(ABORT_SEED_SLOT) << 15);
        point.high = point.low + 22'h8000;
      end
      4: begin
        point.low  = 22'h100000;
        point.high = 22'h200000;
      end
      default: begin
        point.low  = 22'h000000;
        point.high = 22'h100000;
      end
    endcase
    // Plant 1 arms an empty range, so no read can fail. Plant 2 moves a slot fault to
    // array A, which is read only in a later pass.
    if (plant_empty_range == 1)
      point.high = point.low;
    if (plant_empty_range == 2 && source != 2) begin
      point.low  = 22'h000000;
      point.high = 22'h100000;
    end
    return point;
  endfunction

  // reads of the key slot, the seed slot, array A and array B by each device in each pass,
  // and of the key and seed slots in their turns
  int region_reads [4][8][2];
  int turn_reads [2][2];
  bit count_regions = 1'b0;

  function automatic int region_of(input logic [21:0] address);
    if ((address & 22'h3FC000) == (card_pkg::KEY_SLOT_BASE | (22'(ABORT_KEY_SLOT) << 14)))
      return 0;
    if ((address & 22'h3F8000) == card_pkg::SEED_SLOT_BASE + (22'(ABORT_SEED_SLOT) << 15))
      return 1;
    if (address < 22'h100000)
      return 2;
    if (address < 22'h200000)
      return 3;
    return -1;
  endfunction

  always @(posedge clk)
    for (int d = 0; d < 2; d++)
      if (count_regions && cmd_valid[d] && cmd_ready[d] && !cmd_write[d] && region_of(cmd_address[d]) >= 0) begin
        if (dut.running)
          region_reads[region_of(cmd_address[d])][dut.pass_index][d]++;
        else if (dut.transposing && region_of(cmd_address[d]) < 2)
          turn_reads[region_of(cmd_address[d])][d]++;
      end

  // a clean run of the shape in the abort slots, for the pass lengths and read counts
  longint measured_clocks [8];
  int     measured_length;

  task automatic measure_block(input int n, input int m);
    bit error;
    bit timed_out;
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < 8; p++)
        region_reads[r][p] = '{0, 0};
    turn_reads = '{'{0, 0}, '{0, 0}};
    count_regions = 1'b1;
    case_make(n, m, 5, 0);
    ingest(1'b0, ABORT_KEY_SLOT, (n + 31) / 32, n);
    ingest(1'b1, ABORT_SEED_SLOT, (n + m - 1 + 31) / 32, n + m - 1);
    start_job(ABORT_KEY_SLOT, ABORT_SEED_SLOT, n, m);
    wait_done(40000 + 64 * longint'(n + m), error, timed_out);
    count_regions = 1'b0;
    cases_run++;
    if (timed_out || error)
      note_failure($sformatf("reference block n %0d m %0d did not finish cleanly", n, m));
    else
      compare_outputs(n, m, $sformatf("reference block n %0d m %0d", n, m));
    measured_clocks = pass_clocks;
    measured_length = int'(perf_job_clocks);
    $display("  reference n %0d m %0d: %0d clocks, passes %0d %0d %0d %0d %0d %0d", n, m, measured_length,
             measured_clocks[0], measured_clocks[1], measured_clocks[2], measured_clocks[3], measured_clocks[4],
             measured_clocks[5]);
  endtask

  // Sweeps of abort points over one block shape: zeroize at each state of every pass and
  // at fractions (per mille) of each pass's run, zeroize at every clock from the job's
  // acceptance to its done, or parity errors on the reads of the key slot, the seed slot
  // and array A in the given passes (none when -1), at points reads spread over each
  // device's reads of the pass.
  localparam int SWEEP_STATES = 0;
  localparam int SWEEP_CLOCKS = 1;
  localparam int SWEEP_PARITY = 2;
  localparam int SWEEP_SOURCE_PARITY = 3;

  typedef struct {
    int    kind;
    int    n;
    int    m;
    int    passes [3];
    int    points;
    bit    then_zeroize;
    string label;
  } abort_sweep_t;

  abort_sweep_t abort_sweeps [$];
  abort_point_t abort_points [$];
  int           state_fractions [$];
  int           transpose_delays [$];

  function automatic void add_sweep(input int kind, input int n, input int m, input int key_pass, input int seed_pass,
                                    input int array_pass, input int points, input bit then_zeroize,
                                    input string label);
    abort_sweep_t sweep;
    sweep.kind = kind;
    sweep.n = n;
    sweep.m = m;
    sweep.passes = '{key_pass, seed_pass, array_pass};
    sweep.points = points;
    sweep.then_zeroize = then_zeroize;
    sweep.label = label;
    abort_sweeps.push_back(sweep);
  endfunction

  function automatic void add_state_points(input abort_sweep_t sweep);
    int n = sweep.n;
    int m = sweep.m;
    string label = sweep.label;
    for (int step = 0; step < 4; step++)
      abort_points.push_back(zeroize_point($sformatf("%s zeroize in setup clock %0d", label, step), n, m, "SETUP", -1,
                                           step));

    // the slot turns of a four-step block, at clocks from their start
    if (sweep.passes[1] > 0)
      foreach (transpose_delays[i]) begin
        abort_points.push_back(zeroize_point($sformatf("%s zeroize %0d clocks into the key turn", label,
                                                       transpose_delays[i]), n, m, "TRANSPOSE_KEY", -1,
                                             transpose_delays[i]));
        abort_points.push_back(zeroize_point($sformatf("%s zeroize %0d clocks into the seed turn", label,
                                                       transpose_delays[i]), n, m, "TRANSPOSE_SEED", -1,
                                             transpose_delays[i]));
      end
    for (int p = 0; p < sweep.passes[0]; p++) begin
      abort_points.push_back(zeroize_point($sformatf("%s zeroize in pass %0d load", label, p + 1), n, m, "PASS_LOAD",
                                           p, 0));
      abort_points.push_back(zeroize_point($sformatf("%s zeroize in pass %0d start", label, p + 1), n, m,
                                           "PASS_START", p, 0));
      foreach (state_fractions[i]) begin
        int delay = int'(longint'(state_fractions[i]) * (measured_clocks[p] - 3) / 1000);
        if (i > 0 && delay == int'(longint'(state_fractions[i - 1]) * (measured_clocks[p] - 3) / 1000))
          continue;
        abort_points.push_back(zeroize_point($sformatf("%s zeroize %0d clocks into pass %0d", label, delay, p + 1), n,
                                             m, "PASS_RUN", p, delay));
      end
      abort_points.push_back(zeroize_point($sformatf("%s zeroize in pass %0d drain", label, p + 1), n, m,
                                           "PASS_DRAIN", p, 0));
    end
    for (int step = 0; step < 4; step++)
      abort_points.push_back(zeroize_point($sformatf("%s zeroize in finish clock %0d", label, step), n, m, "FINISH",
                                           -1, step));
  endfunction

  function automatic void add_clock_points(input abort_sweep_t sweep);
    for (int delay = 0; delay < measured_length - 1; delay++)
      abort_points.push_back(zeroize_point($sformatf("%s zeroize %0d clocks after the job is taken", sweep.label,
                                                     delay), sweep.n, sweep.m, "", -1, delay));
  endfunction

  function automatic void add_parity_points(input abort_sweep_t sweep);
    for (int source = 0; source < 3; source++) begin
      int pass = sweep.passes[source];
      if (pass < 0)
        continue;
      for (int d = 0; d < 2; d++)
        for (int i = 0; i < sweep.points; i++) begin
          int reads = region_reads[source][pass][d];
          int skip;
          abort_point_t point;
          string source_name;
          source_name = source == 0 ? "key" : source == 1 ? "seed" : "array A";
          skip = sweep.points == 1 ? 0 : int'(longint'(i) * (reads - 1) / (sweep.points - 1));
          point = parity_point($sformatf("%s parity error on %s read %0d of %0d of device %0d in pass %0d", sweep.label,
                                         source_name, skip + 1, reads, d,
                                         pass + 1), sweep.n, sweep.m, pass, source, d, skip);
          if (sweep.then_zeroize) begin
            point.cause = CAUSE_PARITY_ZEROIZE;
            point.zeroize_after = 30 * i;
            point.next_gap = 5;
            point.name = $sformatf("%s, zeroize %0d clocks later", point.name, point.zeroize_after);
          end
          // with no read to fault the case reports the fault untaken
          abort_points.push_back(point);
        end
    end
  endfunction

  // one call of each long task, which Verilator would otherwise copy into every caller
  task automatic run_abort_sweeps();
    abort_sweep_t sweep;
    while (abort_points.size() != 0 || abort_sweeps.size() != 0) begin
      if (abort_points.size() == 0) begin
        sweep = abort_sweeps.pop_front();
        measure_block(sweep.n, sweep.m);
        if (sweep.kind == SWEEP_STATES)
          add_state_points(sweep);
        else if (sweep.kind == SWEEP_CLOCKS)
          add_clock_points(sweep);
        else if (sweep.kind == SWEEP_SOURCE_PARITY)
          add_source_parity_points(sweep);
        else
          add_parity_points(sweep);
      end else begin
        run_abort_point(abort_points.pop_front());
      end
    end
  endtask

  task automatic report_landings();
    string text = "";
    foreach (landing_count[state])
      text = {text, $sformatf(" %s: %0d,", state, landing_count[state])};
    $display("  abort points by state and pass:%s longest abort %0d clocks (%s)", text, abort_longest,
             abort_longest_name);
  endtask

  // where the parity error of each source must arrive
  function automatic bit parity_landed(input abort_point_t point);
    case (point.source)
      5:       return parity_state == "TRANSPOSE_KEY";
      6:       return parity_state == "TRANSPOSE_SEED";
      3, 4:    return parity_pass == point.pass && parity_source;
      default: return parity_pass == point.pass
                      && (point.low >= card_pkg::KEY_SLOT_BASE ? parity_unpack : parity_multiplicand);
    endcase
  endfunction

  function automatic string parity_expected(input abort_point_t point);
    case (point.source)
      5:       return "turn of the key slot";
      6:       return "turn of the seed slot";
      3, 4:    return $sformatf("source stream of pass %0d", point.pass + 1);
      default: return $sformatf("stream of pass %0d", point.pass + 1);
    endcase
  endfunction

  // parity errors on the corner turn reads and on the array reads of the passes' sources,
  // on the middle read of each device when there is one point
  function automatic void add_source_parity_points(input abort_sweep_t sweep);
    int four = sweep.n + sweep.m - 1 > 2048;
    for (int source = 3; source <= 6; source++)
      for (int pass = 0; pass < 6; pass++) begin
        string what;
        if (source >= 5 && (pass != 0 || !four))
          continue;
        if (source == 3 && !(four && pass == 1))
          continue;
        if (source == 4 && !(four ? pass >= 3 : pass == 2))
          continue;
        what = source == 5 ? "key turn" : source == 6 ? "seed turn" : source == 3 ? "array A" : "array B";
        for (int d = 0; d < 2; d++)
          for (int i = 0; i < sweep.points; i++) begin
            int reads = source >= 5 ? turn_reads[source - 5][d] : region_reads[source - 1][pass][d];
            int skip = sweep.points == 1 ? (reads - 1) / 2 : int'(longint'(i) * (reads - 1) / (sweep.points - 1));
            string place = source >= 5 ? "" : $sformatf(" in pass %0d", pass + 1);
            abort_point_t point;
            point = parity_point($sformatf("%s parity error on %s read %0d of %0d of device %0d%s", sweep.label,
                                           what, skip + 1, reads, d, place), sweep.n, sweep.m, pass, source, d, skip);
            if (sweep.then_zeroize) begin
              point.cause = CAUSE_PARITY_ZEROIZE;
              point.zeroize_after = 30 * i;
              point.next_gap = 5;
              point.name = $sformatf("%s, zeroize %0d clocks later", point.name, point.zeroize_after);
            end
            abort_points.push_back(point);
          end
      end
  endfunction

  // Events inside an abort, delay clocks after it begins: a clk_core reset, with zeroize
  // raised as the reset is a zeroization trigger, a zeroize during a parity abort, or the
  // next block's key and seed arriving. EVENT_NONE runs the abort alone and measures it.
  localparam int EVENT_NONE = 0;
  localparam int EVENT_RESET = 1;
  localparam int EVENT_ZEROIZE = 2;
  localparam int EVENT_INGEST = 3;

  typedef struct {
    abort_point_t point;
    int           kind;
    int           base;
    int           fraction;
  } abort_event_t;

  abort_event_t abort_events [$];
  int           event_fractions [$];
  int           event_bases = 0;
  int           measured_abort = 0;

  // scrub bound after zeroize, lowered by a plusarg to plant a miss
  int scrub_limit = 38300;
  int plant_stale = 0;
  int plant_late_ingest = 0;
  initial begin
    void'($value$plusargs("scrub_limit=%d", scrub_limit));
    void'($value$plusargs("plant_stale=%d", plant_stale));
    void'($value$plusargs("plant_late_ingest=%d", plant_late_ingest));
  end

  // The next block may read only slot words written since its ingest began and array
  // words written by its own job.
  shortint unsigned word_generation [2][4194304];
  shortint unsigned slot_generation = 1;
  shortint unsigned array_generation = 1;
  bit     fresh_watch = 1'b0;
  int     stale_reads = 0;
  string  first_stale = "";

  always @(posedge clk)
    for (int d = 0; d < 2; d++)
      if (cmd_valid[d] && cmd_ready[d]) begin
        shortint unsigned current;
        current = cmd_address[d] < 22'h200000 ? array_generation : slot_generation;
        if (cmd_write[d]) begin
          word_generation[d][cmd_address[d]] = current;
        end else if (fresh_watch && word_generation[d][cmd_address[d]] != current) begin
          if (stale_reads == 0)
            first_stale = $sformatf("SRAM%0d %h in %s", d, cmd_address[d], dut.state.name());
          stale_reads++;
        end
      end

  // Plant 1 marks the arrays anew after the first pass of the next job, so that its
  // later reads meet words of the marks before.
  always @(posedge clk)
    if (plant_stale != 0 && fresh_watch && dut.pass_start && dut.pass_index == 3'd1)
      array_generation = array_generation + 1'b1;

  // done pulses, sink writes and ingest taken in an abort, units at the abort's quiet clock
  int     abort_sink_writes = 0;
  bit     last_done_error = 1'b0;
  int     last_abort_clocks = 0;
  int     abort_ingest_words = 0;
  string  quiet_faults = "";

  // commands and output writes while the engine is cleared and the sequencer scrubbed,
  // other than the next block's ingest
  int clear_commands = 0;

  function automatic bit next_slot_word(input logic [21:0] address);
    return (address & 22'h3FC000) == (card_pkg::KEY_SLOT_BASE | (22'(NEXT_KEY_SLOT) << 14))
           || (address & 22'h3F8000) == card_pkg::SEED_SLOT_BASE + (22'(NEXT_SEED_SLOT) << 15);
  endfunction

  always @(posedge clk)
    if (dut.clearing || dut.scrub) begin
      int found;
      found = int'(output_write_valid != 2'b00);
      for (int d = 0; d < 2; d++)
        found += int'(cmd_valid[d] && cmd_ready[d] && !(cmd_write[d] && next_slot_word(cmd_address[d])));
      clear_commands <= clear_commands + found;
    end

  always @(posedge clk) begin
    if (done_valid) begin
      last_done_error <= done_error;
      last_abort_clocks <= int'(cycle - abort_begin);
    end
    // the sink's write register holds no write after the abort's first clock
    if (dut.aborting && aborting_before && dut.stage_write_valid != 2'b00)
      abort_sink_writes <= abort_sink_writes + 1;
    if (dut.aborting && ingest_valid && ingest_ready)
      abort_ingest_words <= abort_ingest_words + 1;
    // an ingest word may wait for its arbiter at the abort's end
    if (dut.aborting && dut.quiet) begin
      quiet_faults = idle_faults();
      if (dut.ingest_head_valid)
        quiet_faults = quiet_faults.substr(0, quiet_faults.len() - 14);
    end
  end

  function automatic string event_name(input int kind);
    case (kind)
      EVENT_RESET:   return "reset";
      EVENT_ZEROIZE: return "zeroize";
      EVENT_INGEST:  return "next ingest";
      default:       return "none";
    endcase
  endfunction

  task automatic event_recover();
    hold_ports(1'b0, 1'b0);
    job_valid = 1'b0;
    parity_watch = 1'b0;
    fresh_watch = 1'b0;
    window_open = 1'b0;
    zeroize = 1'b0;
    sram0.clear_faults();
    sram1.clear_faults();
    repeat (2) @(negedge clk);
    if (busy) begin
      reset = 1'b1;
      repeat (8) @(negedge clk);
      reset = 1'b0;
      repeat (4) @(negedge clk);
    end
  endtask

  task automatic run_abort_event(input abort_point_t point, input int kind, input int delay);
    bit     error;
    bit     timed_out;
    bit     zeroizing;
    longint taken;
    longint limit;
    longint abort_first;
    longint event_cycle;
    longint done_cycle;
    longint zeroize_cycle;
    int     pulses;
    int     expected_pulses;
    int     abort_clocks;
    int     ingest_words;
    string  name;
    string  faults;

    name = kind == EVENT_NONE ? point.name : $sformatf("%s, %s %0d clocks into the abort", point.name,
                                                       event_name(kind), delay);
    cases_run++;
    if (kind == EVENT_NONE)
      measured_abort = 0;
    zeroizing = point.cause == CAUSE_ZEROIZE || kind == EVENT_RESET || kind == EVENT_ZEROIZE;
    ingest_words = (point.next_n + 31) / 32 + (point.next_n + point.next_m - 1 + 31) / 32;

    // the next block waits in its own slots, or arrives during the abort
    case_select(1);
    case_make(point.next_n, point.next_m, point.prng_seed + 1000, 0);
    if (kind != EVENT_INGEST) begin
      slot_generation = slot_generation + 1'b1;
      ingest(1'b0, NEXT_KEY_SLOT, (point.next_n + 31) / 32, point.next_n);
      ingest(1'b1, NEXT_SEED_SLOT, (point.next_n + point.next_m - 1 + 31) / 32, point.next_n + point.next_m - 1);
    end
    case_select(0);
    case_make(point.n, point.m, point.prng_seed, 0);
    ingest(1'b0, ABORT_KEY_SLOT, (point.n + 31) / 32, point.n);
    ingest(1'b1, ABORT_SEED_SLOT, (point.n + point.m - 1 + 31) / 32, point.n + point.m - 1);
    repeat (4) @(negedge clk);
    abort_output_writes = 0;
    abort_ingest_words = 0;
    abort_sink_writes = 0;
    clear_commands = 0;
    pulses = done_pulses;
    start_job(ABORT_KEY_SLOT, ABORT_SEED_SLOT, point.n, point.m);
    taken = cycle;
    limit = 40000 + 64 * longint'(point.n + point.m);

    // abort point
    while (!(dut.state.name() == point.state && (point.pass < 0 || int'(dut.pass_index) == point.pass))) begin
      @(negedge clk);
      if (done_pulses != pulses || cycle - taken > limit) begin
        note_failure($sformatf("%s: the job never reached %s of pass %0d", name, point.state, point.pass + 1));
        event_recover();
        return;
      end
    end
    repeat (point.delay) @(negedge clk);
    zeroize_cycle = cycle;
    if (point.cause == CAUSE_ZEROIZE) begin
      zeroize = plant_event != "abort_withheld";
    end else begin
      parity_state = "";
      parity_watch = 1'b1;
      if (plant_event != "abort_withheld")
        arm_fault(point);
    end

    // the event
    while (!dut.aborting) begin
      @(negedge clk);
      if (done_pulses != pulses || cycle - taken > limit) begin
        note_failure($sformatf("%s: no abort began (state %s, pass %0d)", name, dut.state.name(),
                               int'(dut.pass_index) + 1));
        event_recover();
        return;
      end
    end
    abort_first = cycle;
    if (plant_event == "event_hung" && kind != EVENT_RESET)
      hold_ports(1'b0, 1'b1);
    // the ingest task offers its first word a clock after it is called
    repeat (kind == EVENT_INGEST && delay > 0 ? delay - 1 : delay) @(negedge clk);
    if (!dut.aborting || done_valid || done_pulses != pulses) begin
      note_failure($sformatf("%s: the abort ended %0d clocks in, before the event", name, cycle - abort_first));
      event_recover();
      return;
    end
    event_cycle = cycle;
    if (kind == EVENT_ZEROIZE || kind == EVENT_RESET) begin
      zeroize = 1'b1;
      zeroize_cycle = cycle;
    end
    if (kind == EVENT_RESET) begin
      reset = plant_event != "reset_withheld";
      repeat (8) @(negedge clk);
      reset = 1'b0;
      window_commands = 0;
      window_outputs = 0;
      window_engine = 0;
      window_open = 1'b1;
    end
    // without gaps, so that ingest takes every command slot it can during the abort
    if (kind == EVENT_INGEST) begin
      int gap = ingest_gap;
      slot_generation = slot_generation + 1'b1;
      case_select(1);
      // plant 1 holds the ingest back until the abort is over
      if (plant_late_ingest != 0)
        while (dut.aborting)
          @(negedge clk);
      ingest_gap = 0;
      ingest(1'b0, NEXT_KEY_SLOT, (point.next_n + 31) / 32, point.next_n);
      ingest(1'b1, NEXT_SEED_SLOT, (point.next_n + point.next_m - 1 + 31) / 32, point.next_n + point.next_m - 1);
      ingest_gap = gap;
      case_select(0);
      repeat (4) @(negedge clk);
    end

    // done, or none after a reset
    if (kind == EVENT_RESET) begin
      expected_pulses = pulses;
      error = 1'b1;
      abort_clocks = int'(event_cycle - abort_first);
    end else begin
      expected_pulses = pulses + 1;
      timed_out = 1'b0;
      while (done_pulses == pulses && !done_valid) begin
        @(negedge clk);
        if (cycle - event_cycle > limit) begin
          timed_out = 1'b1;
          break;
        end
      end
      if (timed_out) begin
        note_failure($sformatf("%s: no done within %0d clocks of the event (state %s, pass %0d)", name, limit,
                               dut.state.name(), int'(dut.pass_index) + 1));
        event_recover();
        return;
      end
      hold_ports(1'b0, 1'b0);
      if (kind == EVENT_INGEST) begin
        error = done_valid ? done_error : last_done_error;
        faults = quiet_faults;
        abort_clocks = done_valid ? int'(cycle - abort_first) : last_abort_clocks;
      end else begin
        done_cycle = cycle;
        error = done_error;
        faults = idle_faults();
        abort_clocks = int'(done_cycle - abort_first);
        window_commands = 0;
        window_outputs = 0;
        window_engine = 0;
        window_open = 1'b1;
      end
      if (kind == EVENT_NONE)
        measured_abort = abort_clocks;
      if (!error)
        note_failure($sformatf("%s: done without done_error", name));
      else if (abort_clocks > abort_limit)
        note_failure($sformatf("%s: the abort took %0d clocks", name, abort_clocks));
      else if (faults != "")
        note_failure($sformatf("%s: not idle at done:%s", name, faults));
    end
    parity_watch = 1'b0;
    if (verbose != 0)
      $display("  %s: abort of %0d clocks, event at %0d", name, abort_clocks, int'(event_cycle - abort_first));
    if (point.cause != CAUSE_ZEROIZE && fault_hits(point.device) != 1)
      note_failure($sformatf("%s: the armed read fault was taken %0d times", name, fault_hits(point.device)));
    else if (point.cause != CAUSE_ZEROIZE && (parity_state == "" || !parity_landed(point)))
      note_failure($sformatf("%s: the parity error arrived in %s of pass %0d, not in the %s", name,
                             parity_state == "" ? "no state" : parity_state, parity_pass + 1,
                             parity_expected(point)));
    if (abort_output_writes != 0)
      note_failure($sformatf("%s: %0d output stage writes during the abort", name, abort_output_writes));
    if (abort_sink_writes != 0)
      note_failure($sformatf("%s: %0d SRAM writes of the sink during the abort", name, abort_sink_writes));
    if (kind == EVENT_INGEST && abort_ingest_words == 0)
      note_failure($sformatf("%s: no ingest word was taken during the abort", name));
    else if (kind == EVENT_INGEST && verbose != 0)
      $display("  %s: %0d of %0d ingest words taken during the abort", name, abort_ingest_words, ingest_words);
    if (kind == EVENT_INGEST) begin
      window_commands = 0;
      window_outputs = 0;
      window_engine = 0;
      window_open = 1'b1;
    end
    sram0.clear_faults();
    sram1.clear_faults();

    // engine clear and scrub within the bound after zeroize
    if (zeroizing) begin
      engine_residue_t found;
      int registers;
      if (plant_event == "zeroize_dropped")
        zeroize = 1'b0;
      while (!scrubbed && cycle - zeroize_cycle < 100000)
        @(negedge clk);
      plant_scrub_ingest();
      engine_residue(found);
      // zeroize falls before scrubbed can, so that job_ready rises with scrubbed still high
      if (plant_event == "zeroize_early") begin
        zeroize = 1'b0;
        #1;
      end
      registers = found.bank_registers + found.lane_registers + found.path_registers;
      if (!scrubbed)
        note_failure($sformatf("%s: scrubbed not raised", name));
      else if (cycle - zeroize_cycle > scrub_limit)
        note_failure($sformatf("%s: scrubbed %0d clocks after zeroize", name, cycle - zeroize_cycle));
      else if (residue_words() != 0 || found.rows != 0 || registers != 0)
        note_failure($sformatf("%s: after the scrub %0d sequencer words, %0d bank rows, %0d registers not zero",
                               name, residue_words(), found.rows, registers));
      else if (busy || idle_faults() != "")
        note_failure($sformatf("%s: not idle after the scrub (busy %0d):%s", name, busy, idle_faults()));
      else if (clear_commands != 0)
        note_failure($sformatf("%s: %0d commands or output writes while the engine was cleared", name,
                               clear_commands));
      else if (job_ready)
        note_failure($sformatf("%s: job_ready while zeroize is asserted", name));
      if (verbose != 0)
        $display("  %s: scrubbed %0d clocks after zeroize", name, cycle - zeroize_cycle);
      clear_output_window(point.n, point.m, name);
      repeat (10) @(negedge clk);
      zeroize = plant_event == "zeroize_held";
      repeat (2) @(negedge clk);
    end else begin
      repeat (point.next_gap) @(negedge clk);
    end

    // the next block
    if (plant_event == "early_job") begin
      start_job(ABORT_KEY_SLOT, ABORT_SEED_SLOT, point.n, point.m);
      @(negedge clk);
    end
    if (plant_event == "window_ingest") begin
      ingest(1'b0, 4'd15, 1, 32);
      repeat (20) @(negedge clk);
    end
    if (busy)
      note_failure($sformatf("%s: busy before the next job", name));
    array_generation = array_generation + 1'b1;
    stale_reads = 0;
    first_stale = "";
    fresh_watch = 1'b1;
    @(negedge clk);
    job_valid     = 1'b1;
    job_key_slot  = NEXT_KEY_SLOT;
    job_seed_slot = NEXT_SEED_SLOT;
    job_n         = 21'(point.next_n);
    job_m         = 21'(point.next_m);
    taken = cycle;
    while (!job_ready && cycle - taken < 1000)
      @(negedge clk);
    if (!job_ready) begin
      note_failure($sformatf("%s: the next job was not taken", name));
      event_recover();
      return;
    end
    @(negedge clk);
    job_valid = 1'b0;
    window_open = 1'b0;
    if (plant_event == "next_hung")
      hold_ports(1'b0, 1'b1);
    if (done_pulses != expected_pulses)
      note_failure($sformatf("%s: %0d done pulses for the aborted job", name, done_pulses - pulses));
    if (window_commands != 0 || window_outputs != 0 || window_engine != 0)
      note_failure($sformatf("%s: %0d SRAM commands, %0d output writes, %0d engine transfers before the next job",
                             name, window_commands, window_outputs, window_engine));
    case_select(1);
    wait_done(40000 + 64 * longint'(point.next_n + point.next_m), error, timed_out);
    fresh_watch = 1'b0;
    if (timed_out)
      note_failure($sformatf("%s: the next block did not finish", name));
    else if (error)
      note_failure($sformatf("%s: the next block ended with done_error", name));
    else
      compare_outputs(point.next_n, point.next_m, {name, ", next block"});
    if (stale_reads != 0)
      note_failure($sformatf("%s: the next block made %0d reads of words it had not written, first %s", name,
                             stale_reads, first_stale));
    case_select(0);
    event_recover();
  endtask

  // An abort alone first, which measures its length, and then each event at the fractions
  // (per mille) of that length less a clock.
  function automatic void add_abort_events(input abort_point_t point, input bit reset_event, input bit zeroize_event,
                                           input bit ingest_event);
    abort_event_t entry;
    entry.point = point;
    entry.base = event_bases++;
    entry.fraction = 0;
    entry.kind = EVENT_NONE;
    abort_events.push_back(entry);
    for (int kind = EVENT_RESET; kind <= EVENT_INGEST; kind++) begin
      if (!(kind == EVENT_RESET ? reset_event : kind == EVENT_ZEROIZE ? zeroize_event : ingest_event))
        continue;
      entry.kind = kind;
      foreach (event_fractions[i]) begin
        entry.fraction = event_fractions[i];
        abort_events.push_back(entry);
      end
    end
  endfunction

  task automatic run_abort_events();
    abort_event_t entry;
    int previous_base = -1;
    int previous_kind = -1;
    int previous_delay = -1;
    while (abort_events.size() != 0) begin
      int delay;
      entry = abort_events.pop_front();
      delay = entry.kind == EVENT_NONE ? 0 : int'(longint'(entry.fraction) * (measured_abort - 1) / 1000);
      if (entry.kind != EVENT_NONE && entry.base == previous_base && entry.kind == previous_kind
          && delay == previous_delay)
        continue;
      previous_base = entry.base;
      previous_kind = entry.kind;
      previous_delay = delay;
      run_abort_event(entry.point, entry.kind, delay);
    end
  endtask

  string suite;
  int abort_delays[] = '{0, 1, 2, 3, 5, 8, 13, 21, 50, 200, 1000, 3000};

  initial begin
    if (!$value$plusargs("suite=%s", suite))
      suite = "ci";
    void'($value$plusargs("plant_key_flip=%d", plant_key_flip));
    void'($value$plusargs("plant_unwritten=%d", plant_unwritten));
    void'($value$plusargs("ingest_gap=%d", ingest_gap));

    // stale slot contents that the job must never use
    sram0.fill(22'h200000, 22'h0c0000, 32'h1234567);
    sram1.fill(22'h200000, 22'h0c0000, 32'h7654321);

    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    if (suite == "sizes") begin
      for (int l = 1; l <= 11; l++)
        run_block((1 << l) / 2, (1 << l) / 2, l, 0, 4'(l), 4'(l), $sformatf("N = 2^%0d", l));
    end else if (suite == "ci") begin
      run_block(1, 1, 1, 0, 4'd0, 4'd0, "N = 1");
      run_block(2, 1, 2, 0, 4'd1, 4'd1, "N = 2");
      run_block(9, 8, 3, 0, 4'd2, 4'd2, "N = 16");
      run_block(100, 29, 4, 0, 4'd3, 4'd3, "N = 128");
      run_block(1024, 1024, 5, 0, 4'd4, 4'd4, "N = 2^11");
      run_block(1024, 1024, 6, 1, 4'd5, 4'd5, "N = 2^11 all ones");
      run_block(2048, 2048, 7, 0, 4'd6, 4'd6, "N = 2^12");
      run_block(1500, 1000, 8, 0, 4'd7, 4'd7, "N = 2^12 short");
      run_block(2048, 2048, 9, 1, 4'd8, 4'd8, "N = 2^12 all ones");
      run_block(10000, 6000, 10, 0, 4'd9, 4'd9, "N = 2^14");
      run_block(8192, 8192, 11, 1, 4'd10, 4'd10, "N = 2^14 all ones");
      run_block(40000, 30000, 12, 0, 4'd11, 4'd12, "N = 2^17");
      run_overlap(20000, 9000, 5000, 1200, "ingest during a job");
      run_fault(1000, 500, "parity fault");
      run_zeroize(4000, 3000, -1, 3000, "zeroize");
      run_zeroize(4000, 3000, 3, 4000, "zeroize in pass 4");
      run_block(3000, 1200, 13, 0, 4'd13, 4'd14, "after zeroize");
      run_zeroize(4000, 3000, 2, 1000, "zeroize in pass 3 with the memory held", 1'b1);
      run_block(3000, 1200, 13, 0, 4'd13, 4'd14, "after zeroize with the memory held");
      run_abort(-1, 0, "block after a zeroize as the key slot is turned");
      run_abort(0, 1000, "block after a zeroize in pass 1");
      run_abort(2, 1000, "block after a zeroize in pass 3");
      run_clear();
      run_power_up(1000, 500, 14, 4'd0, 4'd1, "power-up N = 2^11");
      run_power_up(1025, 1025, 15, 4'd2, 4'd3, "power-up N = 2^12");
      run_power_up(20000, 9000, 16, 4'd4, 4'd5, "power-up N = 2^15");
      run_power_up(32868, 1000, 17, 4'd6, 4'd7, "power-up N = 2^16");
    end else if (suite == "controller") begin
      run_block(9, 8, 3, 0, 4'd2, 4'd2, "N = 16");
      run_block(1024, 1024, 5, 0, 4'd4, 4'd4, "N = 2^11");
      run_block(2048, 2048, 9, 1, 4'd8, 4'd8, "N = 2^12 all ones");
      run_block(10000, 6000, 10, 0, 4'd9, 4'd9, "N = 2^14");
      run_overlap(20000, 9000, 5000, 1200, "ingest during a job");
      run_fault(1000, 500, "parity fault");
      run_block(3000, 1200, 13, 0, 4'd13, 4'd14, "after the fault");
      run_block(40000, 30000, 12, 0, 4'd11, 4'd12, "N = 2^17");
      run_zeroize(4000, 3000, 3, 4000, "zeroize in pass 4");
      run_block(3000, 1200, 13, 0, 4'd13, 4'd14, "after zeroize");
      run_abort(0, 1000, "block after a zeroize in pass 1");
      run_power_up(1025, 1025, 15, 4'd2, 4'd3, "power-up N = 2^12");
      run_power_up(32868, 1000, 17, 4'd6, 4'd7, "power-up N = 2^16");
      abort_points.push_back(parity_point("N = 2^11 parity error on seed read 9 of device 1 in pass 2", 1024, 1024, 1,
                                          1, 1, 8));
    end else if (suite == "zeroize") begin
      run_block(2048, 2048, 7, 0, 4'd6, 4'd6, "N = 2^12");
      run_zeroize(4000, 3000, 3, 4000, "zeroize in pass 4");
      run_block(3000, 1200, 13, 0, 4'd13, 4'd14, "after zeroize");
    end else if (suite == "abort_sweep") begin
      run_abort(-1, 0, "abort as the key slot is turned");
      for (int p = 0; p < 6; p++)
        foreach (abort_delays[i])
          run_abort(p, abort_delays[i], $sformatf("abort %0d clocks into pass %0d", abort_delays[i], p + 1));
    end else if (suite == "abort") begin
      state_fractions = '{0, 3, 10, 100, 300, 500, 700, 900, 1000};
      add_sweep(SWEEP_STATES, 9, 8, 3, -1, -1, 0, 1'b0, "N = 16");
      add_sweep(SWEEP_STATES, 1024, 1024, 3, -1, -1, 0, 1'b0, "N = 2^11");
      add_sweep(SWEEP_PARITY, 1024, 1024, 0, 1, 1, 2, 1'b0, "N = 2^11");
      add_sweep(SWEEP_PARITY, 1000, 500, 0, 1, -1, 1, 1'b1, "N = 2^11 short");
      add_sweep(SWEEP_PARITY, 1500, 1000, 0, 2, 3, 2, 1'b0, "N = 2^12");
    end else if (suite == "abort_planted") begin
      abort_points.push_back(zeroize_point("N = 2^11 zeroize 500 clocks into pass 1", 1024, 1024, "PASS_RUN", 0, 500));
      abort_points.push_back(zeroize_point("N = 2^11 zeroize 3000 clocks into pass 3", 1024, 1024, "PASS_RUN", 2,
                                           3000));
      abort_points.push_back(parity_point("N = 2^11 parity error on key read 9 of device 0", 1024, 1024, 0, 0, 0, 8));
    end else if (suite == "abort_last_beat") begin
      abort_points.push_back(zeroize_point("N = 1 zeroize 74 clocks after the job is taken", 1, 1, "", -1, 74));
      abort_points.push_back(zeroize_point("N = 2 zeroize 91 clocks after the job is taken", 2, 1, "", -1, 91));
      for (int p = 0; p < 3; p++) begin
        abort_points.push_back(zeroize_point($sformatf("N = 1 zeroize at the last beat of pass %0d", p + 1), 1, 1,
                                             "LAST_BEAT", p, 0));
        abort_points.push_back(zeroize_point($sformatf("N = 2 zeroize at the last beat of pass %0d", p + 1), 2, 1,
                                             "LAST_BEAT", p, 0));
        abort_points.push_back(zeroize_point($sformatf("N = 16 zeroize at the last beat of pass %0d", p + 1), 9, 8,
                                             "LAST_BEAT", p, 0));
        abort_points.push_back(zeroize_point($sformatf("N = 128 zeroize at the last beat of pass %0d", p + 1), 100,
                                             29, "LAST_BEAT", p, 0));
        abort_points.push_back(zeroize_point($sformatf("N = 2^11 zeroize at the last beat of pass %0d", p + 1), 1024,
                                             1024, "LAST_BEAT", p, 0));
      end
      for (int p = 0; p < 6; p++)
        abort_points.push_back(zeroize_point($sformatf("N = 2^12 zeroize at the last beat of pass %0d", p + 1), 1500,
                                             1000, "LAST_BEAT", p, 0));
    end else if (suite == "abort_three_step") begin
      state_fractions = '{0, 1, 2, 3, 5, 8, 13, 21, 50, 100, 200, 300, 400, 500, 600, 700, 800, 900, 950, 990, 1000};
      add_sweep(SWEEP_CLOCKS, 1, 1, 0, 0, 0, 0, 1'b0, "N = 1");
      add_sweep(SWEEP_CLOCKS, 2, 1, 0, 0, 0, 0, 1'b0, "N = 2");
      add_sweep(SWEEP_CLOCKS, 9, 8, 0, 0, 0, 0, 1'b0, "N = 16");
      add_sweep(SWEEP_STATES, 100, 29, 3, -1, -1, 0, 1'b0, "N = 128");
      add_sweep(SWEEP_STATES, 1024, 1024, 3, -1, -1, 0, 1'b0, "N = 2^11");
      add_sweep(SWEEP_PARITY, 1024, 1024, 0, 1, -1, 16, 1'b0, "N = 2^11");
      add_sweep(SWEEP_PARITY, 1000, 500, 0, 1, 1, 8, 1'b0, "N = 2^11 short");
      add_sweep(SWEEP_PARITY, 1000, 500, 0, 1, 1, 4, 1'b1, "N = 2^11 short");
      add_sweep(SWEEP_PARITY, 100, 29, 0, 1, 1, 4, 1'b0, "N = 128");
    end else if (suite == "abort_four_step") begin
      state_fractions = '{0, 1, 3, 10, 50, 100, 300, 500, 700, 900, 990, 1000};
      transpose_delays = '{0, 1, 2, 3, 5, 8, 13, 21, 50, 100, 200, 500, 1000, 2000};
      add_sweep(SWEEP_STATES, 4000, 3000, 6, 1, -1, 0, 1'b0, "N = 2^13");
    end else if (suite == "parity_sweep") begin
      add_sweep(SWEEP_PARITY, 4000, 3000, 0, 2, 3, 12, 1'b0, "N = 2^13");
      add_sweep(SWEEP_PARITY, 4000, 3000, 0, 2, -1, 4, 1'b1, "N = 2^13");
      add_sweep(SWEEP_PARITY, 1500, 1000, 0, 2, 3, 6, 1'b0, "N = 2^12");
    end else if (suite == "abort_events" || suite == "abort_events_sweep") begin
      if (suite == "abort_events")
        event_fractions = '{0, 500, 1000};
      else
        event_fractions = '{0, 1, 2, 3, 5, 10, 30, 100, 300, 500, 700, 900, 990, 1000};
      add_abort_events(zeroize_point("N = 2^11 zeroize 500 clocks into pass 1", 1024, 1024, "PASS_RUN", 0, 500), 1'b1,
                       1'b0, 1'b1);
      add_abort_events(zeroize_point("N = 2^13 zeroize 100 clocks into the key turn", 4000, 3000, "TRANSPOSE_KEY", -1,
                                     100), 1'b1, 1'b0, 1'b1);
      add_abort_events(zeroize_point("N = 2^13 zeroize 1000 clocks into pass 4", 4000, 3000, "PASS_RUN", 3, 1000),
                       1'b1, 1'b0, 1'b1);
      add_abort_events(parity_point("N = 2^11 parity error on key read 9 of device 0 in pass 1", 1024, 1024, 0, 0, 0,
                                    8), 1'b1, 1'b1, 1'b1);
      add_abort_events(parity_point("N = 2^13 parity error on array A read 100 of device 1 in pass 2", 4000, 3000, 1,
                                    3, 1, 99), 1'b1, 1'b1, 1'b1);
      if (suite == "abort_events_sweep") begin
        add_abort_events(zeroize_point("N = 16 zeroize 20 clocks into pass 2", 9, 8, "PASS_RUN", 1, 20), 1'b1, 1'b0,
                         1'b1);
        add_abort_events(zeroize_point("N = 2^11 zeroize 3000 clocks into pass 3", 1024, 1024, "PASS_RUN", 2, 3000),
                         1'b1, 1'b0, 1'b1);
        add_abort_events(zeroize_point("N = 2^13 zeroize 100 clocks into the seed turn", 4000, 3000, "TRANSPOSE_SEED",
                                       -1, 100), 1'b1, 1'b0, 1'b1);
        for (int p = 0; p < 6; p++)
          if (p != 3)
            add_abort_events(zeroize_point($sformatf("N = 2^13 zeroize 1000 clocks into pass %0d", p + 1), 4000, 3000,
                                           "PASS_RUN", p, 1000), 1'b1, 1'b0, 1'b1);
        add_abort_events(parity_point("N = 2^13 parity error on seed read 40 of device 0 in pass 3", 4000, 3000, 2, 1,
                                      0, 39), 1'b1, 1'b1, 1'b1);
        add_abort_events(parity_point("N = 2^13 parity error on array A read 300 of device 1 in pass 4", 4000, 3000, 3,
                                      2, 1, 299), 1'b1, 1'b1, 1'b1);
        add_abort_events(parity_point("N = 2^13 parity error on array B read 2000 of device 0 in pass 5", 4000, 3000,
                                      4, 4, 0, 1999), 1'b1, 1'b1, 1'b1);
        add_abort_events(parity_point("N = 2^13 parity error on key turn read 20 of device 1", 4000, 3000, 0, 5, 1,
                                      19), 1'b1, 1'b1, 1'b1);
      end
    end else if (suite == "abort_events_planted") begin
      event_fractions = '{500};
      add_abort_events(zeroize_point("N = 2^11 zeroize 500 clocks into pass 1", 1024, 1024, "PASS_RUN", 0, 500), 1'b1,
                       1'b0, 1'b1);
      add_abort_events(parity_point("N = 2^11 parity error on key read 9 of device 0 in pass 1", 1024, 1024, 0, 0, 0,
                                    8), 1'b0, 1'b1, 1'b0);
      add_abort_events(zeroize_point("N = 2^11 zeroize 3000 clocks into pass 3", 1024, 1024, "PASS_RUN", 2, 3000), 1'b1,
                       1'b0, 1'b0);
    end else if (suite == "parity_sources_planted") begin
      abort_points.push_back(parity_point("N = 2^13 parity error on key turn read 20 of device 1", 4000, 3000, 0, 5, 1,
                                          19));
      abort_points.push_back(parity_point("N = 2^13 parity error on array B read 2000 of device 0 in pass 5", 4000,
                                          3000, 4, 4, 0, 1999));
    end else if (suite == "parity_sources") begin
      add_sweep(SWEEP_SOURCE_PARITY, 4000, 3000, 0, 0, 0, 2, 1'b0, "N = 2^13");
      add_sweep(SWEEP_SOURCE_PARITY, 1024, 1024, 0, 0, 0, 2, 1'b0, "N = 2^11");
    end else if (suite == "parity_sources_sweep") begin
      add_sweep(SWEEP_SOURCE_PARITY, 4000, 3000, 0, 0, 0, 12, 1'b0, "N = 2^13");
      add_sweep(SWEEP_SOURCE_PARITY, 4000, 3000, 0, 0, 0, 4, 1'b1, "N = 2^13");
      add_sweep(SWEEP_SOURCE_PARITY, 1500, 1000, 0, 0, 0, 6, 1'b0, "N = 2^12");
      add_sweep(SWEEP_SOURCE_PARITY, 40000, 30000, 0, 0, 0, 3, 1'b0, "N = 2^17");
      add_sweep(SWEEP_SOURCE_PARITY, 1024, 1024, 0, 0, 0, 12, 1'b0, "N = 2^11");
      add_sweep(SWEEP_SOURCE_PARITY, 100, 29, 0, 0, 0, 6, 1'b0, "N = 128");
    end else if (suite == "controller_abort_events") begin
      add_sweep(SWEEP_SOURCE_PARITY, 4000, 3000, 0, 0, 0, 1, 1'b0, "N = 2^13");
      add_sweep(SWEEP_SOURCE_PARITY, 1024, 1024, 0, 0, 0, 1, 1'b0, "N = 2^11");
      event_fractions = '{0, 500, 900};
      add_abort_events(zeroize_point("N = 2^11 zeroize 500 clocks into pass 1", 1024, 1024, "PASS_RUN", 0, 500), 1'b1,
                       1'b0, 1'b1);
      add_abort_events(parity_point("N = 2^11 parity error on key read 9 of device 0 in pass 1", 1024, 1024, 0, 0, 0,
                                    8), 1'b1, 1'b1, 1'b1);
    end else if (suite == "short") begin
      run_block(9, 8, 3, 0, 4'd2, 4'd2, "N = 16");
      run_block(1024, 1024, 5, 0, 4'd4, 4'd4, "N = 2^11");
      run_block(2048, 2048, 7, 0, 4'd6, 4'd6, "N = 2^12");
    end else if (suite == "power_up") begin
      run_power_up(1000, 500, 14, 4'd0, 4'd1, "power-up N = 2^11");
      run_power_up(1025, 1025, 15, 4'd2, 4'd3, "power-up N = 2^12");
      run_power_up(32868, 1000, 17, 4'd6, 4'd7, "power-up N = 2^16");
    end else if (suite == "full") begin
      run_block(1048576, 1048576, 21, 0, 4'd15, 4'd15, "n = m = 2^20");
      run_block(1048576, 1048576, 22, 1, 4'd14, 4'd14, "n = m = 2^20 all ones");
    end else if (suite == "controller_full") begin
      run_block(1048576, 1048576, 21, 0, 4'd15, 4'd15, "n = m = 2^20");
    end else begin
      note_failure($sformatf("unknown suite %s", suite));
    end

    void'($value$plusargs("verbose=%d", verbose));
    if (abort_points.size() != 0 || abort_sweeps.size() != 0) begin
      run_abort_sweeps();
      report_landings();
    end
    if (abort_events.size() != 0)
      run_abort_events();

    if (failures == 0 && cases_run > 0)
      $display("unit-sequencer: passed (%0d cases)", cases_run);
    else
      $display("unit-sequencer: failed (%0d of %0d cases, %s)", failures, cases_run, failure_note);
    $finish;
  end

endmodule

`default_nettype wire
