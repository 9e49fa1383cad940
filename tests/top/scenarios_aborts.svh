  // parity aborts of the sequencer met by a clk_core reset, a host zeroize or the next block

`ifndef GATE_LEVEL
  // The planted fault aborts the inverse pass of a one-segment job (n = 700, m = 350), and
  // the abort alone lasts ABORT_EXPECTED_PS. From the moment its first byte is queued, the
  // host's zeroize reaches zeroize_control after about ZEROIZE_LEAD_PS, and a CONTROL write
  // resets clk_core after about RESET_LEAD_PS. The next block's descriptor, seed chunk and
  // key frame have all crossed the pins about INGEST_SPAN_PS after they are queued.
  localparam longint unsigned ABORT_EXPECTED_PS = 64'd39_287_000;
  localparam longint unsigned ZEROIZE_LEAD_PS = 64'd300_000;
  localparam longint unsigned RESET_LEAD_PS = 64'd800_000;
  localparam longint unsigned INGEST_SPAN_PS = 64'd1_100_000;
  localparam int ZEROIZE_STATUS_PARITY = 2;
  localparam int ZEROIZE_STATUS_HOST = 3;
  localparam int ZEROIZE_STATUS_RESET_REQUEST = 5;
  localparam logic [21:0] ARRAY_B_BASE = 22'h100000;

  bit              abort_watching = 1'b0;
  longint unsigned abort_parity_time;
  longint unsigned abort_start_time;
  longint unsigned abort_end_time;
  int unsigned     abort_done_pulses;
  int unsigned     abort_done_errors;
  int unsigned     abort_stage_writes;
  int unsigned     abort_ingest_words;
  bit              abort_zeroized;
  bit              abort_cleared;

  // Plants: +plant=abort-inverted turns every check of this file around, abort-late places
  // the event after the abort, abort-no-event leaves it out and abort-no-fault leaves out
  // the parity fault.
  function automatic void expect_that(input bit ok, input string message);
    if (plant == "abort-inverted")
      ok = !ok;
    if (!ok)
      fail(message);
  endfunction

  // sequencer probes, from the start of a point to the host's clear
  task automatic watch_abort();
    abort_parity_time = 0;
    abort_start_time = 0;
    abort_end_time = 0;
    abort_done_pulses = 0;
    abort_done_errors = 0;
    abort_stage_writes = 0;
    abort_ingest_words = 0;
    abort_zeroized = 1'b0;
    abort_cleared = 1'b0;
    while (abort_watching) begin
      @(posedge card.clk_core);
      if (card.sequencer_parity_error === 1'b1 && abort_parity_time == 0)
        abort_parity_time = longint'($time);
      if (card.sequencer.aborting === 1'b1 && abort_start_time == 0)
        abort_start_time = longint'($time);
      else if (abort_start_time != 0 && abort_end_time == 0 && card.sequencer.aborting !== 1'b1)
        abort_end_time = longint'($time);
      if (abort_start_time != 0 && card.zeroize_core === 1'b1)
        abort_zeroized = 1'b1;
      else if (abort_zeroized && card.zeroize_core === 1'b0)
        abort_cleared = 1'b1;
      if (abort_start_time != 0 && !abort_cleared) begin
        if (card.sequencer.done_valid === 1'b1) begin
          abort_done_pulses++;
          abort_done_errors += card.sequencer.done_error === 1'b1;
        end
        if (card.sequencer.output_write_valid !== 2'b00)
          abort_stage_writes++;
        if (card.sequencer.ingest_valid === 1'b1 && card.sequencer.ingest_ready === 1'b1)
          abort_ingest_words++;
      end
    end
  endtask

  function automatic real abort_us(input longint unsigned span);
    return real'(span) * 1.0e-6;
  endfunction

  // fraction of the abort at which the event is placed
  function automatic real point_fraction(input string point);
    if (point == "middle")
      return 0.5;
    if (point == "end")
      return 0.96;
    return 0.0;
  endfunction

  task automatic wait_abort_point(input string point, input longint unsigned lead);
    longint unsigned target = abort_start_time +
                              longint'(point_fraction(point) * real'(ABORT_EXPECTED_PS));
    if (plant == "abort-late")
      target = abort_start_time + 2 * ABORT_EXPECTED_PS + 64'd10_000_000;
    else if (target > abort_start_time + lead)
      target -= lead;
    else
      target = abort_start_time;
    if (target > longint'($time))
      #(target - longint'($time));
  endtask

  // The event reached the card from first to last. An event that cuts the abort (a reset)
  // is measured against the abort alone, any other against the abort as observed.
  task automatic check_window(input string point, input string what, input longint unsigned first,
                              input longint unsigned last, input bit cut);
    longint unsigned length;
    real from;
    real to;
    bit  ok;
    if (first == 0 || abort_start_time == 0) begin
      expect_that(1'b0, $sformatf("%s not seen within the abort", what));
      return;
    end
    while (!cut && abort_end_time == 0 && longint'($time) < abort_start_time + 64'd2_000_000_000)
      @(posedge card.clk_core);
    length = cut || abort_end_time == 0 ? ABORT_EXPECTED_PS : abort_end_time - abort_start_time;
    from = real'(longint'(first) - longint'(abort_start_time)) / real'(length);
    to = real'(longint'(last) - longint'(abort_start_time)) / real'(length);
    $display("%s: %.3f to %.3f us into the abort (%.0f%% to %.0f%%), abort %s %.3f us (%0d clk_core clocks)",
             what, abort_offset_us(first), abort_offset_us(last), 100.0 * from, 100.0 * to,
             cut ? "cut, alone" : "observed", abort_us(length), longint'(real'(length) / 11_111.1 + 0.5));
    ok = first >= abort_start_time && (cut || (abort_end_time != 0 && last < abort_end_time));
    case (point)
      "start": ok &= from <= 0.1;
      "middle": ok &= from >= 0.3 && to <= 0.7;
      default: ok &= from >= 0.9;
    endcase
    expect_that(ok, $sformatf("%s outside the %s of the abort (%.0f%% to %.0f%%)", what, point,
                              100.0 * from, 100.0 * to));
  endtask

  function automatic real abort_offset_us(input longint unsigned at);
    return real'(longint'(at) - longint'(abort_start_time)) * 1.0e-6;
  endfunction

  // clk_core reset requested through CONTROL, then held for 10 us from the testbench
  task automatic abort_reset_event(input string point);
    longint unsigned written;
    longint unsigned reset_time;
    bit running;
    if (plant == "abort-no-event") begin
      check_window(point, "clk_core reset", 0, 0, 1'b1);
      return;
    end
    wait_abort_point(point, RESET_LEAD_PS);
    written = longint'($time);
    control_write(8'(1 << CONTROL_RESET_CORE));
    while (`CARD_CLOCK_RESET.reset_core !== 1'b1) @(`CARD_WATCHED);
    reset_time = longint'($time);
    running = card.sequencer.aborting === 1'b1;
    `TB_FORCE(`CARD_CLOCK_RESET.request_reset_core, 1'b1);
    #10_000_000;
    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_core);
    while (`CARD_CLOCK_RESET.reset_core !== 1'b0) @(`CARD_WATCHED);
    $display("clk_core reset %.3f us after its CONTROL write", real'(reset_time - written) * 1.0e-6);
    if (!running)
      expect_that(1'b0, $sformatf("clk_core reset %.3f us after the abort began, with the abort over",
                                  abort_offset_us(reset_time)));
    else
      check_window(point, "clk_core reset", reset_time, reset_time, 1'b1);
  endtask

  // host zeroize command, placed by its arrival at zeroize_control
  longint unsigned host_zeroize_time;

  always @(posedge card.host_zeroize_ref)
    if (abort_watching && host_zeroize_time == 0)
      host_zeroize_time = longint'($time);

  task automatic abort_zeroize_event(input string point);
    host_zeroize_time = 0;
    wait_abort_point(point, ZEROIZE_LEAD_PS);
    if (plant != "abort-no-event")
      host_zeroize();
    while (host_zeroize_time == 0 && longint'($time) < abort_start_time + 64'd2_000_000_000)
      @(posedge card.clk_core);
    check_window(point, "host zeroize at zeroize_control", host_zeroize_time, host_zeroize_time, 1'b0);
  endtask

  // descriptor, seed chunk and key frame of the next block, all queued at once
  task automatic abort_ingest_event(input string point, input block_entry next);
    ether_frame      frames[$];
    logic [7:0]      payload[$];
    logic [31:0]     seed_words[$];
    longint unsigned bytes_before;
    longint unsigned bytes_after;
    longint unsigned usb_first = 0;
    longint unsigned usb_last = 0;
    longint unsigned deadline;
    int              code = -1;
    int              seed_code = -1;

    if (plant == "abort-no-event") begin
      check_window(point, "next block's descriptor, seed chunk and key frame", 0, 0, 1'b0);
      return;
    end
    for (int i = 0; i < (next.source.n + next.source.m + 30) / 32; i++)
      seed_words.push_back(next.source.seed[i]);
    payload.push_back(8'(next.link));
    put_le(payload, next.source.n, 3);
    put_le(payload, next.sequence_number, 4);
    put_le(payload, factor_for(next.source.n, next.source.m), 4);
    put_le(payload, seed_crc_of(seed_words), 4);
    block_frames(next, default_options(), frames);
    wait_abort_point(point, INGEST_SPAN_PS);

    bytes_before = usb.bytes_to_card;
    host_send(OP_DESCRIPTOR, payload);
    next.descriptor_sent = 1'b1;
    host_seed(next, 0, SEED_CHUNK_WORDS_MAX);
    bytes_after = bytes_before + usb.to_card.size();
    next.key_sent = 1'b1;
    next.first_frame_time = longint'($time);
    foreach (frames[i])
      phy_a.send(frames[i]);

    deadline = longint'($time) + 64'd1_000_000_000;
    while ((usb.bytes_to_card < bytes_after || frames[frames.size() - 1].end_time == 0) &&
           longint'($time) < deadline) begin
      @(posedge usb_clk);
      if (usb_first == 0 && usb.bytes_to_card > bytes_before)
        usb_first = longint'($time);
      if (usb_last == 0 && usb.bytes_to_card >= bytes_after)
        usb_last = longint'($time);
    end
    $display("next block %s: key frame %.3f to %.3f us, USB bytes %.3f to %.3f us into the abort",
             next.name(), abort_offset_us(frames[0].start_time), abort_offset_us(frames[frames.size() - 1].end_time),
             abort_offset_us(usb_first), abort_offset_us(usb_last));
    check_window(point, "next block's descriptor, seed chunk and key frame",
                 frames[0].start_time < usb_first ? frames[0].start_time : usb_first,
                 frames[frames.size() - 1].end_time > usb_last ? frames[frames.size() - 1].end_time : usb_last,
                 1'b0);

    // refused as the zeroized card refuses them, or as stale behind the key frame's retirement
    deadline = longint'($time) + 64'd2_000_000_000;
    while ((code < 0 || seed_code < 0) && longint'($time) < deadline) begin
      #1_000_000;
      foreach (descriptor_queue[i])
        if (descriptor_queue[i].link == next.link && descriptor_queue[i].sequence_number == next.sequence_number) begin
          code = descriptor_queue[i].code;
          descriptor_queue.delete(i);
          break;
        end
      foreach (seed_report_queue[i])
        if (seed_report_queue[i].link == next.link && seed_report_queue[i].sequence_number == next.sequence_number) begin
          seed_code = seed_report_queue[i].code;
          seed_report_queue.delete(i);
          break;
        end
    end
    $display("next block %s: descriptor answered %02h, seed chunk %02h", next.name(), code, seed_code);
    expect_that(code == RESULT_ZEROIZED || code == RESULT_STALE,
                $sformatf("descriptor of %s in the abort answered %02h, %02h or %02h expected", next.name(),
                          code, RESULT_ZEROIZED, RESULT_STALE));
    expect_that(seed_code == 32'hD4 || seed_code == 32'hD0,
                $sformatf("seed chunk of %s in the abort answered %02h, D4 or D0 expected", next.name(),
                          seed_code));
  endtask

  // one parity abort and its event, the wipe, the clear and the next block
  task automatic abort_point(input string kind, input string point, input int index);
    block_entry aborted;
    block_entry waiting = null;
    block_entry next = null;
    block_entry after;
    logic [31:0] status;
    longint unsigned deadline;
    int code;
    int slot;

    note($sformatf("abort-%s: event at the %s of the abort", kind, point));
    aborted = add_block(0, 30 + 2 * index, load_case("n700_m350_p21"),
                        kind == "reset" ? EXPECT_ANY : EXPECT_DISCARD);
    aborted.discard_codes = '{REPORT_PARITY, REPORT_ZEROIZED};
    if (kind == "zeroize") begin
      waiting = add_block(1, 30 + index, load_case("n64_m33_p24"), EXPECT_DISCARD);
      waiting.discard_codes = '{REPORT_ZEROIZED};
      send_block(waiting, default_options());
    end
    if (kind == "ingest") begin
      next = add_block(2, 30 + 2 * index, load_case("n64_m33_p24"), EXPECT_NOT_EMITTED);
    end

    // The fault goes on the product in array B past its first 128 words on each device,
    // so the inverse transform reads it while the engine fills its segment. A fault on a
    // slot is read ahead of the engine, and its abort lasts about 23 clocks.
    if (plant != "abort-no-fault") begin
      sram0.arm_fault(ARRAY_B_BASE + 22'd128, ARRAY_B_BASE + 22'h3FF, 13, longint'($time));
      sram1.arm_fault(ARRAY_B_BASE + 22'd128, ARRAY_B_BASE + 22'h3FF, 13, longint'($time));
    end
    arm_zeroize_check("parity fault planted in array B");
    host_descriptor(aborted, factor_for(aborted.source.n, aborted.source.m), code, slot);
    if (code != RESULT_ACCEPTED)
      fail($sformatf("descriptor of %s refused with %02h", aborted.name(), code));
    abort_watching = 1'b1;
    fork
      watch_abort();
    join_none
    host_seed(aborted, slot, SEED_CHUNK_WORDS_MAX);
    send_block(aborted, default_options());

    deadline = longint'($time) + 64'd20_000_000_000;
    while (abort_start_time == 0 && longint'($time) < deadline)
      @(posedge card.clk_core);
    expect_that(abort_start_time != 0, $sformatf("no parity abort of %s within 20 ms", aborted.name()));
    if (abort_start_time == 0) begin
      abort_watching = 1'b0;
      return;
    end
    $display("parity error at %.3f ms, abort from %.3f us after it", real'(abort_parity_time) * 1.0e-9,
             real'(longint'(abort_start_time) - longint'(abort_parity_time)) * 1.0e-6);
    zeroize_trigger_time = abort_parity_time != 0 ? abort_parity_time : abort_start_time;

    case (kind)
      "reset": abort_reset_event(point);
      "zeroize": abort_zeroize_event(point);
      default: abort_ingest_event(point, next);
    endcase
    if (kind != "reset" && abort_end_time != 0)
      $display("abort %.3f us, %0d clk_core clocks", abort_us(abort_end_time - abort_start_time),
               longint'(real'(abort_end_time - abort_start_time) / 11_111.1 + 0.5));

    // zeroized for the parity error, whatever came after it
    read_status_word(status);
    $display("ZEROIZE_STATUS %h after the event", status);
    expect_that(status[ZEROIZE_STATUS_ZEROIZED] && status[ZEROIZE_STATUS_PARITY],
                $sformatf("card not zeroized for the parity error after the event, status %h", status));
    if (kind == "reset")
      expect_that(status[ZEROIZE_STATUS_RESET_REQUEST],
                  $sformatf("domain reset request not added to the causes, status %h", status));
    if (kind == "zeroize")
      expect_that(status[ZEROIZE_STATUS_HOST],
                  $sformatf("host command not added to the causes, status %h", status));
    zeroization_started();

    // every store zero once both wipes, the discard and the scrub are done
    wait_wipes_done(zeroize_trigger_time + 64'd60_000_000_000 - longint'($time), status);
    $display("wipes, discard and scrub reported done %.3f ms after the parity error, status %h",
             real'(longint'($time) - zeroize_trigger_time) * 1.0e-9, status);
    expect_that(wipes_done(status),
                $sformatf("wipes, discard or scrub not done within 60 ms of the parity error, status %h", status));
    check_stores();
    expect_that(aborted.emitted == 0, $sformatf("aborted block %s emitted before the clear", aborted.name()));
    zeroize_and_clear(1'b0);
    abort_watching = 1'b0;

    // the sequencer ended the abort once, or not at all under the reset
    $display("from the abort to the clear: %0d done pulses (%0d with done_error), %0d output stage writes, %0d ingest words",
             abort_done_pulses, abort_done_errors, abort_stage_writes, abort_ingest_words);
    if (kind == "reset")
      expect_that(abort_done_pulses == 0, $sformatf("%0d done pulses after the clk_core reset in the abort",
                                                   abort_done_pulses));
    else
      expect_that(abort_done_pulses == 1 && abort_done_errors == 1,
                  $sformatf("%0d done pulses, %0d with done_error, one with done_error expected",
                            abort_done_pulses, abort_done_errors));
    expect_that(abort_stage_writes == 0, $sformatf("%0d output stage writes after the abort began",
                                                   abort_stage_writes));
    expect_that(abort_ingest_words == 0, $sformatf("%0d ingest words taken between the abort and the clear",
                                                   abort_ingest_words));
    if (next != null) begin
      logic [31:0] acknowledged;
      logic [31:0] dropped;
      logic [31:0] other_epoch;
      check_not_bound(next);
      host_register_read(16'h121C + 16'h20 * 16'(next.link), acknowledged);
      host_register_read(16'h1010, dropped);
      host_register_read(16'h1020, other_epoch);
      $display("link %0d after the clear: ACKNOWLEDGED %0d, credit frame %s, FRAMES_DROPPED %0d, FRAMES_OTHER_EPOCH %0d",
               next.link, acknowledged, card_credits == null ? "none" :
               $sformatf("set %b grant %0d credit %b", card_credits.set[next.link], card_credits.grant[next.link],
                         card_credits.credit[next.link]), dropped, other_epoch);
      expect_that(acknowledged == next.sequence_number && card_credits != null && card_credits.set[next.link] &&
                  card_credits.acknowledged(next.link) == next.sequence_number,
                  $sformatf("key frame of %s in the abort not acknowledged (ACKNOWLEDGED and credit frames)",
                            next.name()));
    end

    // the next block, after the blocks without an outcome are sent again
    if (kind == "reset")
      host_describe_again();
    after = add_block(0, 31 + 2 * index, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(after, index);
    offer_block(after, 1'b0, default_options());
    wait_outcomes(20.0);
    if (kind == "reset") begin
      bit reported = aborted.host_code == REPORT_PARITY || aborted.host_code == REPORT_ZEROIZED;
      $display("aborted block %s: %0d host reports (last %02h), %0d port A reports (last %02h), emitted %0d times",
               aborted.name(), aborted.host_reports, aborted.host_code, aborted.port_a_reports,
               aborted.port_a_code, aborted.emitted);
      expect_that(aborted.host_reports == 1 && aborted.port_a_reports == 1 &&
                  aborted.host_code == aborted.port_a_code &&
                  (reported || (aborted.host_code == REPORT_EMITTED && aborted.emitted == 1 &&
                                aborted.emitted_good)),
                  $sformatf("aborted block %s has no single outcome after the clk_core reset", aborted.name()));
    end
  endtask

  // +abort_point=start, middle or end runs one point, by default all three in turn
  task automatic scenario_abort(input string kind);
    string chosen = "";
    string points[$] = '{"start", "middle", "end"};
    void'($value$plusargs("abort_point=%s", chosen));
    if (chosen != "")
      points = '{chosen};
    foreach (points[i])
      abort_point(kind, points[i], i);
  endtask
`endif
