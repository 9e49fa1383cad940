`ifndef GATE_LEVEL
  // emission ends and completion pulses, seen inside the card
  longint unsigned emitter_done_time = 0;
  longint unsigned control_emit_done_time = 0;

  always @(posedge card.clk_mem)
    if (card.key_sender.emitter.done_pulse === 1'b1)
      emitter_done_time = longint'($time);

  always @(posedge card.clk_core)
    if (card.emit_done === 1'b1)
      control_emit_done_time = longint'($time);

  // A block whose emission has ended on port B but whose report has not yet been made is
  // lost to key_control by a clk_core reset. After the last frame the emitter clears its
  // word buffer for 512 clk_mem clocks (4.1 us) before emit_done, which key_control takes
  // two or three clk_core clocks later, so a reset in those 4.1 us finds the final key on
  // the line and no report. The sender sends the block again under the new epoch, the host
  // describes it again, and the card emits it a second time. Both copies must be equal to
  // each other and to the reference, and the scoreboard takes a second copy of this block
  // only when the reset was seen inside the window. The final key of the block fits one
  // frame, so the frame's end on the pins is the end of the emission.
  // PLANT=dup-late places the reset after the report, PLANT=dup-unmarked leaves the second
  // copy unexpected, and PLANT=dup-copy flips a bit of the kept first copy.
  localparam longint unsigned EMIT_CLEAR_TIME = 64'd4_096_000;

  task automatic scenario_duplicate_emission();
    block_entry reported;
    block_entry target;
    block_entry queued;
    block_entry later;
    longint unsigned deadline;
    longint unsigned frame_end;
    longint unsigned reset_time;
    longint unsigned sent_again;
    logic [2:0] emitter_state;
    bit copy_complete;
    bit no_emit_done;
    bit no_report;

    // a block emitted and reported before the reset
    reported = add_block(1, 10, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(reported, 0);
    offer_block(reported, 1'b0, default_options());
    wait_outcomes(20.0);

    // the block to be emitted twice, and one that is ready behind its emission
    target = add_block(3, 20, load_case("n20000_m9000_p18"), EXPECT_EMIT);
    apply_output_plant(target, 1);
    target.acceptances = 2;
    queued = add_block(5, 30, load_case("n64_m33_p24"), EXPECT_EMIT);
    apply_output_plant(queued, 2);
    queued.acceptances = 2;
    offer_block(target, 1'b0, default_options());
    offer_block(queued, 1'b0, default_options());

    // the end of the target's frame on the pins
    deadline = longint'($time) + 64'd20_000_000_000;
    while (rgmii_b_tx_ctl !== 1'b1 && longint'($time) < deadline)
      #1_000;
    while (rgmii_b_tx_ctl !== 1'b0 && longint'($time) < deadline)
      #1_000;
    frame_end = longint'($time);
    if (longint'($time) >= deadline) begin
      fail($sformatf("block %s not emitted within 20 ms", target.name()));
      return;
    end

    // The reset request is deposited into CONTROL 2 us into the window, since a write over
    // the USB cannot be placed to the microsecond.
    if (plant == "dup-late")
      while ((target.host_reports == 0 || target.port_a_reports == 0) && longint'($time) < deadline)
        #1_000_000;
    else
      #2_000_000;
    sent_again = blocks_sent_again;
    card.control.control_word = 8'(1 << CONTROL_RESET_CORE);
    wait (`CARD_CLOCK_RESET.reset_core === 1'b1);
    reset_time = longint'($time);
    emitter_state = card.key_sender.emitter.state;
    copy_complete = target.emitted == 1 && target.emitted_good && target.emit_done_time <= reset_time;
    no_emit_done = control_emit_done_time < frame_end;
    no_report = target.host_reports == 0 && target.port_a_reports == 0;
    arm_zeroize_check("clk_core reset request after an emission, before its report");
    `TB_FORCE(`CARD_CLOCK_RESET.request_reset_core, 1'b1);
    #10_000_000;
    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_core);
    wait (`CARD_CLOCK_RESET.reset_core === 1'b0);

    $display("block %s: last frame ended on port B at %.6f ms, clk_core reset %.3f us later (buffer clear %.3f us)",
             target.name(), real'(frame_end) * 1.0e-9, real'(reset_time - frame_end) * 1.0e-6,
             real'(EMIT_CLEAR_TIME) * 1.0e-6);
    $display("at the reset: first copy %0s, emitter state %0d (2 is the buffer clear), key_control's last emit_done %0s, %0d host and %0d port A reports",
             copy_complete ? "complete and equal to the reference" : "not complete", emitter_state,
             no_emit_done ? "before the frame" : "after the frame", target.host_reports, target.port_a_reports);
    $display("emitter's done pulse %.3f us after the frame end, %0s",
             real'(emitter_done_time - frame_end) * 1.0e-6,
             emitter_done_time > reset_time ? "during the clk_core reset, so key_control never took it" :
             "before the clk_core reset");
    if (copy_complete && no_emit_done && no_report && emitter_done_time > reset_time) begin
      if (plant != "dup-unmarked")
        target.copies = 2;
    end else
      fail($sformatf("clk_core reset %.3f us after the end of %s, outside the window between the emission and its report",
                     real'(reset_time - frame_end) * 1.0e-6, target.name()));

    // the wipe and the clear, then the host describes again what has no outcome
    zeroize_and_clear(1'b0);
    host_describe_again();
    later = add_block(6, 40, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(later, 3);
    offer_block(later, 1'b0, default_options());
    wait_outcomes(20.0);

    $display("sender: %0d blocks sent again after the reset; block %s emitted %0d times, %s emitted %0d, %s emitted %0d",
             blocks_sent_again - sent_again, target.name(), target.emitted, queued.name(), queued.emitted,
             reported.name(), reported.emitted);
    if (blocks_sent_again - sent_again != 2)
      fail($sformatf("%0d blocks sent again after the clk_core reset, 2 expected", blocks_sent_again - sent_again));
    if (target.emitted == 2)
      $display("block %s: second copy %.3f ms after the first, both %0d words", target.name(),
               real'(target.emit_done_time - frame_end) * 1.0e-9, target.output_words.size());
  endtask

  // Reconfiguration of the FPGA, as far as the simulation can model it. The power-on reset
  // is held while both PLLs are stopped and unlocked, and every register that has an initial
  // value and no reset takes that value again (key_control's epoch among them), so the
  // start-up wipe runs and the epoch starts again at 1. The SRAM models keep their contents,
  // and the sender and the host keep running through it.
  // Left out: flip-flops that have neither a reset nor an initial value, and the contents of
  // block and LUT RAM, keep their values, where a configured device starts from zero or from
  // the bitstream's contents. The pins keep their reset levels instead of floating with their
  // pull-ups, the PHYs are not held in reset while PHY_CONTROL reads 0, and configuration
  // takes 200 us, far less than a load from flash.
  task automatic hold_and_reconfigure(input longint unsigned configuration_ps);
    while (rgmii_a_tx_ctl !== 1'b0 || rgmii_b_tx_ctl !== 1'b0)
      #8_000;
    note("configuration of the FPGA starts");
    `TB_FORCE(`CARD_CLOCK_RESET.power_on_count, '0);
    #2_000_000;
    ecp5_sim_control::set_pll_unlocked(125, 1'b1);
    ecp5_sim_control::set_pll_unlocked(90, 1'b1);
    ecp5_sim_control::set_pll_stopped(125, 1'b1);
    ecp5_sim_control::set_pll_stopped(90, 1'b1);
    #(configuration_ps);

    // initial values of the registers without a reset
    `CARD_CLOCK_RESET.mem_settle_count = '0;
    `CARD_CLOCK_RESET.core_settle_count = '0;
    card.rx_a_divider = '0;
    card.rx_b_divider = '0;
    card.control.epoch = '0;
    card.control.crc_clear_slot = '0;
    if (skip_start_wipe)
      `TB_RELEASE(`CARD_START_WIPE_REQUEST);
    `CARD_START_WIPE_REQUEST = 1'b1;
    card.zeroization.reference_toggle = 1'b0;
    card.zeroization.watch_last = 1'b0;
    card.zeroization.finished_registered = 1'b0;
    card.zeroization.watch_count = '0;
    card.zeroization.reference_stall = 1'b0;
    card.host_bridge.phy_control = 1'b0;
    card.host_bridge.parser.epoch_count = '0;
    card.parity_pending = 1'b0;
    card.zeroize_command_to_ref.source_toggle = 1'b0;
    card.zeroize_command_to_ref.dest_seen = 1'b0;
    card.clear_command_to_ref.source_toggle = 1'b0;
    card.clear_command_to_ref.dest_seen = 1'b0;
    card.key_sender.emitter.done_crossing.source_toggle = 1'b0;
    card.key_sender.emitter.done_crossing.dest_seen = 1'b0;
    card.host_bridge.zeroize_crossing.source_toggle = 1'b0;
    card.host_bridge.zeroize_crossing.dest_seen = 1'b0;
    card.host_bridge.clear_crossing.source_toggle = 1'b0;
    card.host_bridge.clear_crossing.dest_seen = 1'b0;
    card.key_receiver.crossing.write_flush.draining = 1'b0;
    card.key_receiver.crossing.read_flush.draining = 1'b0;
    card.report_sender.reports.report_crossing.write_flush.draining = 1'b0;
    card.report_sender.reports.report_crossing.read_flush.draining = 1'b0;
    card.report_sender.reports.credit_crossing.write_flush.draining = 1'b0;
    card.report_sender.reports.credit_crossing.read_flush.draining = 1'b0;
    card.key_sender.emitter.request_crossing.write_flush.draining = 1'b0;
    card.key_sender.emitter.request_crossing.read_flush.draining = 1'b0;
    card.sram0.port.command_fifo.write_flush.draining = 1'b0;
    card.sram0.port.command_fifo.read_flush.draining = 1'b0;
    card.sram0.port.response_fifo.write_flush.draining = 1'b0;
    card.sram0.port.response_fifo.read_flush.draining = 1'b0;
    card.sram1.port.command_fifo.write_flush.draining = 1'b0;
    card.sram1.port.command_fifo.read_flush.draining = 1'b0;
    card.sram1.port.response_fifo.write_flush.draining = 1'b0;
    card.sram1.port.response_fifo.read_flush.draining = 1'b0;
    card.host_bridge.command_crossing.write_flush.draining = 1'b0;
    card.host_bridge.command_crossing.read_flush.draining = 1'b0;
    card.host_bridge.message_crossing.write_flush.draining = 1'b0;
    card.host_bridge.message_crossing.read_flush.draining = 1'b0;
    card.engine.lanes[0].butterfly.valid_pipe = '0;
    card.engine.lanes[1].butterfly.valid_pipe = '0;
    card.engine.lanes[2].butterfly.valid_pipe = '0;
    card.engine.lanes[3].butterfly.valid_pipe = '0;
    card.engine.lanes[4].butterfly.valid_pipe = '0;
    card.engine.lanes[5].butterfly.valid_pipe = '0;
    card.engine.lanes[6].butterfly.valid_pipe = '0;
    card.engine.lanes[7].butterfly.valid_pipe = '0;
    card.sram0.port.wipe.progress_address = '0;
    card.sram0.port.wipe.progress_toggle = 1'b0;
    card.sram1.port.wipe.progress_address = '0;
    card.sram1.port.wipe.progress_toggle = 1'b0;
    card.sram0.port.clear_address = '0;
    card.sram1.port.clear_address = '0;
    for (int i = 0; i < 4096; i++) begin
      card.sram0.port.filter[i] = '0;
      card.sram1.port.filter[i] = '0;
    end

    ecp5_sim_control::set_pll_stopped(125, 1'b0);
    ecp5_sim_control::set_pll_stopped(90, 1'b0);
    ecp5_sim_control::set_pll_unlocked(125, 1'b0);
    ecp5_sim_control::set_pll_unlocked(90, 1'b0);
    `TB_RELEASE(`CARD_CLOCK_RESET.power_on_count);

    // The testbench's view of the card starts again. A packet cut on the USB is dropped,
    // and a first frame sent to the old configuration can no longer be acknowledged.
    note($sformatf("configuration of the FPGA ends, %0d first frames of the old configuration unacknowledged",
                   awaited.size()));
    awaited.delete();
    card_credits = null;
    usb.to_host.delete();
    up_bytes.delete();
    status_queue.delete();
    register_queue.delete();
    descriptor_queue.delete();
    seed_report_queue.delete();
  endtask

  // After a reconfiguration the host tells the sender to forget its epoch, waits for the
  // start-up wipe, and describes again every block without an outcome. The sender sends
  // those blocks again under the new epoch, and new blocks follow with none refused.
  // PLANT=no-forget leaves out the host's word: the sender keeps epoch 1, which the new
  // configuration also has, so it sends nothing again and may start no block on a link that
  // it started under an unset grant.
  task automatic scenario_reconfiguration();
    block_entry done;
    block_entry running;
    block_entry bound;
    block_entry next;
    block_entry first;
    request group;
    logic [31:0] value;
    logic [15:0] epoch_before;
    longint unsigned deadline;
    longint unsigned configured;
    longint unsigned wipe_over = 0;
    longint unsigned sent_again;
    int code;
    int slot;

    done = add_block(1, 10, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(done, 0);
    offer_block(done, 1'b0, default_options());
    wait_outcomes(20.0);

    // one block in its job and one waiting for its seed when configuration starts
    running = add_block(2, 20, load_case("n20000_m9000_p18"), EXPECT_EMIT);
    apply_output_plant(running, 1);
    running.acceptances = 2;
    bound = add_block(3, 30, load_case("n64_m33_p24"), EXPECT_EMIT);
    apply_output_plant(bound, 2);
    bound.acceptances = 2;
    offer_block(running, 1'b0, default_options());
    send_block(bound, default_options());
    host_descriptor(bound, factor_for(bound.source.n, bound.source.m), code, slot);
    if (code != 0)
      fail($sformatf("descriptor of %s refused with %02h", bound.name(), code));
    deadline = longint'($time) + 64'd5_000_000_000;
    while ((running.host_accepted + running.port_a_accepted + bound.host_accepted + bound.port_a_accepted != 4) &&
           longint'($time) < deadline)
      #1_000_000;
    #300_000_000;
    host_register_read(REG_KEY_STATUS, value);
    epoch_before = sender_credits.epoch;
    $display("before the reconfiguration: KEY_STATUS %h (job running %0d), card and sender in epoch %0d, keys of %s and %s accepted",
             value, value[3], epoch_before, running.name(), bound.name());
    if (!value[3] || running.emitted != 0 || running.host_reports + bound.host_reports != 0)
      fail("the reconfiguration does not find one block running and one waiting for its seed");

    // configuration, then the host's word to the sender
    sent_again = blocks_sent_again;
    hold_and_reconfigure(64'd200_000_000);
    configured = longint'($time);
    arm_zeroize_check("reconfiguration, start-up wipe");
    if (plant != "no-forget") begin
      sender_forget_epoch();
      note("host: sender told to forget its epoch");
    end

    // the host brings the bridge and the PHYs up again and waits for the start-up wipe
    expect_no_credit = 1'b1;
    bring_up();
    deadline = configured + 64'd60_000_000_000;
    while (card.zeroize_ref !== 1'b1 && longint'($time) < deadline)
      #1_000_000;
    while (card.zeroize_ref !== 1'b0 && longint'($time) < deadline)
      #1_000;
    expect_no_credit = 1'b0;
    wipe_over = longint'($time);
    read_status_word(value);
    $display("start-up wipe after the reconfiguration over %.3f ms after configuration, status %h, %0d credit frames while zeroized",
             real'(wipe_over - configured) * 1.0e-9, value, credit_frames_while_zeroized);
    if (value[ZEROIZE_STATUS_ZEROIZED])
      fail($sformatf("card still zeroized 60 ms after the reconfiguration, status %h", value));
    check_zeroized_memories();

    // blocks without an outcome are described again, and new blocks follow
    host_describe_again();
    next = add_block(1, 11, load_case("n64_m64_p14"), EXPECT_EMIT);
    apply_output_plant(next, 3);
    first = add_block(4, 40, load_case("n257_m200_p22"), EXPECT_EMIT);
    apply_output_plant(first, 4);
    host_block(next, SEED_CHUNK_WORDS_MAX);
    host_block(first, SEED_CHUNK_WORDS_MAX);
    group = new;
    group.kind = REQUEST_SEND_GROUP;
    group.entries = '{next, first};
    group.options = default_options();
    port_requests.push_back(group);
    wait_outcomes(20.0);

    $display("after the reconfiguration: card in epoch %0d, sender in epoch %0d, %0d blocks sent again, %0d first frames refused",
             card_credits == null ? 0 : card_credits.epoch, sender_credits == null ? 0 : sender_credits.epoch,
             blocks_sent_again - sent_again, refused_first_frames);
    if (card_credits == null || card_credits.epoch != 16'd1)
      fail("the card's epoch did not start again at 1");
    if (blocks_sent_again - sent_again != 2)
      fail($sformatf("%0d blocks sent again after the reconfiguration, 2 expected", blocks_sent_again - sent_again));
  endtask
`endif
