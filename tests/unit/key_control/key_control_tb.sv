`timescale 1ns/1ps
`default_nettype none

module key_control_tb #(parameter int LINK_COUNT = 12);
  import card_pkg::*;

  localparam int SHARED = 16 - LINK_COUNT;
  localparam int TICK_LOG2 = 10;
  localparam int TICK_CLOCKS = 1 << TICK_LOG2;
  // The card's timeout of 16 ticks, against the 2 ticks after which an unused credit is
  // withdrawn. In the interleaved case link 3 waits two ticks for a shared credit while the
  // blocks of links 0 and 1 age, and a timeout of 4 ticks discards them.
  localparam logic [4:0] TIMEOUT = 5'd16;

  // codes the testbench expects
  localparam logic [7:0] ACCEPTED = 8'h00, EMITTED = 8'h01, BLOCK_CRC = 8'h80, LENGTH = 8'h81,
                         MISSING = 8'h82, FRAME_TIMEOUT = 8'h84, SEED_TIMEOUT = 8'h85,
                         SEED_CRC = 8'h86, SEED_ABORT = 8'h88, PARITY = 8'h89, ZEROIZED = 8'h8A,
                         DESCRIPTOR_TIMEOUT = 8'hA5, DESCRIPTOR_ABORT = 8'hA8,
                         DESCRIPTOR_ZEROIZED = 8'hAA, STALE_KEY = 8'hB0, SEED_REFUSED = 8'hB1;
  localparam logic [7:0] R_ACCEPTED = 8'h00, R_STALE = 8'h90, R_DUPLICATE = 8'h91, R_NO_SLOT = 8'h92,
                         R_ZEROIZED = 8'h94, R_BAD_LINK = 8'h95;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  int errors = 0;
  string plant = "";
  string only_case = "";
  int cases_run = 0;
  bit trace = 1'b0;
  int seed_value = 1;

  // ports
  logic        zeroize = 1'b0;
  logic        discard_done;
  logic        output_clear_request;
  logic        output_clear_done = 1'b0;
  logic        kf_valid = 1'b0, kf_ready;
  logic [1:0]  kf_kind = '0;
  logic [3:0]  kf_link = '0;
  logic [31:0] kf_sequence = '0;
  logic [20:0] kf_offset = '0, kf_block_bits = '0;
  logic        kf_final = 1'b0;
  logic [7:0]  kf_epoch = '0;
  logic [6:0]  kf_tag = '0;
  logic [6:0]  kf_generation;
  logic [31:0] kf_data = '0;
  logic        kf_frame_ok = 1'b0;
  logic [31:0] kf_block_crc = '0;
  logic        descriptor_valid = 1'b0, descriptor_ready;
  logic [3:0]  descriptor_link = '0;
  logic [31:0] descriptor_sequence = '0;
  logic [20:0] descriptor_n = '0, descriptor_m = '0;
  logic        descriptor_bad_factor = 1'b0;
  logic [31:0] descriptor_seed_crc = '0;
  logic        descriptor_result_valid, descriptor_result_ready = 1'b1;
  logic        descriptor_result_accepted;
  logic [3:0]  descriptor_result_slot;
  logic [7:0]  descriptor_result_code;
  logic        seed_valid = 1'b0, seed_ready;
  logic [3:0]  seed_link = '0;
  logic [31:0] seed_sequence = '0;
  logic [3:0]  seed_slot = '0;
  logic [15:0] seed_word = '0;
  logic [31:0] seed_data = '0;
  logic        seed_last = 1'b0, seed_abort = 1'b0;
  logic        job_valid, job_ready = 1'b1;
  logic [3:0]  job_key_slot, job_seed_slot;
  logic [20:0] job_n, job_m;
  logic        done_valid = 1'b0, done_error = 1'b0;
  logic        ingest_valid, ingest_ready = 1'b1, ingest_seed;
  logic [3:0]  ingest_slot;
  logic [15:0] ingest_word;
  logic [31:0] ingest_data;
  logic        emit_valid, emit_ready = 1'b1;
  logic [3:0]  emit_link;
  logic [31:0] emit_sequence;
  logic [20:0] emit_n, emit_m;
  logic        emit_done = 1'b0;
  logic        report_valid, report_ready = 1'b1;
  logic [3:0]  report_link;
  logic [31:0] report_sequence;
  logic [7:0]  report_code;
  logic        credit_valid, credit_ready = 1'b1;
  logic [3:0]  credit_link;
  logic [7:0]  credit_free;
  logic [31:0] credit_sequence;
  logic        credit_sequence_valid;
  logic [15:0] credit_epoch;
  logic [13:0] credit_generation;
  logic [7:0]  control_word;
  logic        block_active;
  logic        reg_valid = 1'b0, reg_ready, reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_read_valid;
  logic [31:0] reg_read_data;

  key_control #(.LINK_COUNT(LINK_COUNT), .TICK_LOG2(TICK_LOG2), .TIMEOUT_TICKS(TIMEOUT), .EMIT_WAIT_LOG2(12)) dut (
    .clk(clk), .reset(reset), .zeroize(zeroize), .discard_done(discard_done),
    .output_clear_request(output_clear_request), .output_clear_done(output_clear_done),
    .kf_valid(kf_valid), .kf_ready(kf_ready), .kf_kind(kf_kind), .kf_link(kf_link),
    .kf_sequence(kf_sequence), .kf_offset(kf_offset), .kf_block_bits(kf_block_bits),
    .kf_final(kf_final), .kf_epoch(kf_epoch), .kf_generation(kf_generation), .kf_data(kf_data),
    .kf_frame_ok(kf_frame_ok),
    .kf_block_crc(kf_block_crc),
    .descriptor_valid(descriptor_valid), .descriptor_ready(descriptor_ready),
    .descriptor_link(descriptor_link), .descriptor_sequence(descriptor_sequence),
    .descriptor_n(descriptor_n), .descriptor_m(descriptor_m),
    .descriptor_bad_factor(descriptor_bad_factor), .descriptor_seed_crc(descriptor_seed_crc),
    .descriptor_result_valid(descriptor_result_valid), .descriptor_result_ready(descriptor_result_ready),
    .descriptor_result_accepted(descriptor_result_accepted),
    .descriptor_result_slot(descriptor_result_slot), .descriptor_result_code(descriptor_result_code),
    .seed_valid(seed_valid), .seed_ready(seed_ready), .seed_link(seed_link),
    .seed_sequence(seed_sequence), .seed_slot(seed_slot), .seed_word(seed_word),
    .seed_data(seed_data), .seed_last(seed_last), .seed_abort(seed_abort),
    .job_valid(job_valid), .job_ready(job_ready), .job_key_slot(job_key_slot),
    .job_seed_slot(job_seed_slot), .job_n(job_n), .job_m(job_m),
    .done_valid(done_valid), .done_error(done_error),
    .ingest_valid(ingest_valid), .ingest_ready(ingest_ready), .ingest_seed(ingest_seed),
    .ingest_slot(ingest_slot), .ingest_word(ingest_word), .ingest_data(ingest_data),
    .emit_valid(emit_valid), .emit_ready(emit_ready), .emit_link(emit_link),
    .emit_sequence(emit_sequence), .emit_n(emit_n), .emit_m(emit_m), .emit_done(emit_done),
    .report_valid(report_valid), .report_ready(report_ready), .report_link(report_link),
    .report_sequence(report_sequence), .report_code(report_code),
    .credit_valid(credit_valid), .credit_ready(credit_ready), .credit_link(credit_link),
    .credit_free(credit_free), .credit_sequence(credit_sequence),
    .credit_sequence_valid(credit_sequence_valid), .credit_epoch(credit_epoch),
    .credit_generation(credit_generation),
    .status_word(32'h1234_5678), .conflict_stalls(32'd7), .perf_job_clocks(32'd9),
    .control_word(control_word), .usb_reset_seen(1'b0), .block_active(block_active),
    .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write),
    .reg_address(reg_address), .reg_write_data(reg_write_data),
    .reg_read_valid(reg_read_valid), .reg_read_data(reg_read_data)
  );

  // a planted run ends at its first error
  task automatic fail(string what);
    errors++;
    $display("%0t: error: %s", $time, what);
    if (plant != "" && errors == 1) begin
      $display("key_control: failed (plant %s)", plant);
      $finish;
    end
  endtask

  // key and seed words and crcs left in the unit after a zeroization
  task automatic check_wiped(string where);
    if (dut.ingest_data != '0 || dut.hold_data != '0 || dut.hold_crc_base != '0 || dut.hold_crc != '0 ||
        dut.d_crc != '0 || dut.end_crc != '0 || dut.slice_word != '0 || dut.frame_crc != '1)
      fail($sformatf("key or seed data held at a zeroization (%s)", where));
  endtask

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc ^ data;
    for (int i = 0; i < 32; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // block contents, derived from (link, number) so every check can recompute them
  function automatic logic [31:0] key_word_of(int link, int number, int w, int n);
    logic [31:0] v;
    v = 32'h9E37_79B9 * (link * 1000 + number + 1) ^ (w * 32'h85EB_CA6B);
    if (w == (n + 31) / 32 - 1 && n % 32 != 0)
      v = v & ((32'd1 << (n % 32)) - 1);
    return v;
  endfunction

  function automatic logic [31:0] seed_word_of(int link, int number, int w, int bits);
    logic [31:0] v;
    v = 32'hC2B2_AE35 * (link * 1000 + number + 7) ^ (w * 32'h27D4_EB2F);
    if (w == (bits + 31) / 32 - 1 && bits % 32 != 0)
      v = v & ((32'd1 << (bits % 32)) - 1);
    return v;
  endfunction

  function automatic logic [31:0] key_crc_of(int link, int number, int n);
    logic [31:0] c = '1;
    for (int w = 0; w < (n + 31) / 32; w++)
      c = crc32_word(c, key_word_of(link, number, w, n));
    return ~c;
  endfunction

  function automatic logic [31:0] seed_crc_of(int link, int number, int bits);
    logic [31:0] c = '1;
    for (int w = 0; w < (bits + 31) / 32; w++)
      c = crc32_word(c, seed_word_of(link, number, w, bits));
    return ~c;
  endfunction

  // sram model of the slots, as written through the ingest port
  logic [31:0] key_memory [16][1024];
  logic [31:0] seed_memory [16][2048];
  int ingest_words = 0;
  bit planted = 1'b0;

  // handshakes are sampled at the falling edge, where every input of the clock has settled
  always @(negedge clk)
    if (!reset && ingest_valid && ingest_ready) begin
      ingest_words++;
      if (ingest_seed)
        seed_memory[ingest_slot][ingest_word] <= ingest_data;
      else begin
        // a planted fault flips one bit of the first key word written
        key_memory[ingest_slot][ingest_word] <= ingest_data ^ (plant == "data" && !planted ? 32'h10 : 32'h0);
        planted = 1'b1;
      end
    end

  // sequencer model
  typedef struct {int link; int number; int n; int m;} block_t;
  block_t started[$];
  block_t emitted[$];
  int done_delay = 20;
  int parity_next = 0;
  logic job_hold = 1'b0;
  int key_owner_link [16];
  int key_owner_sequence [16];

  // every block that a case sends, so that a job can be traced to its block
  typedef struct {int link; int number;} block_name_t;
  block_name_t known[$];

  function automatic void note_block(int link, int number);
    foreach (known[i])
      if (known[i].link == link && known[i].number == number) return;
    known.push_back('{link, number});
  endfunction

  always @(negedge clk)
    if (!reset && job_valid && job_ready) begin
      automatic int link = -1, number = -1;
      // the testbench finds the block by the key words it sees in the slot
      foreach (known[i])
        if (key_memory[job_key_slot][0] == key_word_of(known[i].link, known[i].number, 0, job_n) && link < 0) begin
          link = known[i].link;
          number = known[i].number;
        end
      if (link < 0)
        fail($sformatf("job on key slot %0d holds no known block", job_key_slot));
      else begin
        for (int w = 0; w < (job_n + 31) / 32; w++)
          if (key_memory[job_key_slot][w] !== key_word_of(link, number, w, job_n))
            fail($sformatf("job (%0d, %0d) key word %0d wrong", link, number, w));
        for (int w = 0; w < (job_n + job_m - 1 + 31) / 32; w++)
          if (seed_memory[job_seed_slot][w] !== seed_word_of(link, number, w, job_n + job_m - 1))
            fail($sformatf("job (%0d, %0d) seed word %0d wrong", link, number, w));
        started.push_back('{link, number, job_n, job_m});
      end
      fork
        begin
          @(posedge clk); #1;
          job_ready <= 1'b0;
          repeat (done_delay) @(posedge clk); #1;
          while (job_hold) begin @(posedge clk); #1; end
          done_valid <= 1'b1;
          done_error <= parity_next != 0;
          parity_next = 0;
          @(posedge clk); #1;
          done_valid <= 1'b0;
          done_error <= 1'b0;
          job_ready <= 1'b1;
        end
      join_none
    end

  // emitter model
  int emit_delay = 10;
  bit emit_cut_off = 1'b0;
  always @(negedge clk)
    if (!reset && emit_valid && emit_ready) begin
      emitted.push_back('{int'(emit_link), int'(emit_sequence), int'(emit_n), int'(emit_m)});
      fork
        begin
          repeat (emit_delay) @(posedge clk); #1;
          while (emit_cut_off) begin @(posedge clk); #1; end
          emit_done <= 1'b1;
          @(posedge clk); #1;
          emit_done <= 1'b0;
        end
      join_none
    end

  // output stage model
  always @(negedge clk) begin
    if (output_clear_request)
      fork
        begin
          repeat (8) @(posedge clk); #1;
          output_clear_done <= 1'b1;
          @(posedge clk); #1;
          output_clear_done <= 1'b0;
        end
      join_none
  end

  // timer ticks, counted as key_control counts them from the end of its reset (the
  // tick_phase plant counts them 200 clocks early)
  int tick_index = 0;
  int tick_clocks = 0;
  always @(posedge clk)
    if (reset) begin
      tick_index = 0;
      tick_clocks = plant == "tick_phase" ? 200 : 0;
    end else begin
      tick_clocks++;
      if (tick_clocks % TICK_CLOCKS == 0)
        tick_index++;
    end

  // a grant seen within 64 clocks of a tick may have been made before it
  function automatic int tick_of_grant();
    return tick_clocks % TICK_CLOCKS < 64 ? tick_index - 1 : tick_index;
  endfunction

  function automatic int generation_step(int from, int to);
    int d = (to - from) & 16'h3FFF;
    return d >= 8192 ? d - 16384 : d;
  endfunction

  // reports and credits
  typedef struct {int link; int number; logic [7:0] code;} report_t;
  report_t reports[$];
  int credit_count [LINK_COUNT];
  int credit_seen [LINK_COUNT];
  int credit_ack [LINK_COUNT];
  bit credit_ack_valid [LINK_COUNT];
  int credit_epoch_seen [LINK_COUNT];
  int credit_generation_seen [LINK_COUNT];
  int credit_given_tick [LINK_COUNT];
  int credit_given_latest [LINK_COUNT];
  int withdrawals [LINK_COUNT];
  bit zeroize_advance [LINK_COUNT];
  int unset_start_epoch [LINK_COUNT];
  int unset_start_number [LINK_COUNT];
  int initializations = 0;
  bit first_beat [LINK_COUNT];
  int beat_stale [LINK_COUNT];
  bit beat_check = 1'b1;
  int ack_dropped = -1;
  int resends = 0;
  bit zeroize_before = 1'b0;
  bit beat_since_tick [LINK_COUNT];

  // Planted faults in the beats of one case each: a credit beyond the shared slots, link 1's
  // withdrawal lost, an own credit withdrawn, link 7 granted at its limit, link 11's
  // generation kept at a zeroization, a generation advanced under a first frame. A
  // key_control with such a fault would send beats that agree with its own tables, so these
  // runs leave out the comparison of the beats with the tables.
  string current_case = "";
  bit beats_planted;

  task automatic begin_case(string name);
    current_case = name;
    $display("case %s", name);
  endtask

  task automatic take_beat(int link, int credit, int ack, bit ack_valid, int epoch, int generation);
    int step;
    if (plant == "shared_limit" && current_case == "shared_grants" && link == SHARED + 1)
      credit = 1;
    if (plant == "withdrawal_hidden" && current_case == "withdrawal" && link == 1 && credit == 0 &&
        generation_step(credit_generation_seen[link], generation) == 1 && !first_beat[link])
      return;
    if (plant == "busy_credit" && current_case == "busy_link" && link == 7 && ack_valid && ack == SHARED)
      credit = 1;
    if (plant == "zeroize_generation" && current_case == "all_links" && link == LINK_COUNT - 1 && zeroize &&
        !first_beat[link])
      generation = credit_generation_seen[link];
    if (trace)
      $display("%0t: beat link %0d credit %0d set %0d ack %0d generation %0d tick %0d", $time, link, credit,
               ack_valid, ack, generation, tick_index);
    if (first_beat[link]) begin
      first_beat[link] = 1'b0;
      if (ack_valid)
        fail($sformatf("link %0d set after the initialization", link));
      if (epoch != initializations)
        fail($sformatf("link %0d in epoch %0d after %0d initializations", link, epoch, initializations));
      if (zeroize_advance[link] && generation == 1) begin
        zeroize_advance[link] = 1'b0;
        if (credit != 0) fail($sformatf("link %0d has a credit while zeroized", link));
      end else if (generation != 0)
        fail($sformatf("link %0d in generation %0d after the initialization", link, generation));
      if (credit != 0) begin
        credit_given_tick[link] = tick_of_grant();
        credit_given_latest[link] = tick_index;
      end
    end else begin
      step = generation_step(credit_generation_seen[link], generation);
      if (step < 0 || step > 2)
        fail($sformatf("link %0d generation from %0d to %0d", link, credit_generation_seen[link], generation));

      // within one generation the grant never falls
      else if (step == 0) begin
        if (credit_ack_valid[link] && !ack_valid)
          fail($sformatf("link %0d unset within one epoch", link));
        else if (credit_ack_valid[link] && ack + credit - credit_ack[link] - credit_count[link] < 0)
          fail($sformatf("link %0d grant fell from %0d to %0d in generation %0d", link,
                         credit_ack[link] + credit_count[link], ack + credit, generation));
        else if (!credit_ack_valid[link] && credit_count[link] == 1 && credit == 0 && !ack_valid)
          fail($sformatf("link %0d credit withdrawn unset in generation %0d", link, generation));
      end else begin
        if (zeroize_advance[link]) begin
          zeroize_advance[link] = 1'b0;
          step--;
          if (credit != 0 && zeroize)
            fail($sformatf("link %0d has a credit while zeroized", link));
        end
        if (step == 1) begin
          withdrawals[link]++;
          if (credit_count[link] == 0)
            fail($sformatf("link %0d generation advanced without a credit to withdraw", link));
          else if (tick_index < credit_given_tick[link] + 2)
            fail($sformatf("link %0d credit withdrawn at tick %0d, given at tick %0d", link, tick_index,
                           credit_given_tick[link]));
        end else if (step > 1)
          fail($sformatf("link %0d generation advanced by %0d", link, step));
      end
      // a credit used and given again between two beats shows as a new acknowledgement
      if (credit != 0 && (credit_count[link] == 0 || generation != credit_generation_seen[link] ||
                          ack_valid != credit_ack_valid[link] || ack != credit_ack[link])) begin
        credit_given_tick[link] = tick_of_grant();
        credit_given_latest[link] = tick_index;
      end
    end
    credit_count[link] = credit;
    credit_ack[link] = ack;
    credit_ack_valid[link] = ack_valid;
    credit_epoch_seen[link] = epoch;
    credit_generation_seen[link] = generation;
    credit_seen[link]++;
    beat_since_tick[link] = 1'b1;
  endtask

  always @(negedge clk) begin
    if (zeroize && !zeroize_before)
      for (int l = 0; l < LINK_COUNT; l++)
        zeroize_advance[l] = 1'b1;
    if (!zeroize && zeroize_before)
      for (int l = 0; l < LINK_COUNT; l++)
        if (zeroize_advance[l]) begin
          fail($sformatf("link %0d generation not advanced at the zeroization", l));
          zeroize_advance[l] = 1'b0;
        end
    zeroize_before = zeroize;
    if (!reset) begin
      if (report_valid && report_ready) begin
        reports.push_back('{int'(report_link), int'(report_sequence), report_code});
        if (trace) $display("%0t: report link %0d sequence %0d code %02h", $time, report_link, report_sequence, report_code);
      end
      if (credit_valid && int'(dut.op) == 0)
        fail("credit beat during the initialization");
      if (credit_valid && credit_ready && credit_link >= LINK_COUNT)
        fail($sformatf("credit beat for link %0d", credit_link));
      // the ack_beat plant loses the beat of an acknowledgement made while zeroized
      else if (credit_valid && credit_ready && !(plant == "ack_beat" && zeroize && credit_link == 2 &&
                                                 int'(credit_sequence) == ack_dropped))
        take_beat(credit_link, credit_free, credit_sequence, credit_sequence_valid, credit_epoch,
                  credit_generation);
    end
  end

  // Every change of a link's credit, set bit or acknowledged sequence reaches a beat. The
  // link's last beat must agree with key_control within 40 clocks, well inside the 1,024
  // clocks of the timer tick that sends every link again.
  always @(negedge clk)
    if (!reset && int'(dut.op) != 0 && beat_check && !beats_planted)
      for (int l = 0; l < LINK_COUNT; l++) begin
        if (credit_count[l] != int'(dut.link_credit[l]) || credit_ack_valid[l] != dut.link_meta[l].ack_valid ||
            (credit_ack_valid[l] && credit_ack[l] != int'(dut.link_ack[l])) ||
            credit_epoch_seen[l] != int'(dut.epoch))
          beat_stale[l]++;
        else
          beat_stale[l] = 0;
        if (beat_stale[l] == 40)
          fail($sformatf("link %0d: last beat credit %0d set %0d ack %0d, key_control %0d %0d %0d", l,
                         credit_count[l], credit_ack_valid[l], credit_ack[l], dut.link_credit[l],
                         dut.link_meta[l].ack_valid, dut.link_ack[l]));
      end

  // Shared key slots bound plus shared credits, every clock, against the limit and against
  // key_control's count. The count is settled only at the end of a zeroization's scan.
  int shared_peak = 0;
  int zeroize_quiet = 0;
  always @(negedge clk) begin
    zeroize_quiet = zeroize ? 0 : zeroize_quiet + 1;
    if (!reset && int'(dut.op) != 0) begin
      automatic int shared = 0;
      for (int l = 0; l < LINK_COUNT; l++)
        if (dut.link_meta[l].keys != 0)
          shared += int'(dut.link_meta[l].keys) - 1 + int'(dut.link_credit[l]);
      if (shared > shared_peak) shared_peak = shared;
      if (shared > SHARED)
        fail($sformatf("%0d shared key slots bound or granted", shared));
      if (zeroize_quiet > 4 && shared != int'(dut.key_shared_used))
        fail($sformatf("%0d shared key slots bound or granted, key_control counts %0d", shared, dut.key_shared_used));
    end
  end

  // Every link is sent at each tick, so a beat of every link within 100 clocks of the
  // testbench's tick shows that its ticks fall where key_control's do.
  always @(negedge clk)
    if (!reset && tick_clocks % TICK_CLOCKS == 0)
      for (int l = 0; l < LINK_COUNT; l++)
        beat_since_tick[l] = 1'b0;
    else if (!reset && tick_clocks % TICK_CLOCKS == 100 && credit_ready && tick_index > 0)
      for (int l = 0; l < LINK_COUNT; l++)
        if (!beat_since_tick[l])
          fail($sformatf("link %0d not sent within 100 clocks of tick %0d", l, tick_index));

  // A shared credit still unused 400 clocks after the second tick since its grant must have
  // been withdrawn, unless a first frame of the link was open in that time, which holds the
  // withdrawal off until the next tick.
  bit frame_open [LINK_COUNT];
  bit frame_held [LINK_COUNT];
  always @(negedge clk)
    if (!reset) begin
      for (int l = 0; l < LINK_COUNT; l++)
        if (frame_open[l]) frame_held[l] = 1'b1;
      if (tick_clocks % TICK_CLOCKS == 400) begin
        for (int l = 0; l < LINK_COUNT; l++) begin
          if (!zeroize && zeroize_quiet > 400 && !frame_held[l] && credit_count[l] == 1 &&
              dut.link_meta[l].keys != 0 && tick_index >= credit_given_latest[l] + 2)
            fail($sformatf("link %0d shared credit of tick %0d not withdrawn at tick %0d", l,
                           credit_given_latest[l], tick_index));
          frame_held[l] = frame_open[l];
        end
      end
    end

  // the tag plant gives key_control a tag that always matches
  assign kf_generation = plant == "tag" && kf_link < LINK_COUNT ? 7'(credit_generation_seen[kf_link]) : kf_tag;

  // planted faults in key_control and its beats
  initial begin
    #1;
    if (plant == "epoch")
      force dut.epoch = 16'd1;
    if (plant == "unset") begin
      wait (initializations == 3);
      force dut.credit_sequence_valid = 1'b1;
    end
    if (plant == "withdrawal") begin
      wait (zeroize);
      force dut.credit_free = 8'd1;
    end
    if (plant == "epoch_drop")
      force dut.d_other_epoch = 1'b0;
    if (plant == "generation_stuck")
      force dut.credit_generation = '0;
    if (plant == "shared_count")
      force dut.key_shared_used = '0;
    if (plant == "withdrawal_stuck")
      force dut.credit_age[0] = '0;
    if (plant == "passed_over")
      force dut.link_passed = '0;
  end

  // ingest backpressure
  int ingest_stall_percent = 0;
  always @(posedge clk)
    #1 ingest_ready <= $urandom_range(99) >= ingest_stall_percent;

  // drivers
  task automatic kf_beat(logic [1:0] kind);
    kf_kind <= kind;
    kf_valid <= 1'b1;
    @(negedge clk);
    while (!kf_ready) @(negedge clk);
    @(posedge clk); #1;
    kf_valid <= 1'b0;
  endtask

  // a frame carries the epoch and generation of its block's start, by default those of the
  // link's last beat
  task automatic send_frame(int link, int number, int n, int first_word, int words, bit final_frame,
                            logic [31:0] crc = 32'h0, bit use_crc = 1'b0, int epoch = -1, int tag = -1);
    if (link < LINK_COUNT) begin
      kf_epoch <= 8'(epoch < 0 ? credit_epoch_seen[link] : epoch);
      kf_tag <= 7'(tag < 0 ? credit_generation_seen[link] : tag);
    end else begin
      kf_epoch <= 8'(epoch < 0 ? initializations : epoch);
      kf_tag <= 7'(tag < 0 ? 0 : tag);
    end
    note_block(link, number);
    if (link < LINK_COUNT && first_word == 0) frame_open[link] = 1'b1;
    kf_link <= link;
    kf_sequence <= number;
    kf_offset <= first_word * 32;
    kf_block_bits <= n;
    kf_final <= final_frame;
    kf_beat(2'd0);
    for (int w = first_word; w < first_word + words; w++) begin
      kf_data <= key_word_of(link, number, w, n);
      kf_beat(2'd1);
    end
    kf_frame_ok <= 1'b1;
    kf_block_crc <= use_crc ? crc : key_crc_of(link, number, n);
    kf_beat(2'd2);
    if (link < LINK_COUNT) frame_open[link] = 1'b0;
  endtask

  // the sender rule of the key handling manual, on the link's last beat
  function automatic bit may_start(int link, int number);
    int grant;
    if (credit_ack_valid[link]) begin
      grant = credit_ack[link] + credit_count[link];
      return number - grant <= 0;
    end
    return credit_count[link] == 1 && (unset_start_epoch[link] != credit_epoch_seen[link] ||
                                       unset_start_number[link] == number);
  endfunction

  task automatic wait_credit(int link, int number);
    int waited = 0;
    while (!may_start(link, number)) begin
      @(posedge clk); #1;
      if (++waited == 20000) begin
        fail($sformatf("no credit for (%0d, %0d)", link, number));
        break;
      end
    end
    if (!credit_ack_valid[link]) begin
      unset_start_epoch[link] = credit_epoch_seen[link];
      unset_start_number[link] = number;
    end
  endtask

  function automatic bit shown_acknowledged(int link, int number);
    return credit_ack_valid[link] && number - credit_ack[link] <= 0;
  endfunction

  // A whole key in frames of at most frame_words words. A withdrawal that comes before the
  // block's first frame is taken gets the frame refused, so the sender sends the block again
  // under the new generation.
  task automatic send_key(int link, int number, int n, int frame_words = 4);
    int total = (n + 31) / 32;
    int epoch, generation, waited;
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_credit(link, number);
      epoch = credit_epoch_seen[link];
      generation = credit_generation_seen[link];
      for (int w = 0; w < total; w += frame_words) begin
        send_frame(link, number, n, w, (total - w < frame_words) ? total - w : frame_words,
                   w + frame_words >= total, 32'h0, 1'b0, epoch, generation);
        if (credit_generation_seen[link] != generation && !shown_acknowledged(link, number)) break;
      end
      waited = 0;
      while (!shown_acknowledged(link, number) && credit_generation_seen[link] == generation && waited < 64) begin
        @(posedge clk); #1;
        waited++;
      end
      if (shown_acknowledged(link, number) || credit_generation_seen[link] == generation || zeroize)
        return;
      resends++;
    end
    fail($sformatf("(%0d, %0d) refused under three generations", link, number));
  endtask

  bit frame_sent;
  logic [7:0] last_result_code;
  logic [3:0] last_result_slot;
  logic       last_result_accepted;

  task automatic send_descriptor(int link, int number, int n, int m, logic [31:0] crc = 32'h0,
                                 bit use_crc = 1'b0);
    descriptor_link <= link;
    descriptor_sequence <= number;
    descriptor_n <= n;
    descriptor_m <= m;
    descriptor_bad_factor <= 1'b0;
    descriptor_seed_crc <= use_crc ? crc : seed_crc_of(link, number, n + m - 1);
    descriptor_valid <= 1'b1;
    @(negedge clk);
    while (!descriptor_ready) @(negedge clk);
    last_result_code = descriptor_result_code;
    last_result_slot = descriptor_result_slot;
    last_result_accepted = descriptor_result_accepted;
    @(posedge clk); #1;
    descriptor_valid <= 1'b0;
  endtask

  task automatic seed_beat(int link, int number, int slot, int w, logic [31:0] data, bit last, bit abort);
    seed_link <= link;
    seed_sequence <= number;
    seed_slot <= slot;
    seed_word <= w;
    seed_data <= data;
    seed_last <= last;
    seed_abort <= abort;
    seed_valid <= 1'b1;
    @(negedge clk);
    while (!seed_ready) @(negedge clk);
    @(posedge clk); #1;
    seed_valid <= 1'b0;
    seed_abort <= 1'b0;
  endtask

  task automatic send_seed(int link, int number, int slot, int n, int m, int from = 0, int upto = -1);
    int total = (n + m - 1 + 31) / 32;
    if (upto < 0) upto = total;
    for (int w = from; w < upto; w++)
      seed_beat(link, number, slot, w, seed_word_of(link, number, w, n + m - 1), w == total - 1, 1'b0);
  endtask

  // descriptor and seed together, as the host sends them
  task automatic describe(int link, int number, int n, int m, logic [7:0] expect_code = R_ACCEPTED);
    note_block(link, number);
    send_descriptor(link, number, n, m);
    if (last_result_code !== expect_code)
      fail($sformatf("descriptor (%0d, %0d) result %02h, expected %02h", link, number,
                     last_result_code, expect_code));
    if (last_result_accepted)
      send_seed(link, number, last_result_slot, n, m);
  endtask

  task automatic wait_idle(int cycles = 400);
    repeat (cycles) @(posedge clk); #1;
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    reg_address <= address;
    reg_write <= 1'b0;
    reg_valid <= 1'b1;
    @(negedge clk);
    while (!reg_ready) @(negedge clk);
    @(posedge clk); #1;
    reg_valid <= 1'b0;
    @(negedge clk);
    while (!reg_read_valid) @(negedge clk);
    value = reg_read_data;
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] value);
    reg_address <= address;
    reg_write <= 1'b1;
    reg_write_data <= value;
    reg_valid <= 1'b1;
    @(negedge clk);
    while (!reg_ready) @(negedge clk);
    @(posedge clk); #1;
    reg_valid <= 1'b0;
    reg_write <= 1'b0;
  endtask

  // report checks
  function automatic int count_reports(int link, int number, logic [7:0] code);
    int c = 0;
    foreach (reports[i])
      if (reports[i].link == link && reports[i].number == number && reports[i].code == code)
        c++;
    return c;
  endfunction

  task automatic expect_report(int link, int number, logic [7:0] code, int times = 1);
    logic [7:0] wanted = code;
    if (plant == "code" && code == EMITTED) wanted = 8'h7F;
    if (count_reports(link, number, wanted) != times)
      fail($sformatf("(%0d, %0d) has %0d reports of %02h, expected %0d", link, number,
                     count_reports(link, number, wanted), wanted, times));
  endtask

  // one outcome per block: a retirement code at most once
  task automatic check_single_outcomes();
    foreach (reports[i]) begin
      automatic int n = 0;
      if (reports[i].code == ACCEPTED || reports[i].code >= 8'hA0) continue;
      foreach (reports[j])
        if (reports[j].link == reports[i].link && reports[j].number == reports[i].number &&
            reports[j].code != ACCEPTED && reports[j].code < 8'hA0)
          n++;
      if (n != 1)
        fail($sformatf("(%0d, %0d) has %0d outcomes", reports[i].link, reports[i].number, n));
    end
  endtask

  function automatic int emitted_index(int link, int number);
    foreach (emitted[i])
      if (emitted[i].link == link && emitted[i].number == number) return i;
    return -1;
  endfunction

  task automatic do_reset();
    reset <= 1'b1;
    repeat (4) @(posedge clk); #1;
    reports.delete();
    started.delete();
    emitted.delete();
    for (int l = 0; l < LINK_COUNT; l++) begin
      credit_count[l] = 0;
      credit_seen[l] = 0;
      credit_ack_valid[l] = 1'b0;
      credit_generation_seen[l] = 0;
      credit_given_tick[l] = 0;
      credit_given_latest[l] = 0;
      frame_open[l] = 1'b0;
      frame_held[l] = 1'b0;
      withdrawals[l] = 0;
      zeroize_advance[l] = zeroize;
      first_beat[l] = 1'b1;
      beat_stale[l] = 0;
    end
    initializations++;
    reset <= 1'b0;
    repeat (40) @(posedge clk); #1;
  endtask

  `include "key_control_grant_cases.svh"
  `include "key_control_finding_cases.svh"
  `include "key_control_cases.svh"

  initial begin
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("case=%s", only_case));
    trace = $test$plusargs("trace");
    beats_planted = plant inside {"shared_limit", "withdrawal_hidden", "own_withdrawn", "busy_credit",
                                  "zeroize_generation", "frame_withdrawal"};
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));
    for (int l = 0; l < LINK_COUNT; l++) begin
      credit_epoch_seen[l] = 0;
      unset_start_epoch[l] = -1;
      unset_start_number[l] = 0;
    end
    run_cases();
    if (cases_run == 0) fail($sformatf("no case %s", only_case));
    check_single_outcomes();
    $display("links %0d, shared key slots at most %0d in use, %0d blocks sent again after a withdrawal",
             LINK_COUNT, shared_peak, resends);
    if (errors == 0)
      $display("key_control: passed");
    else
      $display("key_control: failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("key_control: failed (time-out)");
    $finish;
  end

endmodule

`default_nettype wire
