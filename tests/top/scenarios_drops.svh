  // drop counts read from the host, and key frames that reach a zeroized card

`ifndef GATE_LEVEL
  localparam logic [15:0] REG_REPORTS_DROPPED = 16'hFF1C;
  localparam logic [15:0] REG_PACKETS_DROPPED = 16'hFF20;
  localparam logic [15:0] REG_PORT_A_REPORTS_DROPPED = 16'hFF24;

  // What each path keeps while nothing leaves it. The bridge keeps its report queue of 64,
  // the 16 entries of the message crossing and the message held by the response builder.
  // The packet buffer holds 2,048 words with one kept free, and a packet takes one word for
  // its header and one for each four payload bytes.
  localparam int unsigned DROP_PORT_A_KEPT = 64;
  localparam int unsigned DROP_HOST_KEPT = 64 + 16 + 1;
  localparam int unsigned DROP_BUFFER_ROOM = 2048 - 1;

  localparam int DROP_REPORTS = 0;
  localparam int DROP_PACKETS = 1;
  localparam int DROP_PORT_A = 2;

  // the counts that the host must read, modulo 2^16
  int unsigned drop_expected[3] = '{0, 0, 0};

  // Every count read against its expected value. PLANT=off-by-one expects each count one
  // higher, and PLANT=drop-address reads each at the address of the register after it.
  task automatic check_drop_counts(input string when);
    string       names[3] = '{"REPORTS_DROPPED", "PACKETS_DROPPED", "PORT_A_REPORTS_DROPPED"};
    logic [15:0] addresses[3] = '{REG_REPORTS_DROPPED, REG_PACKETS_DROPPED, REG_PORT_A_REPORTS_DROPPED};
    logic [31:0] value;
    logic [15:0] expected;
    for (int i = 0; i < 3; i++) begin
      expected = 16'(drop_expected[i] + (plant == "off-by-one" ? 1 : 0));
      host_register_read(addresses[i] + (plant == "drop-address" ? 16'h0004 : 16'h0000), value);
      $display("%s: %s reads %0d (%h), %0d expected", when, names[i], value[15:0], value, expected);
      if (value[15:0] !== expected)
        fail($sformatf("%s: %s reads %0d, %0d expected", when, names[i], value[15:0], expected));
    end
  endtask

  // A new block at offset 32 holds no slot and is retired as a missing frame, one report
  // each, on links first_link to first_link + 3 in turn.
  function automatic void send_missing_frames(input int unsigned first_link, input int unsigned first_sequence,
                                              input int unsigned count);
    block_case source = load_case("n64_m33_p24");
    for (int unsigned i = 0; i < count; i++) begin
      key_frame   fields = new;
      ether_frame frames[$];
      block_entry entry = add_block(first_link + i % 4, first_sequence + i / 4, source, EXPECT_NOT_EMITTED);
      fields.link = entry.link;
      fields.sequence_number = entry.sequence_number;
      fields.offset = 32;
      fields.block_bits = 64;
      fields.final_frame = 1'b1;
      fields.words.push_back(32'h0);
      fields.block_crc = 32'h0;
      frames.push_back(key_data_frame(fields));
      tag_frames(frames, sender_epoch_tag());
      phy_a.send(frames[0]);
    end
  endfunction

  // reports of missing frames among those made, one more with PLANT=drop-made
  function automatic int unsigned missing_frame_reports(input report_record made[$]);
    int unsigned count = plant == "drop-made" ? 1 : 0;
    foreach (made[i])
      count += made[i].code == 8'(REPORT_MISSING_FRAME);
    return count;
  endfunction

  function automatic int unsigned dropped_beyond(input int unsigned made, input int unsigned kept);
    return made > kept ? made - kept : 0;
  endfunction

  // The counts have no reset. clk_usb is held from the testbench, because CONTROL cannot
  // release a clk_usb reset, and the host then resynchronizes. clk_core is reset through
  // CONTROL, which also zeroizes the card. The scenario ends with the wipe still running.
  task automatic drop_counts_through_resets();
    `TB_FORCE(`CARD_CLOCK_RESET.request_reset_usb, 1'b1);
    while (`CARD_CLOCK_RESET.reset_usb !== 1'b1) @(`CARD_WATCHED);
    #2_000_000;
    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_usb);
    while (`CARD_CLOCK_RESET.reset_usb !== 1'b0) @(`CARD_WATCHED);
    status_queue.delete();
    host_resynchronize(64'd5_000_000_000);
    check_drop_counts("after the clk_usb reset");

    control_write(8'(1 << CONTROL_RESET_CORE));
    while (`CARD_CLOCK_RESET.reset_core !== 1'b1) @(`CARD_WATCHED);
    while (`CARD_CLOCK_RESET.reset_core !== 1'b0) @(`CARD_WATCHED);
    check_drop_counts("after the clk_core reset");
  endtask

  // Port A's queue overflows with clk_mem held in reset through clock_reset's request alone,
  // so that the card stays in service: 80 reports are made, the queue keeps the first 64
  // and 16 are counted. PLANT=drop-no-hold leaves clk_mem running, PLANT=drop-made takes one
  // report more as made, and PLANT=report-swap swaps the first two reports of each path.
  task automatic scenario_drop_port_a();
    report_record made[$];
    int unsigned  made_count;
    int           made_mark;
    int           host_mark;
    int           port_mark;
    longint unsigned deadline;

    watch_made_reports();
    check_drop_counts("at configuration");
    wait_port_a_idle();
    #100_000_000;
    made_mark = made_report_order.size();
    host_mark = host_report_order.size();
    port_mark = port_a_report_order.size();
    if (plant != "drop-no-hold") begin
      port_a_cut_deadline = longint'($time) + 64'd5_000_000;
      fork
        take_cut_port_a_frame(phy_a.frames_received);
      join_none
      `TB_FORCE(`CARD_CLOCK_RESET.request_reset_mem, 1'b1);
      while (`CARD_CLOCK_RESET.reset_mem !== 1'b1) @(`CARD_WATCHED);
      #10_000_000;
    end

    send_missing_frames(4, 200, 80);
    deadline = longint'($time) + 64'd2_000_000_000;
    while (host_report_order.size() - host_mark < 80 && longint'($time) < deadline)
      #10_000_000;
    #100_000_000;
    made = reports_from(made_report_order, made_mark);
    made_count = missing_frame_reports(made);
    $display("clk_mem held: %0d reports made, %0d delivered to the host, %0d on port A", made_count,
             host_report_order.size() - host_mark, port_a_report_order.size() - port_mark);
    if (made_count != 80 || made.size() != 80)
      fail($sformatf("%0d reports made for the 80 frames, %0d of them for a missing frame", made.size(), made_count));
    compare_reports("host with clk_mem held", reports_from(host_report_order, host_mark), made, made.size());
    drop_expected[DROP_PORT_A] += dropped_beyond(made_count, DROP_PORT_A_KEPT);
    check_drop_counts("clk_mem held");

    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_mem);
    deadline = longint'($time) + 64'd2_000_000_000;
    while (port_a_report_order.size() - port_mark < DROP_PORT_A_KEPT && longint'($time) < deadline)
      #10_000_000;
    #500_000_000;
    compare_reports("port A after clk_mem returned", reports_from(port_a_report_order, port_mark), made,
                    made_count < DROP_PORT_A_KEPT ? made_count : DROP_PORT_A_KEPT);
    check_drop_counts("after clk_mem returned");
    drop_counts_through_resets();
  endtask

  // The host stops reading the FIFO chip (TXE# held high) while 100 reports are made. The
  // bridge keeps the first 81 and counts 19, and port A, which keeps up, sends all 100.
  // PLANT=drop-no-hold keeps the host reading, PLANT=drop-made takes one report more as
  // made, and PLANT=report-swap swaps the first two reports of each path.
  task automatic scenario_drop_reports();
    report_record made[$];
    int unsigned  made_count;
    int           made_mark;
    int           host_mark;
    int           port_mark;
    int unsigned  during;
    longint unsigned deadline;

    watch_made_reports();
    check_drop_counts("at configuration");
    wait_port_a_idle();
    #100_000_000;
    made_mark = made_report_order.size();
    host_mark = host_report_order.size();
    port_mark = port_a_report_order.size();
    if (plant != "drop-no-hold") begin
      usb.host_stall_period = 1;
      usb.host_stall_cycles = 1;
    end
    #20_000_000;

    send_missing_frames(4, 300, 100);
    deadline = longint'($time) + 64'd2_000_000_000;
    while (made_report_order.size() - made_mark < 100 && longint'($time) < deadline)
      #10_000_000;
    #200_000_000;
    made = reports_from(made_report_order, made_mark);
    made_count = missing_frame_reports(made);
    during = host_report_order.size() - host_mark;
    $display("host away: %0d reports made, %0d delivered to the host, %0d on port A", made_count, during,
             port_a_report_order.size() - port_mark);
    if (made_count != 100 || made.size() != 100)
      fail($sformatf("%0d reports made for the 100 frames, %0d of them for a missing frame", made.size(), made_count));
    if (during != 0)
      fail($sformatf("%0d reports reached the host while it was not reading", during));

    usb.host_stall_period = 0;
    usb.host_stall_cycles = 0;
    deadline = longint'($time) + 64'd2_000_000_000;
    while (host_report_order.size() - host_mark < DROP_HOST_KEPT && longint'($time) < deadline)
      #10_000_000;
    #500_000_000;
    compare_reports("host after it read again", reports_from(host_report_order, host_mark), made,
                    made_count < DROP_HOST_KEPT ? made_count : DROP_HOST_KEPT);
    compare_reports("port A", reports_from(port_a_report_order, port_mark), made, made.size());
    drop_expected[DROP_REPORTS] += dropped_beyond(made_count, DROP_HOST_KEPT);
    check_drop_counts("after the host read again");
    drop_counts_through_resets();
  endtask

  // one seed chunk of a given number of words, for any link, slot and offset
  task automatic send_seed_chunk(input int unsigned link, input int unsigned slot,
                                 input int unsigned sequence_number, input int unsigned offset,
                                 input int unsigned words);
    logic [7:0] payload[$];
    payload.push_back(8'(link));
    payload.push_back(8'(slot));
    payload.push_back(8'h00);
    payload.push_back(8'h00);
    put_le(payload, sequence_number, 4);
    put_le(payload, offset, 2);
    put_le(payload, 0, 2);
    for (int unsigned i = 0; i < words; i++)
      put_le(payload, 32'hC3A5_0000 + offset + i, 4);
    host_send(OP_SEED_CHUNK, payload);
  endtask

  function automatic int unsigned chunk_buffer_words(input int unsigned words);
    return 1 + (16 + 4 * words) / 4;
  endfunction

  // The seed path between the bridge and key_control is held: the testbench forces both
  // seed_valid and seed_ready low in card_top, so that neither side sees a beat taken
  // whichever way the force reaches the ports. A described block's seed chunk then waits
  // at the head of the packet buffer, and six chunks of 1,024 words for (3, 70), which has
  // no reservation, follow it. One fits, the other five are dropped, each with a seed report
  // 0xD3. After the release the kept one is refused (0xD0), and the described block is
  // emitted. Reading the head chunk's header before it waits for seed_ready frees at most
  // its own 8 words, which changes no count. PLANT=drop-no-hold leaves the seed path free,
  // and PLANT=drop-made takes one packet more as sent while held.
  localparam int unsigned DROP_FILLER_CHUNKS = 6;

  task automatic scenario_drop_packets();
    block_entry  described = add_block(2, 60, load_case("n64_m33_p24"), EXPECT_EMIT);
    int          code;
    int          slot;
    int          seed_mark;
    int unsigned head_words = (described.source.n + described.source.m + 30) / 32;
    int unsigned packets_held = 1 + DROP_FILLER_CHUNKS + (plant == "drop-made" ? 1 : 0);
    int unsigned kept_fillers = (DROP_BUFFER_ROOM - chunk_buffer_words(head_words)) / chunk_buffer_words(1024);
    int unsigned kept = 1 + kept_fillers;
    int unsigned full_reports = 0;
    int unsigned refusals = 0;
    int unsigned wrong_offsets = 0;

    check_drop_counts("at configuration");
    apply_output_plant(described, 0);
    host_descriptor(described, factor_for(described.source.n, described.source.m), code, slot);
    if (code != RESULT_ACCEPTED)
      fail($sformatf("descriptor of %s refused with %02h", described.name(), code));
    seed_mark = seed_report_queue.size();

    if (plant != "drop-no-hold") begin
      `TB_FORCE(card.seed_valid, 1'b0);
      `TB_FORCE(card.seed_ready, 1'b0);
    end
    host_seed(described, slot, SEED_CHUNK_WORDS_MAX);
    for (int unsigned i = 0; i < DROP_FILLER_CHUNKS; i++)
      send_seed_chunk(3, slot, 70, 1024 * i, 1024);
    host_wait_sent();
    #100_000_000;
    for (int i = seed_mark; i < seed_report_queue.size(); i++)
      if (seed_report_queue[i].code == 32'hD3) begin
        full_reports++;
        if (seed_report_queue[i].link != 3 || seed_report_queue[i].sequence_number != 70 ||
            seed_report_queue[i].data != 1024 * (kept_fillers + full_reports - 1))
          wrong_offsets++;
      end
    $display("seed path held: %0d packets sent, %0d kept by the buffer's room, %0d seed reports D3",
             packets_held, kept, full_reports);
    if (full_reports != dropped_beyond(packets_held, kept) || wrong_offsets != 0)
      fail($sformatf("%0d seed reports D3 (%0d for other chunks than the last), %0d chunks beyond the buffer's room",
                     full_reports, wrong_offsets, dropped_beyond(packets_held, kept)));

    `TB_RELEASE(card.seed_valid);
    `TB_RELEASE(card.seed_ready);
    send_block(described, default_options());
    wait_outcomes(20.0);
    wrong_offsets = 0;
    for (int i = seed_mark; i < seed_report_queue.size(); i++)
      if (seed_report_queue[i].code == 32'hD0 && seed_report_queue[i].link == 3 &&
          seed_report_queue[i].sequence_number == 70) begin
        refusals++;
        if (seed_report_queue[i].data >= 1024 * kept_fillers)
          wrong_offsets++;
      end
    $display("after the release: %0d chunks refused (D0), block %s emitted %0d times", refusals,
             described.name(), described.emitted);
    if (refusals != kept_fillers || wrong_offsets != 0)
      fail($sformatf("%0d chunks of (3, 70) refused with D0 (%0d of them dropped before), %0d expected",
                     refusals, wrong_offsets, kept_fillers));
    drop_expected[DROP_PACKETS] += dropped_beyond(packets_held, kept);
    check_drop_counts("after the release");
    drop_counts_through_resets();
  endtask

  // The sender starts a block on its link's own credit, and the host zeroizes before the
  // block's first frame reaches the card. The later frame of the block follows before the
  // clear. The card must acknowledge the first frame, retire the block as zeroized (0x8A)
  // once on each report path and bind no slot. After the clear the sender holds nothing of
  // the block to send again, and its next block is emitted equal. PLANT=off-by-one expects
  // every count one higher.
  task automatic scenario_zeroized_ingest();
    block_entry  late = add_block(3, 40, load_case("n64_m33_p24"), EXPECT_DISCARD);
    block_entry  next;
    send_options options = default_options();
    ether_frame  frames[$];
    logic [31:0] acknowledged;
    int unsigned off = plant == "off-by-one" ? 1 : 0;
    int unsigned free_keys;
    int unsigned free_seeds;
    int unsigned held = 0;
    int unsigned made;
    longint unsigned sent_again;
    longint unsigned deadline;
    bit zeroized = 1'b0;
    bit done0;
    bit done1;
    bit failure;

    late.discard_codes = '{REPORT_ZEROIZED};
    watch_made_reports();
    options.frame_words = 1;
    block_frames(late, options, frames);
    if (frames.size() != 2)
      fail($sformatf("block %s in %0d frames, 2 expected", late.name(), frames.size()));
    wait_start(late, frames, 64'd2_000_000_000);
    sent_again = blocks_sent_again;

    // zeroized before the first frame arrives
    host_zeroize();
    arm_zeroize_check("host zeroize with a first frame on its way");
    deadline = longint'($time) + 64'd1_000_000_000;
    while (!zeroized && longint'($time) < deadline)
      read_zeroize_status(zeroized, done0, done1, failure);
    if (!zeroized)
      fail("card not zeroized 1 ms after the host's zeroize");
    #20_000_000;
    zeroization_started();
    phy_a.send(frames[0]);
    wait_port_a_idle();
    #20_000_000;
    phy_a.send(frames[1]);
    wait_port_a_idle();
    deadline = longint'($time) + 64'd3_000_000_000;
    while ((card_credits.start_time < frames[1].end_time || late.host_reports == 0 || late.port_a_reports == 0) &&
           longint'($time) < deadline)
      #10_000_000;
    #200_000_000;

    // acknowledged and retired as zeroized, no slot bound
    made = count_made(late.link, late.sequence_number, REPORT_ZEROIZED);
    host_register_read(REG_ACKNOWLEDGED + REG_LINK_STRIDE * 16'(late.link), acknowledged);
    read_free_slots(free_keys, free_seeds);
    $display("block %s while zeroized: %0d reports 8a made, host %0d (last %02h), port A %0d (last %02h), ACKNOWLEDGED %0d, credit frame %s, %0d key slots free",
             late.name(), made, late.host_reports, late.host_code, late.port_a_reports, late.port_a_code,
             acknowledged, card_credits.set[late.link] ?
             $sformatf("acknowledged %0d credit %0d", card_credits.acknowledged(late.link), card_credits.credit[late.link]) :
             "link unset", free_keys);
    if (made != 1 + off)
      fail($sformatf("%0d reports 8a made for %s, %0d expected", made, late.name(), 1 + off));
    if (late.host_reports != 1 + off || late.host_code != REPORT_ZEROIZED)
      fail($sformatf("block %s: %0d host reports, last %02h, %0d of 8a expected", late.name(), late.host_reports,
                     late.host_code, 1 + off));
    if (late.port_a_reports != 1 + off || late.port_a_code != REPORT_ZEROIZED)
      fail($sformatf("block %s: %0d port A reports, last %02h, %0d of 8a expected", late.name(), late.port_a_reports,
                     late.port_a_code, 1 + off));
    if (acknowledged != late.sequence_number + off)
      fail($sformatf("ACKNOWLEDGED of link %0d reads %0d, %0d expected", late.link, acknowledged,
                     late.sequence_number + off));
    if (!card_credits.set[late.link] || card_credits.acknowledged(late.link) != late.sequence_number + off ||
        card_credits.start_time < frames[1].end_time)
      fail($sformatf("no credit frame after the frames of %s shows it acknowledged", late.name()));
    if (free_keys != card_pkg::KEY_SLOTS - off)
      fail($sformatf("%0d key slots free while zeroized, %0d expected", free_keys, card_pkg::KEY_SLOTS - off));
    check_not_bound(late);

    // the clear: the next block runs, and nothing of the block is sent again
    zeroize_and_clear(1'b0);
    next = add_block(late.link, late.sequence_number + 1, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(next, 0);
    offer_block(next, 1'b0, default_options());
    wait_outcomes(5.0);
    foreach (waiting[late.link][i])
      held += waiting[late.link][i].entry == late;
    foreach (outstanding[late.link][i])
      held += outstanding[late.link][i].entry == late;
    held += active[late.link] != null && active[late.link].entry == late;
    read_free_slots(free_keys, free_seeds);
    $display("after the clear: the sender holds %0d copies of %s, %0d blocks sent again since the first frame, %s emitted %0d times, %0d key slots free",
             held, late.name(), blocks_sent_again - sent_again, next.name(), next.emitted, free_keys);
    if (held != off || blocks_sent_again - sent_again != longint'(off))
      fail($sformatf("after the clear the sender holds %0d copies of %s and sent %0d blocks again", held,
                     late.name(), blocks_sent_again - sent_again));
    if (free_keys != card_pkg::KEY_SLOTS - off)
      fail($sformatf("%0d key slots free after the clear, %0d expected", free_keys, card_pkg::KEY_SLOTS - off));
    check_not_bound(late);
  endtask
`endif
