  // Twelve links under the grant policy of the key handling manual, section Credits: own
  // credits, shared credits and their withdrawal, generations, and the sender rule.
`ifndef GATE_LEVEL
  localparam logic [15:0] REG_KEYS_ACCEPTED = 16'h1200;
  localparam logic [15:0] REG_LAST_RETIRED = 16'h1214;
  localparam logic [15:0] REG_LINK_STATE = 16'h1218;
  localparam logic [15:0] REG_LINKS_OUTSIDE = 16'h1380;
  localparam int unsigned SHARED_SLOTS = 16 - LINKS;

  // A shared credit given at G is withdrawn when the second tick after G passes, so between
  // one and two ticks after it. The slack covers the credit frames on either side.
  localparam longint unsigned WITHDRAWAL_SLACK = 64'd300_000_000;

  task automatic read_link_register(input logic [15:0] base, input int unsigned link,
                                    output logic [31:0] value);
    host_register_read(base + REG_LINK_STRIDE * 16'(link), value);
  endtask

  // A descriptor that finds the link's own seed slot taken and no shared one free (0x92)
  // is sent again, since seed slots return when their blocks retire.
  int unsigned descriptors_sent_again = 0;

  final
    if (descriptors_sent_again != 0)
      $display("%0d descriptors answered %02h and sent again", descriptors_sent_again, RESULT_NO_SEED_SLOT);

  task automatic describe_retrying(input block_entry entry, input longint unsigned limit_ps,
                                   output int code, output int slot);
    longint unsigned deadline = longint'($time) + limit_ps;
    forever begin
      host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
      if (code != RESULT_NO_SEED_SLOT || longint'($time) > deadline)
        return;
      descriptors_sent_again++;
      #100_000;
    end
  endtask

  // descriptors and seeds in the order in which the card acknowledged the first frames
  task automatic describe_acknowledged(input block_entry blocks[$], input real limit_ms);
    longint unsigned deadline = longint'($time) + longint'(limit_ms * 1.0e9);
    bit              described[longint unsigned];
    foreach (blocks[i])
      if (blocks[i].descriptor_sent)
        described[block_key(blocks[i].link, blocks[i].sequence_number)] = 1'b1;
    while (described.size() < blocks.size() && longint'($time) < deadline) begin
      block_entry next = null;
      int         code;
      int         slot;
      foreach (blocks[i])
        if (blocks[i].key_sent && !described.exists(block_key(blocks[i].link, blocks[i].sequence_number)) &&
            acknowledged_blocks.exists(block_key(blocks[i].link, blocks[i].sequence_number)) &&
            (next == null || blocks[i].first_frame_time < next.first_frame_time))
          next = blocks[i];
      if (next == null) begin
        #200_000;
        continue;
      end
      describe_retrying(next, longint'(deadline - longint'($time)), code, slot);
      described[block_key(next.link, next.sequence_number)] = 1'b1;
      if (code != RESULT_ACCEPTED)
        fail($sformatf("descriptor of %s answered %02h", next.name(), code));
      else
        host_seed(next, slot, SEED_CHUNK_WORDS_MAX);
    end
    if (described.size() < blocks.size())
      fail($sformatf("%0d of %0d blocks described within %.1f ms, %0d started", described.size(), blocks.size(),
                     limit_ms, blocks_started));
  endtask

  task automatic wait_card_credit(input int unsigned link, input longint unsigned limit_ps);
    longint unsigned deadline = longint'($time) + limit_ps;
    bit given = 1'b0;
    while (!given && longint'($time) < deadline) begin
      #100_000;
      if (card_credits != null)
        given = card_credits.credit[link];
    end
    if (!given)
      fail($sformatf("no credit for link %0d within %.3f ms", link, real'(limit_ps) * 1.0e-9));
  endtask

  // The links named bind one block each, whose descriptor is held back, and each then takes
  // a shared credit that it leaves unused.
  task automatic take_shared_credits(input int unsigned links[$], ref block_entry blocks[$],
                                     ref logic [GENERATION_WIDTH-1:0] generation[LINKS],
                                     ref longint unsigned given[LINKS]);
    foreach (links[i]) begin
      block_entry entry = add_block(links[i], 40 + links[i], load_case("n64_m33_p24"), EXPECT_EMIT);
      queue_block(entry, default_options(), null);
      blocks.push_back(entry);
      wait_acknowledged(links[i], entry.sequence_number, 64'd5_000_000_000);
      wait_card_credit(links[i], 64'd5_000_000_000);
      generation[links[i]] = card_credits.generation[links[i]];
      given[links[i]] = credit_given_time[links[i]];
      $display("link %0d holds block %s and a shared credit given at %.3f ms, generation %0d",
               links[i], entry.name(), real'(given[links[i]]) * 1.0e-9, generation[links[i]]);
    end
  endtask

  // waits until each link's generation has left the one given, and checks when it did
  task automatic wait_withdrawals(input int unsigned links[$], input logic [GENERATION_WIDTH-1:0] generation[LINKS],
                                  input longint unsigned given[LINKS], output longint unsigned first_withdrawal);
    longint unsigned deadline = longint'($time) + 2 * TIMER_TICK + 64'd10_000_000_000;
    bit all_left = 1'b0;
    first_withdrawal = 0;
    while (!all_left && longint'($time) < deadline) begin
      #100_000_000;
      all_left = 1'b1;
      foreach (links[i])
        if (card_credits.generation[links[i]] == generation[links[i]])
          all_left = 1'b0;
    end
    foreach (links[i]) begin
      longint unsigned key = generation_key(links[i], generation[links[i]] + 1'b1);
      longint unsigned elapsed;
      if (!generation_seen.exists(key)) begin
        fail($sformatf("link %0d still in generation %0d %.3f ms after its shared credit", links[i],
                       generation[links[i]], real'(longint'($time) - given[links[i]]) * 1.0e-9));
        continue;
      end
      elapsed = generation_seen[key] - given[links[i]];
      if (first_withdrawal == 0 || generation_seen[key] < first_withdrawal)
        first_withdrawal = generation_seen[key];
      $display("link %0d: shared credit withdrawn %.3f ms after it was given, generation %0d at %.3f ms",
               links[i], real'(elapsed) * 1.0e-9, generation[links[i]] + 1'b1,
               real'(generation_seen[key]) * 1.0e-9);
      if (elapsed + WITHDRAWAL_SLACK < TIMER_TICK || elapsed > 2 * TIMER_TICK + WITHDRAWAL_SLACK)
        fail($sformatf("link %0d: shared credit withdrawn %.3f ms after it was given, %.3f to %.3f ms expected",
                       links[i], real'(elapsed) * 1.0e-9, real'(TIMER_TICK) * 1.0e-9,
                       real'(2 * TIMER_TICK) * 1.0e-9));
    end
  endtask

  // All twelve links at their limit, each with more blocks waiting than it has credit.
  // Descriptors follow the acknowledgements.
  task automatic scenario_twelve_limit();
    string           names[$] = '{"n64_m64_p14", "n257_m200_p22", "n64_m33_p24", "n64_m64_ones"};
    int unsigned     per_link = 5;
    longint unsigned start_limit = 64'd10_000_000_000;
    send_options     options = default_options();
    block_entry      blocks[$];

    options.frame_words = 4;
    for (int unsigned k = 0; k < per_link; k++)
      for (int unsigned link = 0; link < LINKS; link++) begin
        block_entry entry = add_block(link, 100 * link + 1 + k, load_case(names[(link + k) % names.size()]),
                                      EXPECT_EMIT);
        apply_output_plant(entry, blocks.size());
        queue_block(entry, options, null);
        blocks.push_back(entry);
      end
    describe_acknowledged(blocks, 40.0);
    wait_outcomes(20.0);

    for (int unsigned link = 0; link < LINKS; link++) begin
      $display("link %0d: %0d blocks, longest wait at the head of its queue %.1f us, %s", link, per_link,
               real'(longest_start_wait[link]) * 1.0e-6,
               credit_limited[link] ? "held back by its credit" : "never held back");
      if (!credit_limited[link])
        fail($sformatf("link %0d was never held back by its credit", link));
      if (longest_start_wait[link] > start_limit)
        fail($sformatf("link %0d waited %.1f us for a credit, limit %.1f us", link,
                       real'(longest_start_wait[link]) * 1.0e-6, real'(start_limit) * 1.0e-6));
    end
    if (awaited.size() != 0 || refused_first_frames != 0 || refused_left_generation != 0)
      fail($sformatf("%0d first frames not acknowledged, %0d refused", awaited.size(),
                     refused_first_frames + refused_left_generation));
  endtask

  // One link busy and eleven idle. With its descriptors held back the busy link binds its
  // own key slot and every shared one, and its next block waits for a slot.
  task automatic scenario_twelve_one_busy();
    int unsigned busy = 9;
    int unsigned idle_checked[$] = '{0, 8, 11};
    block_entry  blocks[$];
    logic [31:0] value;

    for (int unsigned k = 0; k < SHARED_SLOTS + 2; k++) begin
      block_entry entry = add_block(busy, 900 + k, load_case(k % 2 ? "n64_m33_p24" : "n257_m200_p22"),
                                    EXPECT_EMIT);
      apply_output_plant(entry, k);
      queue_block(entry, default_options(), null);
      blocks.push_back(entry);
    end
    wait_acknowledged(busy, 900 + SHARED_SLOTS, 64'd5_000_000_000);
    #(2 * CREDIT_REFRESH);

    read_link_register(REG_LINK_STATE, busy, value);
    $display("link %0d: LINK_STATE %h, %0d key slots, credit %0d, acknowledged %0d", busy, value, value[6:2],
             value[1], card_credits.acknowledged(busy));
    if (value[6:2] != 5'(1 + SHARED_SLOTS))
      fail($sformatf("link %0d holds %0d key slots, %0d expected", busy, value[6:2], 1 + SHARED_SLOTS));
    if (value[1] || credit_table[busy] != 0)
      fail($sformatf("link %0d has a credit with every shared key slot bound", busy));
    if (blocks[SHARED_SLOTS + 1].key_sent)
      fail($sformatf("block %s started with no key slot free", blocks[SHARED_SLOTS + 1].name()));
    foreach (credit_table[i])
      if (i != busy && credit_table[i] != 1)
        fail($sformatf("idle link %0d has credit %0d, its own expected", i, credit_table[i]));
    foreach (idle_checked[i]) begin
      read_link_register(REG_LINK_STATE, idle_checked[i], value);
      if (value[6:2] != 0 || !value[1])
        fail($sformatf("idle link %0d: LINK_STATE %h, no key slot and a credit expected", idle_checked[i], value));
    end

    describe_acknowledged(blocks, 20.0);
    wait_outcomes(20.0);
  endtask

  // Links 0 to 3 take the four shared credits and go idle, and link 7 then binds a block and
  // waits. Within two ticks the idle links' credits are withdrawn, their generations advance,
  // and link 7 gets a shared credit and binds its next block.
  task automatic scenario_twelve_idle_grants();
    int unsigned                 idle_links[$] = '{0, 1, 2, 3};
    int unsigned                 busy = 7;
    block_entry                  blocks[$];
    block_entry                  busy_blocks[$];
    logic [GENERATION_WIDTH-1:0] generation[LINKS];
    longint unsigned             given[LINKS];
    longint unsigned             withdrawn;
    logic [31:0]                 value;

    waiting_limit = 2 * TIMER_TICK + 64'd20_000_000_000;
    take_shared_credits(idle_links, blocks, generation, given);

    for (int unsigned k = 0; k < 3; k++) begin
      block_entry entry = add_block(busy, 700 + k, load_case("n257_m200_p22"), EXPECT_EMIT);
      apply_output_plant(entry, k);
      queue_block(entry, default_options(), null);
      busy_blocks.push_back(entry);
    end
    wait_acknowledged(busy, 700, 64'd5_000_000_000);
    #(2 * CREDIT_REFRESH);
    if (credit_table[busy] != 0 || busy_blocks[1].key_sent)
      fail($sformatf("link %0d got a credit while the idle links held every shared one", busy));

    wait_withdrawals(idle_links, generation, given, withdrawn);
    wait_acknowledged(busy, 701, 64'd5_000_000_000);
    $display("block %s started %.3f ms after the first withdrawal", busy_blocks[1].name(),
             (real'(busy_blocks[1].first_frame_time) - real'(withdrawn)) * 1.0e-9);
    if (busy_blocks[1].key_sent && busy_blocks[1].first_frame_time + WITHDRAWAL_SLACK < withdrawn)
      fail($sformatf("block %s started before any shared credit was withdrawn", busy_blocks[1].name()));
    read_link_register(REG_LINK_STATE, busy, value);
    $display("link %0d: LINK_STATE %h, %0d key slots", busy, value, value[6:2]);
    if (value[6:2] < 2)
      fail($sformatf("link %0d holds %0d key slots after the withdrawal, 2 or more expected", busy, value[6:2]));
    if (generation_sends_again != 0)
      fail($sformatf("%0d blocks sent again, though each idle link's block was acknowledged",
                     generation_sends_again));

    foreach (busy_blocks[i])
      blocks.push_back(busy_blocks[i]);
    describe_acknowledged(blocks, 20.0);
    wait_outcomes(20.0);
  endtask

  // Link 10 stays idle for two ticks while the shared credits of links 0 to 3 are withdrawn.
  // Its own credit is in every credit frame, its generation stays, and a block that it
  // starts then is acknowledged at once.
  task automatic scenario_twelve_long_idle();
    int unsigned                 idle_links[$] = '{0, 1, 2, 3};
    int unsigned                 quiet = 10;
    block_entry                  blocks[$];
    block_entry                  entry;
    logic [GENERATION_WIDTH-1:0] generation[LINKS];
    longint unsigned             given[LINKS];
    longint unsigned             withdrawn;
    longint unsigned             queued;
    int unsigned                 losses;
    logic [GENERATION_WIDTH-1:0] quiet_generation;
    logic [31:0]                 value;

    waiting_limit = 2 * TIMER_TICK + 64'd20_000_000_000;
    quiet_generation = card_credits.generation[quiet];
    losses = credit_losses[quiet];
    take_shared_credits(idle_links, blocks, generation, given);
    wait_withdrawals(idle_links, generation, given, withdrawn);
    #(2 * CREDIT_REFRESH);

    read_link_register(REG_LINK_STATE, quiet, value);
    $display("link %0d after %.3f ms idle: LINK_STATE %h, generation %0d, credit lost %0d times", quiet,
             now_ms(), value, card_credits.generation[quiet], credit_losses[quiet] - losses);
    if (!value[1] || value[6:2] != 0 || credit_losses[quiet] != losses || !card_credits.credit[quiet])
      fail($sformatf("link %0d lost its own credit while idle", quiet));
    if (card_credits.generation[quiet] != quiet_generation)
      fail($sformatf("link %0d generation %0d after its idle time, %0d before", quiet,
                     card_credits.generation[quiet], quiet_generation));

    entry = add_block(quiet, 1000, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    queued = longint'($time);
    queue_block(entry, default_options(), null);
    wait_acknowledged(quiet, 1000, 64'd1_000_000_000);
    $display("block %s started %.1f us after it was queued", entry.name(),
             real'(entry.first_frame_time - queued) * 1.0e-6);
    if (!entry.key_sent || entry.first_frame_time > queued + 64'd10_000_000)
      fail($sformatf("block %s did not start at once on the link's own credit", entry.name()));
    blocks.push_back(entry);
    describe_acknowledged(blocks, 20.0);
    wait_outcomes(20.0);
  endtask

  // Late seeds on links 2, 6 and 10 at once. Their first blocks hold their own key and seed
  // slots while later blocks of the same links run, the shared seed slots run out for a
  // further descriptor, and the three seeds then arrive together.
  task automatic scenario_twelve_late_seeds();
    int unsigned late_links[$] = '{2, 6, 10};
    block_entry  first[$];
    block_entry  second[$];
    int          first_slots[$];
    int          second_slots[$];
    block_entry  third;
    block_entry  refused;
    block_entry  others[$];
    int          third_slot;
    int          code;
    int          slot;
    longint unsigned deadline;
    bit          all_done;

    foreach (late_links[i]) begin
      block_entry entry = add_block(late_links[i], 10 * late_links[i] + 1, load_case("n257_m200_p22"),
                                    EXPECT_EMIT);
      apply_output_plant(entry, i);
      send_block(entry, default_options());
      host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
      if (code != RESULT_ACCEPTED)
        fail($sformatf("descriptor of %s answered %02h", entry.name(), code));
      first.push_back(entry);
      first_slots.push_back(slot);
    end

    // three of the four shared seed slots, then the last, then none
    foreach (late_links[i]) begin
      block_entry entry = add_block(late_links[i], 10 * late_links[i] + 2, load_case("n64_m33_p24"), EXPECT_EMIT);
      host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
      if (code != RESULT_ACCEPTED)
        fail($sformatf("descriptor of %s answered %02h", entry.name(), code));
      second.push_back(entry);
      second_slots.push_back(slot);
    end
    third = add_block(2, 23, load_case("n64_m64_p14"), EXPECT_EMIT);
    host_descriptor(third, factor_for(third.source.n, third.source.m), code, third_slot);
    if (code != RESULT_ACCEPTED)
      fail($sformatf("descriptor of %s answered %02h with a shared seed slot free", third.name(), code));
    refused = add_block(6, 63, load_case("n64_m64_ones"), EXPECT_EMIT);
    host_descriptor(refused, factor_for(refused.source.n, refused.source.m), code, slot);
    if (code != RESULT_NO_SEED_SLOT)
      fail($sformatf("descriptor of %s answered %02h with every shared seed slot taken, %02h expected",
                     refused.name(), code, RESULT_NO_SEED_SLOT));

    // the later blocks run while the first ones wait, beside blocks of the other links
    for (int unsigned link = 0; link < LINKS; link++)
      if (link != 2 && link != 6 && link != 10) begin
        block_entry entry = add_block(link, 200 + link, load_case("n64_m64_p14"), EXPECT_EMIT);
        queue_block(entry, default_options(), null);
        others.push_back(entry);
      end
    foreach (second[i]) begin
      host_seed(second[i], second_slots[i], SEED_CHUNK_WORDS_MAX);
      send_block(second[i], default_options());
    end
    host_seed(third, third_slot, SEED_CHUNK_WORDS_MAX);
    send_block(third, default_options());
    describe_acknowledged(others, 20.0);
    deadline = longint'($time) + 64'd20_000_000_000;
    do begin
      #1_000_000;
      all_done = third.emitted != 0;
      foreach (second[i])
        all_done &= second[i].emitted != 0;
    end while (!all_done && longint'($time) < deadline);
    if (!all_done)
      fail("the later blocks of links 2, 6 and 10 were not emitted while the first ones waited for seeds");
    foreach (first[i])
      if (first[i].emitted != 0 || first[i].host_reports != 0)
        fail($sformatf("block %s ended before its seed was sent", first[i].name()));

    // the refused block is described again once shared seed slots are free
    host_block(refused, SEED_CHUNK_WORDS_MAX);
    send_block(refused, default_options());

    // the three late seeds together
    foreach (first[i])
      host_seed(first[i], first_slots[i], SEED_CHUNK_WORDS_MAX);
    wait_outcomes(20.0);
  endtask

  // Sequences of links 8 to 11 cross 2^32 - 1 to 0. Block 2^32 - 1 of link 10 waits for its
  // seed while blocks 0 and 1 retire, and a descriptor behind the last retired block of link 8
  // is stale.
  task automatic scenario_twelve_wrap();
    block_entry  blocks[$];
    block_entry  late = null;
    block_entry  after_late = null;
    int          late_slot = -1;
    int          code;
    int          slot;
    logic [31:0] value;
    longint unsigned deadline;

    for (int unsigned link = 8; link < LINKS; link++) begin
      logic [31:0] first = 32'hFFFF_FFFE - 32'(link - 8);
      for (int unsigned k = 0; k < 4 + link - 8; k++) begin
        block_entry entry = add_block(link, first + k, load_case(k % 2 ? "n64_m33_p24" : "n257_m200_p22"),
                                      EXPECT_EMIT);
        apply_output_plant(entry, blocks.size());
        queue_block(entry, default_options(), null);
        if (link == 10 && first + k == 32'hFFFF_FFFF)
          late = entry;
        else begin
          if (link == 10 && first + k == 32'd1)
            after_late = entry;
          blocks.push_back(entry);
        end
      end
    end

    deadline = longint'($time) + 64'd10_000_000_000;
    while (!acknowledged_blocks.exists(block_key(late.link, late.sequence_number)) && longint'($time) < deadline)
      #200_000;
    describe_retrying(late, 64'd10_000_000_000, code, late_slot);
    if (code != RESULT_ACCEPTED)
      fail($sformatf("descriptor of %s answered %02h", late.name(), code));
    describe_acknowledged(blocks, 30.0);
    deadline = longint'($time) + 64'd20_000_000_000;
    while (after_late.emitted == 0 && longint'($time) < deadline)
      #1_000_000;
    if (after_late.emitted == 0 || late.emitted != 0)
      fail($sformatf("block %s did not retire ahead of %s, which waited for its seed", after_late.name(),
                     late.name()));
    host_seed(late, late_slot, SEED_CHUNK_WORDS_MAX);
    wait_outcomes(20.0);

    late = find_block(8, 32'hFFFF_FFFF);
    host_descriptor(late, factor_for(late.source.n, late.source.m), code, slot);
    if (code != RESULT_STALE)
      fail($sformatf("descriptor of (8, %0d) after (8, 1) retired answered %02h, %02h expected",
                     32'hFFFF_FFFF, code, RESULT_STALE));
    for (int unsigned link = 8; link < LINKS; link++) begin
      logic [31:0] acknowledged;
      read_link_register(REG_ACKNOWLEDGED, link, acknowledged);
      read_link_register(REG_LAST_RETIRED, link, value);
      $display("link %0d: ACKNOWLEDGED %0d, LAST_RETIRED %0d, grant %0d", link, acknowledged, value,
               card_credits.grant[link]);
      if (acknowledged != 32'd1 || value != 32'd1)
        fail($sformatf("link %0d: ACKNOWLEDGED %0d and LAST_RETIRED %0d, 1 expected", link, acknowledged, value));
    end
  endtask

  // Key frames, descriptors and seed chunks of links 12 to 15, outside the link count, and
  // their registers. Link 11 works.
  task automatic scenario_twelve_bad_link();
    logic [31:0]     header_errors = card.key_receiver.frames_header_error;
    block_entry      probes[$];
    block_entry      entry;
    int              frames_sent = 0;
    int              code;
    int              slot;
    int              seed_reports;
    logic [31:0]     value;
    longint unsigned deadline;

    for (int unsigned link = LINKS; link < 16; link++) begin
      ether_frame frames[$];
      entry = add_block(link, 5, load_case("n64_m33_p24"), EXPECT_NOT_EMITTED);
      block_frames(entry, default_options(), frames);
      foreach (frames[i])
        phy_a.send(frames[i]);
      frames_sent += frames.size();
      probes.push_back(entry);
    end
    wait_port_a_idle();
    #(2 * CREDIT_REFRESH);
    $display("frames_header_error %0d after %0d frames of links %0d to 15", 
             card.key_receiver.frames_header_error - header_errors, frames_sent, LINKS);
    if (card.key_receiver.frames_header_error - header_errors != 32'(frames_sent))
      fail($sformatf("frames_header_error rose by %0d for %0d frames of links %0d to 15",
                     card.key_receiver.frames_header_error - header_errors, frames_sent, LINKS));

    // The command executor answers a link outside the count itself, ahead of key_control.
    // +plant=bad-link-code expects key_control's 0x95 instead.
    foreach (probes[i]) begin
      int expected = plant == "bad-link-code" ? RESULT_BAD_LINK : 8'hC0;
      host_descriptor(probes[i], factor_for(probes[i].source.n, probes[i].source.m), code, slot);
      if (code != expected)
        fail($sformatf("descriptor of %s answered %02h, %02h expected", probes[i].name(), code, expected));
    end
    seed_reports = seed_report_queue.size();
    foreach (probes[i])
      host_seed(probes[i], i, SEED_CHUNK_WORDS_MAX);
    deadline = longint'($time) + 64'd2_000_000_000;
    while (seed_report_queue.size() < seed_reports + probes.size() && longint'($time) < deadline)
      #1_000_000;
    for (int i = seed_reports; i < seed_report_queue.size(); i++)
      if (seed_report_queue[i].link < LINKS || seed_report_queue[i].code != 8'hD0)
        fail($sformatf("seed report %02h for (%0d, %0d), 0xD0 expected for a link outside the count",
                       seed_report_queue[i].code, seed_report_queue[i].link, seed_report_queue[i].sequence_number));
    if (seed_report_queue.size() != seed_reports + probes.size())
      fail($sformatf("%0d seed reports for %0d seed chunks of links %0d to 15",
                     seed_report_queue.size() - seed_reports, probes.size(), LINKS));

    for (int unsigned address = 32'(REG_LINKS_OUTSIDE); address < 32'h1400; address += 4) begin
      host_register_read(16'(address), value);
      if (value != 0)
        fail($sformatf("register %04h of a link outside the count reads %h", address, value));
    end
    read_link_register(REG_LINK_STATE, LINKS - 1, value);
    if (!value[1] || value[6:2] != 0)
      fail($sformatf("link %0d: LINK_STATE %h, its own credit expected", LINKS - 1, value));

    entry = add_block(LINKS - 1, 6, load_case("n64_m33_p24"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b1, default_options());
    wait_outcomes(20.0);
    read_link_register(REG_KEYS_ACCEPTED, LINKS - 1, value);
    if (value != 1)
      fail($sformatf("link %0d: KEYS_ACCEPTED %0d, 1 expected", LINKS - 1, value));
    foreach (probes[i])
      if (probes[i].host_reports + probes[i].host_accepted + probes[i].port_a_reports + probes[i].port_a_accepted != 0)
        fail($sformatf("block %s of a link outside the count reported", probes[i].name()));
    if (host_unmatched_reports + unmatched_port_a_reports != 0)
      fail($sformatf("%0d reports of blocks this run did not offer", host_unmatched_reports + unmatched_port_a_reports));
  endtask

  // A host zeroize with every key slot bound, one block on each link and a second on links
  // 0 to 3. Every bound block is discarded and reported, every credit withdrawn, and every
  // generation advances by one. Blocks after the clear carry the new generation.
  task automatic scenario_twelve_zeroize();
    block_entry                  blocks[$];
    logic [GENERATION_WIDTH-1:0] generation[LINKS];
    logic [31:0]                 value;
    longint unsigned             deadline;
    bit                          all_credits;
    int                          code;
    int                          slot;

    // Links 0 to 3 bind first and each takes a shared credit, which binds its second block.
    // The other links then find the shared slots bound and hold no unused shared credit.
    for (int unsigned round = 0; round < 3; round++)
      for (int unsigned link = (round < 2 ? 0 : SHARED_SLOTS); link < (round < 2 ? SHARED_SLOTS : LINKS); link++) begin
        logic [31:0] sequence_number = 300 + (round == 1);
        block_entry entry = add_block(link, sequence_number, load_case(link % 2 ? "n64_m33_p24" : "n257_m200_p22"),
                                      EXPECT_DISCARD);
        entry.discard_codes = '{REPORT_ZEROIZED};
        queue_block(entry, default_options(), null);
        blocks.push_back(entry);
        wait_acknowledged(link, sequence_number, 64'd5_000_000_000);
        if (round == 0)
          wait_card_credit(link, 64'd5_000_000_000);
      end
    for (int unsigned link = 0; link < LINKS; link += 2) begin
      host_descriptor(find_block(link, 300), factor_for(find_block(link, 300).source.n,
                      find_block(link, 300).source.m), code, slot);
      if (code != RESULT_ACCEPTED)
        fail($sformatf("descriptor of (%0d, 300) answered %02h", link, code));
    end
    #(2 * CREDIT_REFRESH);
    host_register_read(REG_KEY_STATUS, value);
    if (value[12:8] != 0)
      fail($sformatf("KEY_STATUS %h: %0d key slots free, all bound expected", value, value[12:8]));
    for (int unsigned link = 0; link < LINKS; link++)
      generation[link] = card_credits.generation[link];

    host_zeroize();
    arm_zeroize_check("host zeroize with twelve links bound");
    zeroize_and_clear(1'b0);

    if (last_zeroized_credits == null)
      fail("no credit frame while zeroized");
    else
      for (int unsigned link = 0; link < LINKS; link++)
        if (last_zeroized_credits.generation[link] != generation[link] + 1'b1)
          fail($sformatf("link %0d generation %0d while zeroized, %0d before", link,
                         last_zeroized_credits.generation[link], generation[link]));
    deadline = longint'($time) + 64'd5_000_000_000;
    do begin
      #100_000;
      all_credits = 1'b1;
      foreach (credit_table[i])
        all_credits &= credit_table[i] == 1;
    end while (!all_credits && longint'($time) < deadline);
    if (!all_credits)
      fail("not every link has its credit again 5 ms after the clear");
    for (int unsigned link = 0; link < LINKS; link++)
      if (card_credits.generation[link] != generation[link] + 1'b1)
        fail($sformatf("link %0d generation %0d after the clear, %0d before the zeroization", link,
                       card_credits.generation[link], generation[link]));

    blocks.delete();
    for (int unsigned link = 0; link < LINKS; link++) begin
      block_entry entry = add_block(link, link < SHARED_SLOTS ? 302 : 301,
                                    load_case(link % 2 ? "n64_m64_p14" : "n64_m33_p24"), EXPECT_EMIT);
      apply_output_plant(entry, link);
      queue_block(entry, default_options(), null);
      blocks.push_back(entry);
    end
    describe_acknowledged(blocks, 20.0);
    wait_outcomes(20.0);
  endtask

  // Link 5 holds a block waiting for its seed and starts its next block on a shared credit,
  // whose first frame is held back until the card has withdrawn that credit, while credit
  // frames are lost, delayed and repeated on their way to the sender. The sender hears of
  // the new generation only after the frame has left. The frame is refused by its tag. The
  // link gets no credit while it holds its slot, and its own credit once the waiting block
  // is described, emitted and its slot freed. The refused block is then sent again and
  // emitted once. PLANT=withdrawal-regrant expects a shared credit in the next grant pass.
  localparam longint unsigned PASSED_OVER_TIME = 64'd20_000_000_000;

  task automatic scenario_credit_withdrawal();
    int unsigned                 link = 5;
    int unsigned                 links[$] = '{5};
    block_entry                  blocks[$];
    block_entry                  held;
    block_entry                  waited_on[$];
    logic [GENERATION_WIDTH-1:0] generation[LINKS];
    longint unsigned             given[LINKS];
    longint unsigned             withdrawn;
    longint unsigned             deadline;
    longint unsigned             freed;
    bit                          credit_again;
    bit                          regranted;

    credit_loss = 1'b1;
    waiting_limit = 2 * TIMER_TICK + 64'd20_000_000_000;
    take_shared_credits(links, blocks, generation, given);

    held_link = int'(link);
    held = add_block(link, 46, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(held, 0);
    queue_block(held, default_options(), null);
    blocks.push_back(held);
    deadline = longint'($time) + 64'd20_000_000_000;
    while (!held.key_sent && longint'($time) < deadline)
      #100_000;
    if (!held.key_sent)
      fail($sformatf("block %s not started on its shared credit", held.name()));
    if (sender_credits.generation[link] != generation[link])
      fail($sformatf("block %s started under generation %0d, the card's %0d", held.name(),
                     sender_credits.generation[link], generation[link]));
    sender_deaf = 1'b1;

    wait_withdrawals(links, generation, given, withdrawn);
    credit_again = card_credits.credit[link];
    $display("first frame of %s sent under generation %0d at %.3f ms, the card in generation %0d with credit %0d",
             held.name(), generation[link], now_ms(), card_credits.generation[link], credit_again);
    held_link = -1;
    #1_000_000;
    wait_port_a_idle();
    #(2 * CREDIT_REFRESH);
    if (card_credits.acknowledged(link) != 32'd45 ||
        held.port_a_accepted + held.port_a_reports + held.host_accepted + held.host_reports != 0)
      fail($sformatf("block %s acknowledged or reported under a generation that the card had left (acknowledged %0d)",
                     held.name(), card_credits.acknowledged(link)));
    if (refused_left_generation != 1)
      fail($sformatf("%0d first frames refused under a left generation, 1 expected", refused_left_generation));

    // passed over while it holds its slot
    while (longint'($time) < withdrawn + PASSED_OVER_TIME)
      #1_000_000;
    regranted = card_credits.credit[link] || credit_given_time[link] >= withdrawn;
    $display("link %0d %.3f ms after the withdrawal: credit %0d, generation %0d, last credit given at %.3f ms",
             link, real'(longint'($time) - withdrawn) * 1.0e-9, card_credits.credit[link],
             card_credits.generation[link], real'(credit_given_time[link]) * 1.0e-9);
    if (plant == "withdrawal-regrant" ? !regranted : regranted)
      fail($sformatf("link %0d %0s a credit after its withdrawal while it holds its key slot and none is freed",
                     link, regranted ? "given" : "not given"));

    // its own credit once the waiting block has retired
    waited_on.push_back(blocks[0]);
    describe_acknowledged(waited_on, 20.0);
    deadline = longint'($time) + 64'd20_000_000_000;
    while (blocks[0].port_a_reports + blocks[0].host_reports == 0 && longint'($time) < deadline)
      #100_000;
    freed = longint'($time);
    if (blocks[0].emitted != 1)
      fail($sformatf("block %s emitted %0d times before the credit check", blocks[0].name(), blocks[0].emitted));
    deadline = freed + 2 * CREDIT_REFRESH + 64'd1_000_000_000;
    while (!card_credits.credit[link] && longint'($time) < deadline)
      #100_000;
    $display("block %s reported at %.3f ms, link %0d credit %0d at %.3f ms (generation %0d)", blocks[0].name(),
             real'(freed) * 1.0e-9, link, card_credits.credit[link], real'(credit_given_time[link]) * 1.0e-9,
             card_credits.generation[link]);
    if (!card_credits.credit[link])
      fail($sformatf("link %0d has no credit %.3f ms after its key slot was freed", link,
                     real'(longint'($time) - freed) * 1.0e-9));

    sender_hear();
    wait_acknowledged(link, 46, 64'd10_000_000_000);
    if (generation_sends_again != 1)
      fail($sformatf("%0d blocks sent again for a new generation, 1 expected", generation_sends_again));
    describe_acknowledged(blocks, 20.0);
    wait_outcomes(20.0);
    #(CREDIT_REFRESH + ACKNOWLEDGE_WINDOW);
    credit_loss = 1'b0;
    $display("credit frames: %0d from the card, %0d dropped, %0d delayed, %0d repeated, %0d replayed, %0d link words of an older generation ignored",
             lossy_frames, frames_dropped, frames_delayed, frames_repeated, frames_replayed, older_generation_words);
    if (frames_dropped == 0 || frames_delayed == 0 || frames_repeated == 0 || frames_replayed == 0)
      fail("the credit frames were not all dropped, delayed, repeated and replayed at least once");
    if (awaited.size() != 0)
      fail($sformatf("%0d first frames not acknowledged", awaited.size()));
    if (held.emitted != 1)
      fail($sformatf("block %s emitted %0d times, once expected", held.name(), held.emitted));
  endtask
`endif
