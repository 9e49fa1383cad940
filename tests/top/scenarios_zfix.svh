  // clk_core reset during an emission on port B

`ifndef GATE_LEVEL
  longint unsigned stage_clear_time = 0;

  longint unsigned last_stage_read = 0;

  always @(posedge card.final_key_store.clearing)
    if (stage_clear_time == 0)
      stage_clear_time = longint'($time);

  always @(posedge card.clk_mem)
    if (card.stage_read === 1'b1)
      last_stage_read = longint'($time);

  // The host resets clk_core through CONTROL as a 2^16-bit block starts on port B, while
  // the emitter reads the output stage ahead of the line. key_control comes out of its
  // reset zeroized, and its output stage clear must wait for the emission, so the block
  // leaves whole with its true key. Port B's monitor compares it with the reference.
  task automatic scenario_reset_core_emission();
    block_entry entry;
    block_entry probe;
    longint unsigned start_time;
    longint unsigned reset_time;
    longint unsigned deadline;
    bit reading;

    entry = add_block(4, 90, load_case("n65536_m65536_p41"), EXPECT_ANY);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    deadline = longint'($time) + 64'd20_000_000_000;
    while (rgmii_b_tx_ctl !== 1'b1 && longint'($time) < deadline)
      #100_000;
    if (rgmii_b_tx_ctl !== 1'b1)
      fail($sformatf("block %s not emitted within 20 ms", entry.name()));
    start_time = longint'($time);

    // the reset, held for 10 us
    control_write(8'(1 << CONTROL_RESET_CORE));
    while (`CARD_CLOCK_RESET.reset_core !== 1'b1) @(`CARD_WATCHED);
    reset_time = longint'($time);
    arm_zeroize_check("clk_core reset request during an emission");
    `TB_FORCE(`CARD_CLOCK_RESET.request_reset_core, 1'b1);
    #10_000_000;
    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_core);
    while (`CARD_CLOCK_RESET.reset_core !== 1'b0) @(`CARD_WATCHED);
    reading = card.key_sender.emitter.more_bytes;
    if (!reading)
      fail("the emitter had read the whole block from the output stage before the clk_core reset ended");

    // the emission ends whole, and the clear follows it
    deadline = longint'($time) + 64'd2_000_000_000;
    while (entry.emitted == 0 && longint'($time) < deadline)
      #1_000_000;
    while (stage_clear_time == 0 && longint'($time) < deadline)
      #1_000_000;
    $display("clk_core reset %.1f us into the emission of %s, its last frame %.1f us and the output stage clear %.1f us after the reset",
             real'(reset_time - start_time) * 1.0e-6, entry.name(),
             entry.emitted != 0 ? real'(entry.emit_done_time - reset_time) * 1.0e-6 : -1.0,
             stage_clear_time != 0 ? real'(stage_clear_time - reset_time) * 1.0e-6 : -1.0);
    if (entry.emitted != 1 || !entry.emitted_good)
      fail($sformatf("block %s emitted %0d times across the clk_core reset, %0s", entry.name(), entry.emitted,
                     entry.emitted_good ? "equal to the reference" : "not equal to the reference"));
    if (stage_clear_time == 0)
      fail("no output stage clear within 2 ms of the clk_core reset");
    else if (stage_clear_time < last_stage_read)
      fail($sformatf("output stage clear began %.1f us before the emitter's last read of the block",
                     real'(last_stage_read - stage_clear_time) * 1.0e-6));

    // the wipe, the clear, and a block after it
    zeroize_and_clear(1'b0);
    probe = add_block(2, 91, load_case("n257_m200_p22"), EXPECT_EMIT);
    offer_block(probe, 1'b0, default_options());
    deadline = longint'($time) + 64'd20_000_000_000;
    while (!outcome_known(probe) && longint'($time) < deadline)
      #10_000_000;
    if (!outcome_known(probe))
      fail($sformatf("block %s has no outcome after 20 ms", probe.name()));
  endtask
`endif
