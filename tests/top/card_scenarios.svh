  // common steps

  function automatic block_case load_case(input string name);
    block_case block = new;
    if (!block.load({case_dir, "/", name, ".txt"}))
      fail($sformatf("case %s cannot be loaded", name));
    return block;
  endfunction

  task automatic start_monitors();
    fork
      port_monitor();
      upstream_monitor();
      host_driver();
      port_driver();
    join_none
  endtask

  // the host takes the bridge out of its hunt state, releases the PHYs and waits for credits
  task automatic bring_up();
    logic [31:0] value;
    host_resynchronize(64'd5_000_000_000);
    host_register_write(REG_PHY_CONTROL, 32'h1);
    host_register_read(REG_PHY_CONTROL, value);
    if (value[0] !== 1'b1 || phy_reset_n !== 1'b1)
      fail($sformatf("PHY_CONTROL reads %h, phy_reset_n %b", value, phy_reset_n));
    while (credit_frames == 0 && longint'($time) < 64'd5_000_000_000)
      #1_000_000;
    if (credit_frames == 0 && !port_a_quiet_at_start())
      fail("no credit frame on port A");
  endtask

  function automatic bit outcome_known(input block_entry entry);
    if (entry.expectation == EXPECT_NOT_EMITTED)
      return 1'b1;
    return entry.host_reports != 0 && entry.port_a_reports != 0 &&
           (entry.expectation != EXPECT_EMIT || entry.emitted != 0);
  endfunction

  task automatic wait_outcomes(input real limit_ms);
    longint unsigned deadline = longint'($time) + longint'(limit_ms * 1.0e9);
    bit all_known = 1'b0;
    while (!all_known && longint'($time) < deadline) begin
      #10_000_000;
      all_known = 1'b1;
      foreach (offered[i])
        if (!outcome_known(offered[i]))
          all_known = 1'b0;
    end
    if (!all_known)
      foreach (offered[i])
        if (!outcome_known(offered[i]))
          fail($sformatf("block %s has no outcome after %.1f ms", offered[i].name(), limit_ms));
  endtask

  // one block on its own, descriptor first or key first
  task automatic offer_block(input block_entry entry, input bit key_first, input send_options options);
    if (key_first) begin
      send_block(entry, options);
      host_block(entry, SEED_CHUNK_WORDS_MAX);
    end else begin
      host_block(entry, SEED_CHUNK_WORDS_MAX);
      send_block(entry, options);
    end
  endtask

  // scenarios

  // shortest blocks and the largest coefficients, N = 1 to 2^12
  task automatic scenario_sizes(input string names[$]);
    foreach (names[i]) begin
      block_entry entry = add_block(i % LINKS, 100 + i, load_case(names[i]), EXPECT_EMIT);
      apply_output_plant(entry, i);
      offer_block(entry, i % 2, default_options());
      wait_outcomes(20.0);
    end
  endtask

  task automatic scenario_short();
    string names[$] = '{"n1_m1_p11", "n1_m1_ones", "n2_m1_ones", "n2_m2_p12", "n9_m8_p13",
                        "n9_m8_ones", "n64_m64_p14", "n64_m64_ones"};
    block_entry entry;
    int code;
    int slot;

    scenario_sizes(names);

    // m > n, the review's n = 8 with m = 9, is refused for its factor and takes no slot
    entry = add_block(7, 900, load_case("n9_m8_p13"), EXPECT_ANY);
    entry.source.n = 8;
    entry.source.m = 9;
    host_descriptor(entry, factor_for(8, 9), code, slot);
    if (code != RESULT_BAD_FACTOR)
      fail($sformatf("descriptor with m > n answered %02h, %02h expected", code, RESULT_BAD_FACTOR));
    void'(offered.pop_back());
  endtask

  task automatic scenario_segment();
    string names[$] = '{"n1024_m1024_p15", "n1025_m1024_p16", "n1025_m1025_p17",
                        "n1025_m1025_ones", "n2048_m2048_ones"};
    scenario_sizes(names);
  endtask

  task automatic scenario_mid();
    string names[$] = '{"n20000_m9000_p18", "n16384_m16384_ones"};
    scenario_sizes(names);
  endtask

  // zeroization state as the host sees it
  logic [31:0] zeroize_status;

  task automatic read_zeroize_status(output bit zeroized, output bit done0, output bit done1,
                                     output bit failure);
    host_register_read(REG_ZEROIZE_STATUS, zeroize_status);
    zeroized = zeroize_status[ZEROIZE_STATUS_ZEROIZED];
    done0 = zeroize_status[ZEROIZE_STATUS_WIPE_DONE0];
    done1 = zeroize_status[ZEROIZE_STATUS_WIPE_DONE1];
    failure = zeroize_status[ZEROIZE_STATUS_FAILURE];
  endtask

  // After a trigger: the card reports zeroized, refuses an early clear, finishes both wipes
  // within 50 ms of the trigger, withholds credits, and takes the clear only after the wipes.
  task automatic zeroize_and_clear(input bit early_clear);
    block_entry probe;
    int code;
    int slot;
    bit zeroized;
    bit done0;
    bit done1;
    bit failure;
    longint unsigned deadline = zeroize_trigger_time + 64'd60_000_000_000;

    #2_000_000;
    read_zeroize_status(zeroized, done0, done1, failure);
    if (!zeroized)
      fail("card not zeroized 2 us after the trigger");
    zeroization_started();

    // a descriptor is refused while zeroized
    probe = add_block(7, 900 + offered.size(), load_case("n64_m33_p24"), EXPECT_ANY);
    host_descriptor(probe, factor_for(probe.source.n, probe.source.m), code, slot);
    if (code != RESULT_ZEROIZED)
      fail($sformatf("descriptor while zeroized answered %02h, %02h expected", code, RESULT_ZEROIZED));

    // a refused descriptor takes no slot and gets no report
    probe.expectation = EXPECT_NOT_EMITTED;
    if (early_clear) begin
      host_clear_zeroized();
      #2_000_000;
      read_zeroize_status(zeroized, done0, done1, failure);
      if (!zeroized)
        fail("clear taken before both wipes were done");
    end
    while (!(done0 && done1 && zeroize_status[ZEROIZE_STATUS_DISCARD_DONE]) &&
           longint'($time) < deadline) begin
      #500_000_000;
      read_zeroize_status(zeroized, done0, done1, failure);
      if (!zeroized)
        fail("zeroized state lost before the clear");
    end
    $display("wipes and discard reported done %.3f ms after the trigger, status %h",
             real'(longint'($time) - zeroize_trigger_time) * 1.0e-9, zeroize_status);
    if (!(done0 && done1))
      fail("wipes not reported done within 60 ms");
    if (!zeroize_status[ZEROIZE_STATUS_DISCARD_DONE])
      fail("discard not reported done within 60 ms");
    if (failure)
      fail("zeroization failure reported");
    check_zeroized_memories();
    if (credit_frames_while_zeroized == 0)
      fail("no credit frame while zeroized, withheld credits not seen");

    expect_no_credit = 1'b0;
    sram0.forbid_nonzero = 1'b0;
    sram1.forbid_nonzero = 1'b0;
    host_clear_zeroized();
    #2_000_000;
    read_zeroize_status(zeroized, done0, done1, failure);
    if (zeroized)
      fail($sformatf("clear not taken after both wipes and the discard were done, status %h",
                     zeroize_status));
  endtask

  // every link with its frames interleaved, descriptors before and after the keys; links 4
  // and 5 number on to the blocks of the cases below
  task automatic scenario_interleave();
    string names[$] = '{"n700_m350_p21", "n257_m200_p22", "n1000_m999_p23", "n64_m33_p24"};
    block_entry group[$];
    send_options options = default_options();
    block_entry early;
    block_entry later;
    int code;
    int slot;

    phy_a.ppm = -100.0;
    phy_a.ppm_step = 2.0;
    phy_a.step_cycles = 500;
    options.frame_words = 8;
    for (int i = 0; i < LINKS; i++) begin
      block_entry entry = add_block(i, i < 4 ? 10 : 10 * i - 1, load_case(names[i % names.size()]), EXPECT_EMIT);
      apply_output_plant(entry, i);
      group.push_back(entry);
      if (i % 2 == 0)
        host_block(entry, 5);
    end
    send_interleaved(group, options);
    foreach (group[i])
      if (i % 2 == 1)
        host_block(group[i], 7);
    wait_outcomes(20.0);

    // a late seed holds only its own block, and is taken after a later block of its link
    // has retired (the second review's first case)
    early = add_block(2, 11, load_case("n257_m200_p22"), EXPECT_EMIT);
    later = add_block(2, 12, load_case("n700_m350_p21"), EXPECT_EMIT);
    send_block(early, default_options());
    host_descriptor(early, factor_for(early.source.n, early.source.m), code, slot);
    if (code != 0)
      fail($sformatf("descriptor of %s refused with %02h", early.name(), code));
    offer_block(later, 1'b0, default_options());
    while (later.emitted == 0 && longint'($time) < later.first_frame_time + 64'd20_000_000_000)
      #1_000_000;
    if (later.emitted == 0 || early.emitted != 0)
      fail("the later block of link 2 did not retire ahead of the block waiting for its seed");
    host_seed(early, slot, SEED_CHUNK_WORDS_MAX);

    // the descriptor of a block whose key is bound is not stale after a later block retired
    early = add_block(4, 40, load_case("n64_m33_p24"), EXPECT_EMIT);
    later = add_block(4, 41, load_case("n64_m64_p14"), EXPECT_EMIT);
    send_block(early, default_options());
    offer_block(later, 1'b0, default_options());
    while (later.emitted == 0 && longint'($time) < later.first_frame_time + 64'd20_000_000_000)
      #1_000_000;
    host_block(early, SEED_CHUNK_WORDS_MAX);
    wait_outcomes(20.0);

    // one link with many seeds outstanding holds at most 1 + (16 - links) key slots, and
    // every other link keeps its own
    for (int i = 0; i < 17 - LINKS; i++) begin
      block_entry entry = add_block(3, 11 + i, load_case("n64_m33_p24"), EXPECT_EMIT);
      send_block(entry, default_options());
    end
    wait_acknowledged(3, 10 + (17 - LINKS), 64'd2_000_000_000);
    if (credit_table[3] != 0)
      fail($sformatf("link 3 still has %0d credits with %0d blocks waiting for seeds", credit_table[3],
                     17 - LINKS));
    foreach (credit_table[i])
      if (i != 3 && credit_table[i] != 1)
        fail($sformatf("link %0d has %0d credits, its own slot expected", i, credit_table[i]));
    early = add_block(5, 50, load_case("n64_m64_p14"), EXPECT_EMIT);
    offer_block(early, 1'b1, default_options());
    foreach (offered[i])
      if (offered[i].link == 3 && !offered[i].descriptor_sent)
        host_block(offered[i], SEED_CHUNK_WORDS_MAX);
    wait_outcomes(30.0);
  endtask

  // faults on port A, and a descriptor behind a discard
  task automatic scenario_errors();
    send_options options;
    block_entry entry;
    int code;
    int slot;

    // In each frame fault below the seed has left the host before the key is sent, so that
    // the fault is the block's only outcome.

    // a frame with a bad check sequence is dropped, so its block has a gap
    entry = add_block(0, 20, load_case("n700_m350_p21"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_MISSING_FRAME, REPORT_FRAME_ERROR};
    options = default_options();
    options.frame_words = 6;
    options.corrupt_fcs_frame = 1;
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    host_wait_sent();
    send_block(entry, options);

    // RX_ER in a middle frame
    entry = add_block(1, 20, load_case("n700_m350_p21"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_MISSING_FRAME, REPORT_FRAME_ERROR};
    options = default_options();
    options.frame_words = 6;
    options.error_frame = 2;
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    host_wait_sent();
    send_block(entry, options);

    // a missing frame
    entry = add_block(2, 20, load_case("n700_m350_p21"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_MISSING_FRAME};
    options = default_options();
    options.frame_words = 6;
    options.drop_frame = 1;
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    host_wait_sent();
    send_block(entry, options);

    // block CRC mismatch
    entry = add_block(3, 20, load_case("n257_m200_p22"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_BLOCK_CRC};
    options = default_options();
    options.bad_block_crc = 1'b1;
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    host_wait_sent();
    send_block(entry, options);

    // frames one word longer than the descriptor's n: the descriptor is refused for its
    // length and the bound block is discarded
    entry = add_block(4, 20, load_case("n257_m200_p22"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_LENGTH};
    options = default_options();
    options.length_delta = 32;
    send_block(entry, options);
    host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
    if (code != RESULT_LENGTH)
      fail($sformatf("descriptor of %s with the wrong n answered %02h, %02h expected", entry.name(),
                     code, RESULT_LENGTH));

    wait_outcomes(20.0);

    // a second descriptor of a described block is a duplicate, and the block still runs
    entry = add_block(6, 30, load_case("n64_m64_p14"), EXPECT_EMIT);
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
    if (code != RESULT_DUPLICATE)
      fail($sformatf("second descriptor of %s answered %02h, %02h expected", entry.name(), code,
                     RESULT_DUPLICATE));
    send_block(entry, default_options());
    wait_outcomes(20.0);

    // Seventeen blocks fail their block CRC and their descriptors come afterwards. Each
    // descriptor is stale and takes no seed slot, so the pool is never exhausted.
    for (int i = 0; i < 17; i++) begin
      entry = add_block(5, 41 + i, load_case("n64_m33_p24"), EXPECT_DISCARD);
      entry.discard_codes = '{REPORT_BLOCK_CRC};
      options = default_options();
      options.bad_block_crc = 1'b1;
      send_block(entry, options);
      while (entry.host_reports == 0 && longint'($time) < entry.first_frame_time + 64'd5_000_000_000)
        #1_000_000;
      host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
      if (code != RESULT_STALE)
        fail($sformatf("descriptor of discarded %s answered %02h, stale expected", entry.name(), code));
    end

    // every link still works
    for (int link = 0; link < 6; link++) begin
      entry = add_block(link, link == 5 ? 58 : 21, load_case("n64_m64_p14"), EXPECT_EMIT);
      apply_output_plant(entry, link);
      offer_block(entry, link % 2, default_options());
    end
    wait_outcomes(20.0);
  endtask

  // an SRAM parity error discards the block and zeroizes the card
  task automatic scenario_parity();
    block_entry entry;
    block_entry waiting;
    int code;
    int slot;
    logic [21:0] base;

    entry = add_block(0, 30, load_case("n2000_m1000_p25"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_PARITY, REPORT_ZEROIZED};
    waiting = add_block(1, 31, load_case("n64_m33_p24"), EXPECT_DISCARD);
    waiting.discard_codes = '{REPORT_ZEROIZED};
    send_block(waiting, default_options());

    host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
    if (code != 0)
      fail($sformatf("descriptor of %s refused with %02h", entry.name(), code));
    base = SEED_SLOT_BASE + 22'(slot) * SEED_SLOT_STRIDE;
    sram0.arm_fault(base, base + SEED_SLOT_STRIDE - 1, 13, longint'($time));
    sram1.arm_fault(base, base + SEED_SLOT_STRIDE - 1, 13, longint'($time));
    arm_zeroize_check("parity fault planted in seed slot");
    host_seed(entry, slot, SEED_CHUNK_WORDS_MAX);
    send_block(entry, default_options());
    while (entry.host_reports == 0 && longint'($time) < zeroize_trigger_time + 64'd20_000_000_000)
      #1_000_000;
    if (entry.host_reports == 0)
      fail("no report of the block with the parity fault");
    zeroize_and_clear(1'b1);

    entry = add_block(0, 31, load_case("n2000_m1000_p25"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(20.0);
  endtask

  // Port A's receive clock stops in the middle of a block while another block waits for its
  // seed. Both are discarded, nothing partial leaves, and the card stays zeroized.
  task automatic scenario_lost_clock();
    block_entry waiting;
    block_entry cut;
    send_options options = default_options();
    ether_frame frames[$];

    waiting = add_block(1, 50, load_case("n257_m200_p22"), EXPECT_DISCARD);
    waiting.discard_codes = '{REPORT_ZEROIZED};
    cut = add_block(2, 51, load_case("n2000_m1000_p25"), EXPECT_DISCARD);
    cut.discard_codes = '{REPORT_ZEROIZED};
    send_block(waiting, default_options());
    host_block(cut, SEED_CHUNK_WORDS_MAX);

    options.frame_words = 16;
    block_frames(cut, options, frames);
    wait_start(cut, frames, 64'd2_000_000_000);
    foreach (frames[i])
      phy_a.send(frames[i]);
    while (phy_a.frames_sent < 3)
      #100_000;
    #150_000;
    phy_a.stopped = 1'b1;
    arm_zeroize_check("port A receive clock stopped");
    #1_000_000_000;
    zeroize_and_clear(1'b1);
    if (phy_a.frames_sent >= frames.size())
      fail("the cut block was sent whole");
    phy_a.stopped = 1'b0;
    phy_a.send_queue.delete();

    cut = add_block(1, 51, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(cut, 0);
    offer_block(cut, 1'b1, default_options());
    wait_outcomes(20.0);
  endtask

  // The host zeroizes while two small blocks are ready behind a longer one and a seed chunk
  // is queued ahead of the command (first review's R1, R10).
  task automatic scenario_host_zeroize();
    block_entry running;
    block_entry first;
    block_entry second;
    block_entry described;
    int code;
    int slot;

    running = add_block(0, 1, load_case("n20000_m9000_p18"), EXPECT_ANY);
    first = add_block(2, 40, load_case("n64_m33_p24"), EXPECT_DISCARD);
    first.discard_codes = '{REPORT_ZEROIZED};
    second = add_block(5, 17, load_case("n64_m64_p14"), EXPECT_DISCARD);
    second.discard_codes = '{REPORT_ZEROIZED};
    described = add_block(6, 60, load_case("n20000_m9000_p18"), EXPECT_DISCARD);
    described.discard_codes = '{REPORT_ZEROIZED, REPORT_DESCRIPTOR_ZEROIZED};

    offer_block(running, 1'b0, default_options());
    offer_block(first, 1'b0, default_options());
    offer_block(second, 1'b1, default_options());
    host_descriptor(described, factor_for(described.source.n, described.source.m), code, slot);
    host_seed(described, slot, SEED_CHUNK_WORDS_MAX);
    host_zeroize();
    arm_zeroize_check("host zeroize behind a seed chunk");
    zeroize_and_clear(1'b0);
    if (running.emitted != 0 && running.emit_start_time > zeroize_trigger_time)
      fail("the running block started its emission after the zeroize command");

    first = add_block(2, 41, load_case("n64_m33_p24"), EXPECT_EMIT);
    apply_output_plant(first, 0);
    offer_block(first, 1'b0, default_options());
    wait_outcomes(20.0);
  endtask

  // rate and SRAM share of one block, from the later of its key and seed to its emission
  task automatic report_block_figures(input block_entry entry, input longint unsigned ready_time,
                                      input longint unsigned ops0, input longint unsigned ops1,
                                      input longint unsigned edges);
    real block_ms = real'(entry.emit_start_time - ready_time) * 1.0e-9;
    real words = real'(ops0 + ops1);
    $display("block %s: n %0d, m %0d, %.3f ms from ready to emission, %.3f Mb/s",
             entry.name(), entry.source.n, entry.source.m, block_ms,
             real'(entry.source.n) / block_ms * 1.0e-3);
    $display("block %s: %.0f SRAM words, pins %.1f%% and %.1f%% busy, %.1f%% of 250M words/s at 6 Mb/s",
             entry.name(), words, 100.0 * real'(ops0) / real'(edges), 100.0 * real'(ops1) / real'(edges),
             100.0 * words * 6.0e6 / real'(entry.source.n) / 250.0e6);
  endtask

  task automatic offer_measured(input block_entry entry);
    longint unsigned ready_time;
    longint unsigned edges0;
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    send_block(entry, default_options());
    ready_time = longint'($time);
    sram0.start_window();
    sram1.start_window();
    while (!entry.emitting && entry.emitted == 0 && entry.host_reports == 0)
      #10_000_000;
    edges0 = sram0.window_edges;
    report_block_figures(entry, ready_time, sram0.window_ops, sram1.window_ops, edges0);
  endtask

  task automatic scenario_full_block();
    block_entry entry = add_block(0, 1, load_case("n1048576_m1048576_p100"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_measured(entry);
    wait_outcomes(20.0);
    entry = add_block(1, 1, load_case("n524289_m524289_p200"), EXPECT_EMIT);
    apply_output_plant(entry, 1);
    offer_measured(entry);
    wait_outcomes(20.0);
    entry = add_block(2, 1, load_case("n1048576_m1048576_ones"), EXPECT_EMIT);
    apply_output_plant(entry, 2);
    offer_measured(entry);
    wait_outcomes(20.0);
  endtask

  // A line for each block as it leaves, flushed at once, so that a run stopped early still
  // shows how far it came.
  task automatic report_rate_progress(input block_entry entry, input int index, input int count,
                                      input longint unsigned start);
    while (entry.emitted == 0 && entry.host_reports == 0 || entry.emitting)
      #10_000_000;
    $display("full-rate progress: block %0d of %0d (%s) emitted %0d times, %0d errors so far, %.3f ms simulated, %.3f Mb/s of key emitted since the start",
             index + 1, count, entry.name(), entry.emitted, errors, real'(longint'($time) - start) * 1.0e-9,
             real'(index + 1) * 1048576.0 / (real'(longint'($time) - start) * 1.0e-6));
    $fflush;
  endtask

  // thirty 2^20-bit blocks offered at 6 Mb/s, one every 2^20 / 6e6 s, on the links in turn;
  // +rate_first and +rate_count run a consecutive part of the thirty
  task automatic scenario_full_rate();
    longint unsigned period = 64'd174_762_666_667;
    longint unsigned start = longint'($time);
    real busiest = 0.0;
    int first = 0;
    int count = 30;
    void'($value$plusargs("rate_first=%d", first));
    void'($value$plusargs("rate_count=%d", count));
    if (first < 0 || count < 1 || first + count > 30)
      fail($sformatf("blocks %0d to %0d are not a part of the thirty", first, first + count - 1));
    for (int k = 0; k < count; k++) begin
      int i = first + k;
      block_entry entry = add_block(i % LINKS, 1000 + i / LINKS,
                                    load_case($sformatf("n1048576_m1048576_p%0d", 100 + i)), EXPECT_EMIT);
      apply_output_plant(entry, k);
      while (longint'($time) < start + longint'(k) * period)
        #1_000_000;
      host_block(entry, SEED_CHUNK_WORDS_MAX);
      send_block(entry, default_options());
      fork
        report_rate_progress(entry, k, count, start);
      join_none
    end
    wait_outcomes(400.0);
    #1_000_000_000;
    foreach (offered[i]) begin
      real ms = real'(offered[i].emit_start_time - offered[i].last_key_time) * 1.0e-9;
      if (ms > busiest)
        busiest = ms;
    end
    $display("%0d blocks of 2^20 bits (cases p%0d to p%0d): %.3f Mb/s from the first key frame to the last final key, longest %.3f ms from key to emission",
             count, 100 + first, 100 + first + count - 1,
             real'(count) * 1048576.0 / (real'(offered[count - 1].emit_done_time - offered[0].first_frame_time) * 1.0e-6),
             busiest);
    if (busiest > real'(period) * 1.0e-9)
      fail("a block took longer than the 6 Mb/s period");
  endtask

  // one block of N = 16, the smoke test of the synthesized netlist
  task automatic scenario_single();
    block_entry entry = add_block(0, 1, load_case("n9_m8_p13"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(20.0);
  endtask

`ifndef GATE_LEVEL
  // The scenarios' waits on slow card and board signals share one list, so that the
  // simulator keeps one queue of waiting processes for all of them instead of one each.
  `define CARD_WATCHED `CARD_CLOCK_RESET.reset_usb or `CARD_CLOCK_RESET.reset_rx_a or \
    `CARD_CLOCK_RESET.reset_rx_b or `CARD_CLOCK_RESET.reset_core or `CARD_CLOCK_RESET.reset_mem or \
    phy_b.frames_received or credit_frames or sram0.wipe_complete_time or sram1.wipe_complete_time

  // Resets of one domain alone, through the requests of clock_reset, which card_top ties
  // off. The resets themselves are observed inside the card, so that no port may move
  // while its domain is in reset and the first access can be placed on the release.

  // no port moves while its domain is in reset
  always @(posedge usb_clk)
    if (`CARD_CLOCK_RESET.reset_usb && (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1))
      fail("USB strobe low while clk_usb is in reset");

  always @(negedge clk_ref)
    if (`CARD_CLOCK_RESET.reset_mem && x_check &&
        (sram0_ce_n !== 1'b1 || sram1_ce_n !== 1'b1 || rgmii_a_tx_ctl !== 1'b0 || rgmii_b_tx_ctl !== 1'b0))
      fail("SRAM enabled or frame sent while clk_mem is in reset");

  task automatic control_write(input logic [7:0] requests);
    host_register_write(REG_CONTROL, {24'b0, requests});
  endtask

  // clk_usb in the middle of a seed: the block is discarded for seed abort, the bridge
  // hunts, reads again in the first clock after the reset and takes a new block after the
  // host's resynchronization. The CONTROL register cannot release a clk_usb reset that it
  // has requested, because the host reaches it only through clk_usb, so the request of
  // clock_reset is held from the testbench.
  task automatic scenario_reset_usb();
    block_entry entry;
    int code;
    int slot;
    longint unsigned consumed;
    int unsigned edges;

    entry = add_block(0, 70, load_case("n20000_m9000_p18"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_SEED_ABORT};
    send_block(entry, default_options());
    host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
    consumed = usb.bytes_to_card;
    host_seed(entry, slot, 64);
    while (usb.bytes_to_card < consumed + 1500)
      #100_000;
    `TB_FORCE(`CARD_CLOCK_RESET.request_reset_usb, 1'b1);
    while (`CARD_CLOCK_RESET.reset_usb !== 1'b1) @(`CARD_WATCHED);
    usb_reset_during();
    #2_000_000;
    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_usb);
    while (`CARD_CLOCK_RESET.reset_usb !== 1'b0) @(`CARD_WATCHED);
    if (usb.to_card.size() == 0)
      fail("no bytes were waiting when clk_usb left reset");
    edges = 0;
    while (usb_oe_n !== 1'b0 && edges < 4) begin
      @(posedge usb_clk);
      edges++;
    end
    if (usb_oe_n !== 1'b0)
      fail("the bridge did not read in the first clocks after its reset");
    else
      $display("first read after the clk_usb reset: OE# low %0d clocks after the release", edges);
    usb_reset_after();
    usb.to_card.delete();
    status_queue.delete();
    host_resynchronize(64'd5_000_000_000);
    wait_outcomes(20.0);

    entry = add_block(0, 71, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(20.0);
  endtask

  // clk_rx_a in the middle of a block: that block has a gap, and a frame that starts in
  // the first clock after the release is taken
  task automatic scenario_reset_rx_a();
    block_entry cut;
    block_entry first;
    ether_frame frames[$];
    ether_frame first_frames[$];
    send_options options = default_options();
    bit zeroized;
    bit done0;
    bit done1;
    bit failure;
    int next = 0;

    cut = add_block(1, 80, load_case("n20000_m9000_p18"), EXPECT_DISCARD);
    cut.discard_codes = '{REPORT_MISSING_FRAME};
    first = add_block(2, 81, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(first, 0);
    host_block(cut, SEED_CHUNK_WORDS_MAX);
    host_block(first, SEED_CHUNK_WORDS_MAX);
    options.frame_words = 32;
    block_frames(cut, options, frames);
    block_frames(first, default_options(), first_frames);
    wait_start(cut, frames, 64'd2_000_000_000);
    wait_start(first, first_frames, 64'd2_000_000_000);
    control_write(8'(1 << CONTROL_RESET_RX_A));
    while (`CARD_CLOCK_RESET.reset_rx_a !== 1'b1 && next < frames.size()) begin
      if (phy_a.send_queue.size() == 0)
        phy_a.send(frames[next++]);
      #100_000;
    end
    if (`CARD_CLOCK_RESET.reset_rx_a !== 1'b1)
      fail("CONTROL did not reset clk_rx_a");
    rx_a_reset_during();
    control_write(8'h00);
    while (`CARD_CLOCK_RESET.reset_rx_a !== 1'b0) @(`CARD_WATCHED);
    phy_a.send_queue.delete();
    phy_a.send(first_frames[0]);
    first.key_sent = 1'b1;
    first.first_frame_time = longint'($time);
    while (next < frames.size())
      phy_a.send(frames[next++]);
    wait_port_a_idle();
    wait_outcomes(20.0);
    read_zeroize_status(zeroized, done0, done1, failure);
    if (zeroized)
      fail("a receive-domain reset alone zeroized the card");
    rx_a_reset_after();
  endtask

  // clk_rx_b during an emission: port B's transmit side does not notice
  task automatic scenario_reset_rx_b();
    block_entry entry = add_block(3, 90, load_case("n20000_m9000_p18"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    while (!entry.emitting && entry.emitted == 0 && longint'($time) < entry.first_frame_time + 64'd20_000_000_000)
      #100_000;
    control_write(8'(1 << CONTROL_RESET_RX_B));
    while (`CARD_CLOCK_RESET.reset_rx_b !== 1'b1) @(`CARD_WATCHED);
    rx_b_reset_during();
    control_write(8'h00);
    wait_outcomes(20.0);
  endtask

  // clk_core while a block runs: a zeroization trigger, no command of the cut job is
  // replayed into the SRAMs, and a register read sent as the reset ends is answered
  task automatic scenario_reset_core();
    block_entry entry;
    logic [31:0] value;
    entry = add_block(0, 100, load_case("n20000_m9000_p18"), EXPECT_NOT_EMITTED);
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    send_block(entry, default_options());
    #300_000_000;
    keep_epoch_before_reset();
    control_write(8'(1 << CONTROL_RESET_CORE));
    while (`CARD_CLOCK_RESET.reset_core !== 1'b1) @(`CARD_WATCHED);
    arm_zeroize_check("clk_core reset request during a job");
    core_reset_during();
    while (`CARD_CLOCK_RESET.reset_core !== 1'b0) @(`CARD_WATCHED);
    host_register_read(REG_KEY_STATUS, value);
    core_reset_after();
    zeroize_and_clear(1'b0);
    old_epoch_after_reset();
    entry = add_block(0, 101, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(20.0);
  endtask

  // clk_mem in mid-traffic is a zeroization trigger. A second memory reset and a loss of
  // the memory PLL's lock interrupt the wipe, which resumes and still ends within 50 ms of
  // the first trigger (first review's R5 and R11).
  longint unsigned first_write_after_release = 0;

  task automatic scenario_reset_mem();
    block_entry entry;
    longint unsigned writes;
    longint unsigned released;

    entry = add_block(0, 110, load_case("n20000_m9000_p18"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_ZEROIZED};
    host_block(entry, SEED_CHUNK_WORDS_MAX);
    send_block(entry, default_options());
    #300_000_000;
    control_write(8'(1 << CONTROL_RESET_MEM));
    while (`CARD_CLOCK_RESET.reset_mem !== 1'b1) @(`CARD_WATCHED);
    arm_zeroize_check("clk_mem reset request during a job");
    mem_reset_during();
    control_write(8'h00);
    while (`CARD_CLOCK_RESET.reset_mem !== 1'b0) @(`CARD_WATCHED);
    released = longint'($time);
    writes = sram0.writes;
    while (sram0.writes == writes && longint'($time) < released + 64'd100_000_000)
      @(posedge sram0_clk);
    $display("first SRAM write %.0f ns after the clk_mem reset ended",
             real'(longint'($time) - released) * 1.0e-3);
    if (sram0.writes == writes)
      fail("no SRAM write within 100 us of the clk_mem reset ending");
    fork
      zeroize_and_clear(1'b0);
      begin
        #8_000_000_000;
        control_write(8'(1 << CONTROL_RESET_MEM));
        #200_000_000;
        control_write(8'h00);
        #8_000_000_000;
        ecp5_sim_control::set_pll_unlocked(125, 1'b1);
        #1_000_000_000;
        ecp5_sim_control::set_pll_unlocked(125, 1'b0);
      end
    join

    entry = add_block(0, 111, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(20.0);
  endtask
`endif

  task automatic run_scenario(input string name);
    bring_up();
    wait_start_wipe();
    case (name)
      "short": scenario_short();
      "segment": scenario_segment();
      "mid": scenario_mid();
      "interleave": scenario_interleave();
      "errors": scenario_errors();
      "parity": scenario_parity();
      "lost-clock": scenario_lost_clock();
      "host-zeroize": scenario_host_zeroize();
      "single": scenario_single();
`ifndef GATE_LEVEL
      "reset-usb": scenario_reset_usb();
      "reset-rx-a": scenario_reset_rx_a();
      "reset-rx-b": scenario_reset_rx_b();
      "reset-core": scenario_reset_core();
      "reset-mem": scenario_reset_mem();
      "start-up": scenario_start_up();
      "zeroize-stores": scenario_zeroize_stores();
      "reference-stall": scenario_reference_stall();
      "wipe-failure": scenario_wipe_failure();
      "reset-core-emission": scenario_reset_core_emission();
      "duplicate-emission": scenario_duplicate_emission();
      "reconfiguration": scenario_reconfiguration();
      "zeroize-unlocked-held": scenario_memory_down(1'b0);
      "zeroize-reset-held": scenario_memory_down(1'b1);
      "fallback-never-locks": scenario_fallback_never_locks();
      "fallback-flapping-lock": scenario_fallback_flapping_lock();
      "fallback-transmit-quiet": scenario_fallback_transmit_quiet();
      "fallback-slow-oscillator": scenario_fallback_slow_oscillator();
      "report-queue-held": scenario_report_queue_held();
      "report-queue-overflow": scenario_report_queue_overflow();
      "drop-port-a": scenario_drop_port_a();
      "drop-reports": scenario_drop_reports();
      "drop-packets": scenario_drop_packets();
      "zeroized-ingest": scenario_zeroized_ingest();
      "reports-host-lost": scenario_reports_host_lost();
      "reports-port-a-lost": scenario_reports_port_a_lost();
      "duplicate-emission-pulse": scenario_duplicate_emission_done(1'b1);
      "duplicate-emission-done": scenario_duplicate_emission_done(1'b0);
      "abort-reset": scenario_abort("reset");
      "abort-zeroize": scenario_abort("zeroize");
      "abort-ingest": scenario_abort("ingest");
      "twelve-limit": scenario_twelve_limit();
      "twelve-one-busy": scenario_twelve_one_busy();
      "twelve-idle-grants": scenario_twelve_idle_grants();
      "twelve-long-idle": scenario_twelve_long_idle();
      "twelve-late-seeds": scenario_twelve_late_seeds();
      "twelve-zeroize": scenario_twelve_zeroize();
      "twelve-wrap": scenario_twelve_wrap();
      "twelve-bad-link": scenario_twelve_bad_link();
      "credit-withdrawal": scenario_credit_withdrawal();
      "usb-clock-stop": scenario_usb_clock_stop();
      "usb-clock-first-access": scenario_usb_clock_first_access();
      "usb-read-yield": scenario_usb_read_yield();
      "fallback-emission": scenario_fallback_emission();
      "fallback-start-up": scenario_fallback_start_up();
      "fallback-slow": scenario_fallback_slow();
      "own-credit-loss": scenario_own_credit_loss();
      "own-credit-ack-loss": scenario_own_credit_ack_loss();
      "reconfiguration-generation": scenario_reconfiguration_generation();
      "parity-consecutive": scenario_parity_consecutive(2, 0);
      "parity-consecutive-three": scenario_parity_consecutive(3, 1);
      "parity-consecutive-wipe": scenario_parity_consecutive_wipe();
      "control-reset-usb": scenario_control_reset_usb();
      "header-hold": scenario_header_hold();
      "source-address": scenario_source_address();
      "read-after-resync": scenario_read_after_resync();
`endif
      "mdio": scenario_mdio();
      "credit-loss": scenario_credit_loss();
      "full-block": scenario_full_block();
      "full-rate": scenario_full_rate();
      default: fail($sformatf("unknown scenario %s", name));
    endcase
  endtask
