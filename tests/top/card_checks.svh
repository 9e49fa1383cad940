  // blocks offered in this run
  block_entry entries[longint unsigned];
  block_entry offered[$];

  function automatic block_entry find_block(input int unsigned link, input int unsigned sequence_number);
    longint unsigned key = block_key(link, sequence_number);
    if (!entries.exists(key))
      return null;
    return entries[key];
  endfunction

  function automatic block_entry add_block(input int unsigned link, input int unsigned sequence_number,
                                           input block_case block, input expectation_t expectation);
    block_entry entry = new(link, sequence_number, block);
    entry.expectation = expectation;
    entries[block_key(link, sequence_number)] = entry;
    offered.push_back(entry);
    return entry;
  endfunction

  // Flips bit 0 of the expected output of the named block, so that the comparison on
  // port B can be seen to fail.
  function automatic void apply_output_plant(input block_entry entry, input int index);
    if (plant == $sformatf("output%0d", index))
      entry.source.expected[0][0] = !entry.source.expected[0][0];
  endfunction

  // final key of one block against the reference output, bit for bit
  function automatic void compare_output(input block_entry entry);
    int unsigned m = entry.source.m;
    int unsigned wrong = 0;
    int first_wrong = -1;
    if (entry.output_words.size() * 32 < m) begin
      fail($sformatf("block %s emitted %0d bits, %0d expected", entry.name(),
                     entry.output_words.size() * 32, m));
      return;
    end
    for (int unsigned i = 0; i < m; i++)
      if (entry.output_words[i / 32][i % 32] !== entry.source.output_bit(i)) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = i;
      end
    for (int unsigned i = m; i < entry.output_words.size() * 32; i++)
      if (entry.output_words[i / 32][i % 32] !== 1'b0) begin
        fail($sformatf("block %s padding bit %0d is not zero", entry.name(), i));
        break;
      end
    if (wrong != 0)
      fail($sformatf("block %s differs from the reference in %0d of %0d bits, first at bit %0d",
                     entry.name(), wrong, m, first_wrong));
    else
      entry.emitted_good = 1'b1;
  endfunction

  // zeroization: every word of both devices written, no key left, within 50 ms
  longint unsigned zeroize_trigger_time = 0;

  // The bitmap starts at the trigger or just before it. Nonzero writes are forbidden from
  // the moment the card is known to have started its zeroization.
  function automatic void arm_zeroize_check(input string cause);
    zeroize_trigger_time = longint'($time);
    sram0.arm_wipe_check();
    sram1.arm_wipe_check();
    note($sformatf("zeroization trigger: %s", cause));
  endfunction

  function automatic void zeroization_started();
    sram0.forbid_nonzero = 1'b1;
    sram1.forbid_nonzero = 1'b1;
    expect_no_credit = 1'b1;
  endfunction

  task automatic check_zeroized_memories();
    longint unsigned limit = zeroize_trigger_time + 64'd50_000_000_000;
    longint unsigned words0;
    longint unsigned words1;
    longint unsigned last;

    words0 = sram0.wiped_words();
    words1 = sram1.wiped_words();
    last = sram0.wipe_last_write > sram1.wipe_last_write ? sram0.wipe_last_write : sram1.wipe_last_write;
    $display("wipe: %0d and %0d words written since the trigger, last at %.3f ms after it",
             words0, words1, real'(last - zeroize_trigger_time) * 1.0e-9);
    if (words0 != 64'd1 << 22 || words1 != 64'd1 << 22)
      fail($sformatf("wipe incomplete: %0d and %0d of %0d words", words0, words1, 1 << 22));
    if (last > limit)
      fail($sformatf("wipe finished %.3f ms after the trigger", real'(last - zeroize_trigger_time) * 1.0e-9));
    if (sram0.key_words_left() != 0 || sram1.key_words_left() != 0)
      fail($sformatf("%0d and %0d nonzero words left after the wipe", sram0.key_words_left(),
                     sram1.key_words_left()));
    if (sram0.wipe_nonzero_writes != 0 || sram1.wipe_nonzero_writes != 0)
      fail("nonzero SRAM writes after the zeroization trigger");
  endtask

  // verdict
  bit finished = 1'b0;

  task automatic final_checks();
    foreach (offered[i]) begin
      block_entry entry = offered[i];
      case (entry.expectation)
        EXPECT_EMIT: begin
          if (entry.emitted != entry.copies)
            fail($sformatf("block %s emitted %0d times, %0d expected", entry.name(), entry.emitted,
                           entry.copies));
          else if (!entry.emitted_good)
            fail($sformatf("block %s emitted with a wrong key", entry.name()));
          if (entry.host_reports != 1 || entry.host_code != REPORT_EMITTED)
            fail($sformatf("block %s: %0d host reports, last code %0h, one emitted report expected",
                           entry.name(), entry.host_reports, entry.host_code));
          if (entry.port_a_reports != 1 || entry.port_a_code != REPORT_EMITTED)
            fail($sformatf("block %s: %0d port A reports, last code %0h, one emitted report expected",
                           entry.name(), entry.port_a_reports, entry.port_a_code));
          if (entry.host_accepted != entry.acceptances || entry.port_a_accepted != entry.acceptances)
            fail($sformatf("block %s: key accepted reported %0d times to the host and %0d on port A, %0d expected",
                           entry.name(), entry.host_accepted, entry.port_a_accepted, entry.acceptances));
        end
        EXPECT_DISCARD: begin
          if (entry.emitted != 0)
            fail($sformatf("discarded block %s emitted", entry.name()));
          if (entry.host_reports != 1 || !entry.code_allowed(entry.host_code))
            fail($sformatf("block %s: %0d host reports, last code %0h", entry.name(),
                           entry.host_reports, entry.host_code));
          if (entry.port_a_reports != 1 || !entry.code_allowed(entry.port_a_code))
            fail($sformatf("block %s: %0d port A reports, last code %0h", entry.name(),
                           entry.port_a_reports, entry.port_a_code));
        end
        EXPECT_NOT_EMITTED: begin
          if (entry.emitted != 0)
            fail($sformatf("block %s emitted", entry.name()));
          if (entry.host_reports > 1 || entry.port_a_reports > 1)
            fail($sformatf("block %s: %0d host and %0d port A reports", entry.name(),
                           entry.host_reports, entry.port_a_reports));
        end
        default: begin
          if (entry.emitted > 1)
            fail($sformatf("block %s emitted %0d times", entry.name(), entry.emitted));
          if (entry.emitted == 1 && !entry.emitted_good)
            fail($sformatf("block %s emitted with a wrong key", entry.name()));
        end
      endcase
    end

    if (sram0.errors + sram1.errors != 0)
      fail($sformatf("SRAM models report %0d errors", sram0.errors + sram1.errors));
    if (phy_a.errors + phy_b.errors != 0)
      fail($sformatf("PHY models report %0d errors", phy_a.errors + phy_b.errors));
    if (usb.errors != 0)
      fail($sformatf("USB model reports %0d errors", usb.errors));
    if (sram0.unwritten_reads + sram1.unwritten_reads != 0 && !sram0.power_up_zero)
      fail($sformatf("%0d SRAM reads of words never written",
                     sram0.unwritten_reads + sram1.unwritten_reads));
    else if (sram0.unwritten_reads + sram1.unwritten_reads != 0)
      note($sformatf("%0d SRAM reads of words never written, which read as zero",
                     sram0.unwritten_reads + sram1.unwritten_reads));
  endtask

  task automatic finish();
    int unsigned emitted = 0;
    if (finished)
      return;
    finished = 1'b1;
    final_checks();
    foreach (offered[i])
      emitted += offered[i].emitted_good;
    $display("%0d blocks offered, %0d emitted and equal to the reference, %.3f ms simulated",
             offered.size(), emitted, now_ms());
    if (errors == 0)
      $display("%s: passed", verdict_name);
    else
      $display("%s: failed (%0d errors)", verdict_name, errors);
    $finish;
  endtask
