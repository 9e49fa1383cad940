// one link, blocks in order, descriptor free_before and free_after the key
task automatic case_in_order();
  logic [31:0] value;
  $display("case in_order");
  do_reset();
  describe(0, 0, 100, 60);
  send_key(0, 0, 100, 2);
  for (int s = 1; s < 4; s++) begin
    send_key(0, s, 100, 2);
    describe(0, s, 100, 60);
  end
  wait_idle(600);
  for (int s = 0; s < 4; s++) begin
    expect_report(0, s, ACCEPTED);
    expect_report(0, s, EMITTED);
    if (emitted_index(0, s) != s) fail($sformatf("block %0d emitted out of order", s));
  end
  register_read(16'h1200, value);
  if (value != 4) fail($sformatf("keys accepted %0d", value));
  register_read(16'h1204, value);
  if (value != 4) fail($sformatf("blocks emitted %0d", value));
  register_read(16'h120C, value);
  if (value != 240) fail($sformatf("bits emitted %0d", value));
  register_read(16'h1214, value);
  if (value != 3) fail($sformatf("last retired %0d", value));
  check_single_outcomes();
endtask

// frames of four links interleaved, descriptors in another order
task automatic case_interleaved();
  int order [8] = '{5, 2, 7, 0, 3, 6, 1, 4};
  int tag [4][2];
  $display("case interleaved");
  do_reset();
  ingest_stall_percent = 30;
  for (int w = 0; w < 8; w += 2)
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 2; s++) begin
        if (w == 0) begin
          wait_credit(l, s);
          tag[l][s] = credit_generation_seen[l];
        end
        send_frame(l, s, 250, w, 2, w + 2 >= 8, 32'h0, 1'b0, -1, tag[l][s]);
      end
  foreach (order[i])
    describe(order[i] / 2, order[i] % 2, 250, 200);
  wait_idle(2000);
  ingest_stall_percent = 0;
  for (int l = 0; l < 4; l++)
    for (int s = 0; s < 2; s++) begin
      expect_report(l, s, ACCEPTED);
      expect_report(l, s, EMITTED);
    end
  if (started.size() != 8) fail($sformatf("%0d jobs started", started.size()));
  check_single_outcomes();
endtask

// a late seed for block 10 free_after block 11 of the same link has retired
task automatic case_late_seed();
  $display("case late_seed");
  do_reset();
  send_key(1, 10, 64, 2);
  send_key(1, 11, 64, 2);
  describe(1, 11, 64, 64);
  wait_idle(300);
  expect_report(1, 11, EMITTED);
  describe(1, 10, 64, 64, R_ACCEPTED);
  wait_idle(300);
  expect_report(1, 10, EMITTED);
  check_single_outcomes();
endtask

// a descriptor free_after its block was discarded is stale and takes no slot
task automatic case_stale_after_discard();
  logic [31:0] free_before, free_after;
  $display("case stale_after_discard");
  do_reset();
  wait_credit(3, 41);
  send_frame(3, 41, 64, 0, 2, 1'b1, 32'hDEAD_BEEF, 1'b1);
  wait_idle(50);
  expect_report(3, 41, BLOCK_CRC);
  register_read(16'h1008, free_before);
  describe(3, 41, 64, 64, R_STALE);
  register_read(16'h1008, free_after);
  if (free_before[20:16] != 16 || free_after[20:16] != 16)
    fail($sformatf("seed slots free %0d then %0d", free_before[20:16], free_after[20:16]));

  // a descriptor that times out without its key does not make an earlier key stale
  describe(3, 43, 64, 64);
  repeat ((TIMEOUT + 2) << TICK_LOG2) @(posedge clk); #1;
  expect_report(3, 43, DESCRIPTOR_TIMEOUT);
  send_key(3, 42, 64, 2);
  describe(3, 42, 64, 64);
  wait_idle(300);
  expect_report(3, 42, EMITTED);
  send_key(3, 43, 64, 2);
  describe(3, 43, 64, 64);
  wait_idle(300);
  expect_report(3, 43, EMITTED);
  check_single_outcomes();
endtask

// one link with late seeds takes its own and the shared slots, and no more
task automatic case_reservation();
  int shared = 16 - LINK_COUNT;
  logic [31:0] value;
  $display("case reservation");
  do_reset();
  for (int s = 0; s <= shared + 1; s++) begin
    send_frame(0, s, 64, 0, 2, 1'b1);
    wait_idle(60);
  end
  for (int s = 0; s <= shared; s++)
    expect_report(0, s, ACCEPTED);
  expect_report(0, shared + 1, ACCEPTED, 0);
  if (credit_count[0] != 0) fail("link 0 still has a credit");

  // every other link binds its own slot and runs
  for (int l = 1; l < LINK_COUNT; l++) begin
    if (credit_count[l] != 1) fail($sformatf("link %0d has no credit", l));
    send_key(l, 0, 64, 2);
    describe(l, 0, 64, 64);
  end
  wait_idle(1500);
  for (int l = 1; l < LINK_COUNT; l++)
    expect_report(l, 0, EMITTED);

  // seed slots: one own and the shared ones
  for (int s = 100; s <= 100 + shared; s++)
    describe(0, s, 64, 64, R_ACCEPTED);
  send_descriptor(0, 100 + shared + 1, 64, 64);
  if (last_result_code != R_NO_SLOT) fail($sformatf("descriptor beyond the reservation: %02h", last_result_code));
  send_descriptor(1, 5, 64, 64);
  if (last_result_code != R_ACCEPTED) fail("link 1 lost its seed slot");
  register_read(16'h1200 + 16'h20 * 0 + 16'h18, value);
  if (value[6:2] != shared + 1) fail($sformatf("link 0 holds %0d key slots", value[6:2]));
  repeat ((TIMEOUT + 3) << TICK_LOG2) @(posedge clk); #1;
  for (int s = 0; s <= shared; s++)
    expect_report(0, s, SEED_TIMEOUT);
  check_single_outcomes();
endtask

// ready and running blocks when the host zeroizes are all discarded and never run
task automatic case_zeroize_ready();
  int jobs_before;
  $display("case zeroize_ready");
  do_reset();
  job_hold = 1'b1;
  send_key(2, 40, 64, 2);
  describe(2, 40, 64, 64);
  send_key(5, 17, 64, 2);
  describe(5, 17, 64, 64);
  send_key(6, 3, 64, 2);
  describe(6, 3, 64, 64);
  describe(7, 9, 64, 64);
  wait_idle(50);
  jobs_before = started.size();
  if (jobs_before != 1) fail($sformatf("%0d jobs free_before the zeroization", jobs_before));
  zeroize <= 1'b1;
  wait_idle(200);
  check_wiped("ready and running blocks");
  expect_report(2, 40, ZEROIZED);
  expect_report(5, 17, ZEROIZED);
  expect_report(6, 3, ZEROIZED);
  expect_report(7, 9, DESCRIPTOR_ZEROIZED);
  for (int l = 0; l < LINK_COUNT; l++)
    if (credit_count[l] != 0) fail($sformatf("link %0d keeps a credit while zeroized", l));
  send_descriptor(1, 1, 64, 64);
  if (last_result_code != R_ZEROIZED) fail("descriptor accepted while zeroized");
  send_frame(1, 1, 64, 0, 2, 1'b1);
  wait_idle(60);
  expect_report(1, 1, ZEROIZED);
  if (discard_done) fail("discard done free_before the job ended");
  job_hold = 1'b0;
  parity_next = 1;
  wait_idle(100);
  if (!discard_done) fail("discard not done");
  zeroize <= 1'b0;
  wait_idle(100);
  for (int l = 0; l < LINK_COUNT; l++)
    if (credit_count[l] != 1) fail($sformatf("link %0d has no credit free_after the clear", l));
  if (started.size() != jobs_before) fail("a discarded block ran");
  send_key(2, 41, 64, 2);
  describe(2, 41, 64, 64);
  wait_idle(300);
  expect_report(2, 41, EMITTED);
  if (emitted_index(2, 40) >= 0 || emitted_index(5, 17) >= 0) fail("a discarded block was emitted");
  check_single_outcomes();
endtask

// a first frame sent against the sender rule is refused quietly and the block is sent again
task automatic case_refused_resend();
  int shared = 16 - LINK_COUNT;
  $display("case refused_resend");
  do_reset();
  for (int s = 0; s <= shared; s++)
    send_key(0, s, 64, 2);
  send_key(4, 0, 64, 2);
  wait_idle(50);
  if (credit_count[4] != 0) fail("link 4 kept a credit");
  // the sender breaks the rule and starts block 1 without a grant
  send_frame(4, 1, 96, 0, 2, 1'b0);
  send_frame(4, 1, 96, 2, 1, 1'b1);
  wait_idle(50);
  if (reports.size() != shared + 2) fail($sformatf("%0d reports, a refused block was reported", reports.size()));
  if (credit_ack[4] != 0) fail("a refused block was acknowledged");
  describe(4, 0, 64, 64);
  wait_idle(300);
  expect_report(4, 0, EMITTED);
  if (credit_count[4] != 1) fail("no credit free_after the slot was freed");
  send_key(4, 1, 96, 2);
  describe(4, 1, 96, 64);
  wait_idle(300);
  expect_report(4, 1, ACCEPTED);
  expect_report(4, 1, EMITTED);
  check_single_outcomes();
endtask

// slot timeouts, missing frames, length and stale keys
task automatic case_discards();
  $display("case discards");
  do_reset();
  wait_credit(0, 1);
  send_frame(0, 1, 128, 0, 2, 1'b0);
  send_key(0, 2, 64, 2);
  repeat ((TIMEOUT + 2) << TICK_LOG2) @(posedge clk); #1;
  expect_report(0, 1, FRAME_TIMEOUT);
  expect_report(0, 2, SEED_TIMEOUT);

  wait_credit(1, 7);
  send_frame(1, 7, 192, 0, 2, 1'b0);
  send_frame(1, 7, 192, 4, 2, 1'b1);
  wait_idle(30);
  expect_report(1, 7, MISSING);
  send_frame(1, 7, 192, 0, 2, 1'b0);
  wait_idle(30);
  expect_report(1, 7, STALE_KEY);

  send_key(2, 3, 64, 2);
  send_descriptor(2, 3, 96, 64);
  if (last_result_code != 8'h96) fail($sformatf("length mismatch result %02h", last_result_code));
  wait_idle(30);
  expect_report(2, 3, LENGTH);

  send_key(3, 4, 64, 2);
  send_descriptor(3, 4, 64, 64, 32'h0BAD_0BAD, 1'b1);
  send_seed(3, 4, last_result_slot, 64, 64);
  wait_idle(30);
  expect_report(3, 4, SEED_CRC);

  parity_next = 1;
  send_key(4, 5, 64, 2);
  describe(4, 5, 64, 64);
  wait_idle(200);
  expect_report(4, 5, PARITY);
  if (emitted_index(4, 5) >= 0) fail("a block with a parity error was emitted");
  check_single_outcomes();
endtask

// a clk_usb reset aborts the seeds, and later words for the slots are refused
task automatic case_seed_abort();
  logic [3:0] slot_a, slot_b;
  $display("case seed_abort");
  do_reset();
  send_key(5, 1, 128, 2);
  send_descriptor(5, 1, 128, 64);
  slot_a = last_result_slot;
  send_seed(5, 1, slot_a, 128, 64, 0, 2);
  send_descriptor(6, 2, 128, 64);
  slot_b = last_result_slot;
  seed_beat(5, 1, slot_a, 0, 0, 1'b0, 1'b1);
  seed_beat(6, 2, slot_b, 0, 0, 1'b0, 1'b1);
  wait_idle(30);
  expect_report(5, 1, SEED_ABORT);
  expect_report(6, 2, DESCRIPTOR_ABORT);
  send_seed(5, 1, slot_a, 128, 64, 2, 6);
  wait_idle(30);
  expect_report(5, 1, SEED_REFUSED);
  check_single_outcomes();
endtask

// cases found by the pipeline model
task automatic case_model_counterexamples();
  logic [3:0] slot_a, slot_b;
  int total;
  $display("case model_counterexamples");
  do_reset();

  // seed words of two slots interleaved word by word, with a refused beat between them
  ingest_stall_percent = 50;
  send_key(6, 1, 320, 4);
  send_key(7, 1, 320, 4);
  send_descriptor(6, 1, 320, 64);
  slot_a = last_result_slot;
  send_descriptor(7, 1, 320, 64);
  slot_b = last_result_slot;
  total = (320 + 64 - 1 + 31) / 32;
  for (int w = 0; w < total; w++) begin
    send_seed(6, 1, slot_a, 320, 64, w, w + 1);
    if (w == 3) seed_beat(2, 9, 4'd9, 0, 32'h1, 1'b0, 1'b0);
    send_seed(7, 1, slot_b, 320, 64, w, w + 1);
  end
  wait_idle(400);
  ingest_stall_percent = 0;
  expect_report(6, 1, EMITTED);
  expect_report(7, 1, EMITTED);
  expect_report(2, 9, SEED_REFUSED);

  // zeroization while the last seed word waits in the ingest register
  send_key(1, 2, 64, 2);
  send_descriptor(1, 2, 64, 64);
  slot_a = last_result_slot;
  send_seed(1, 2, slot_a, 64, 64, 0, 3);
  ingest_stall_percent = 100;
  send_seed(1, 2, slot_a, 64, 64, 3, 4);
  zeroize <= 1'b1;
  repeat (5) @(posedge clk); #1;
  check_wiped("seed word in the ingest register");
  ingest_stall_percent = 0;
  wait_idle(200);
  expect_report(1, 2, ZEROIZED);
  if (emitted_index(1, 2) >= 0) fail("block ran across the zeroization");
  zeroize <= 1'b0;
  wait_idle(100);

  // a descriptor that arrives while the block's first frame is being received
  ingest_stall_percent = 90;
  wait_credit(3, 8);
  frame_sent = 1'b0;
  fork
    begin
      send_frame(3, 8, 640, 0, 20, 1'b1);
      frame_sent = 1'b1;
    end
  join_none
  repeat (20) @(posedge clk); #1;
  send_descriptor(3, 8, 640, 64);
  send_seed(3, 8, last_result_slot, 640, 64);
  while (!frame_sent) begin @(posedge clk); #1; end
  ingest_stall_percent = 0;
  wait_idle(300);
  expect_report(3, 8, EMITTED);

  // a word left from a descriptor that timed out meets the block's new descriptor
  send_descriptor(5, 20, 64, 64);
  slot_a = last_result_slot;
  send_seed(5, 20, slot_a, 64, 64, 0, 1);
  repeat ((TIMEOUT + 2) << TICK_LOG2) @(posedge clk); #1;
  expect_report(5, 20, DESCRIPTOR_TIMEOUT);
  send_descriptor(5, 20, 64, 64);
  if (last_result_slot != slot_a) fail("the new descriptor took another slot");
  send_seed(5, 20, last_result_slot, 64, 64, 1, 2);
  send_key(5, 20, 64, 2);
  send_seed(5, 20, last_result_slot, 64, 64);
  wait_idle(300);
  expect_report(5, 20, SEED_REFUSED);
  expect_report(5, 20, EMITTED);

  // a descriptor's result reaches the bridge before any report about the descriptor
  descriptor_result_ready <= 1'b0;
  frame_sent = 1'b0;
  fork
    begin
      send_descriptor(4, 70, 64, 64);
      frame_sent = 1'b1;
    end
  join_none
  repeat ((TIMEOUT + 2) << TICK_LOG2) @(posedge clk); #1;
  if (count_reports(4, 70, DESCRIPTOR_TIMEOUT) != 0) fail("descriptor reported before its result");
  descriptor_result_ready <= 1'b1;
  while (!frame_sent) begin @(posedge clk); #1; end
  if (last_result_code != R_ACCEPTED) fail("held descriptor not accepted");
  repeat ((TIMEOUT + 2) << TICK_LOG2) @(posedge clk); #1;
  expect_report(4, 70, DESCRIPTOR_TIMEOUT);
  check_single_outcomes();
endtask

// a seed abort retires a block while its next frame is being written
task automatic case_frame_in_progress();
  logic [3:0] slot_a;
  int ingested;
  $display("case frame_in_progress");
  do_reset();
  wait_credit(6, 30);
  send_frame(6, 30, 640, 0, 4, 1'b0);
  send_descriptor(6, 30, 640, 64);
  slot_a = last_result_slot;
  send_seed(6, 30, slot_a, 640, 64, 0, 2);
  ingest_stall_percent = 95;
  frame_sent = 1'b0;
  fork
    begin
      send_frame(6, 30, 640, 4, 16, 1'b1);
      frame_sent = 1'b1;
    end
  join_none
  repeat (30) @(posedge clk); #1;
  seed_beat(6, 30, slot_a, 0, 0, 1'b0, 1'b1);
  repeat (40) @(posedge clk); #1;
  ingested = ingest_words;
  ingest_stall_percent = 0;
  while (!frame_sent) begin @(posedge clk); #1; end
  wait_idle(50);
  if (ingest_words > ingested + 1) fail($sformatf("%0d words written after the abort", ingest_words - ingested));
  expect_report(6, 30, SEED_ABORT);
  expect_report(6, 30, ACCEPTED, 0);
  send_key(6, 31, 64, 2);
  describe(6, 31, 64, 64);
  wait_idle(300);
  expect_report(6, 31, EMITTED);
  check_single_outcomes();
endtask

// an emission cut by a clk_mem reset never reports its end
task automatic case_emission_cut();
  $display("case emission_cut");
  do_reset();
  emit_cut_off = 1'b1;
  send_key(2, 5, 64, 2);
  describe(2, 5, 64, 64);
  wait_idle(100);
  if (emitted_index(2, 5) < 0) fail("block not sent to the emitter");
  zeroize <= 1'b1;
  repeat (5000) @(posedge clk); #1;
  check_wiped("emission cut");
  expect_report(2, 5, ZEROIZED);
  if (!discard_done) fail("discard not done with the emission cut");
  zeroize <= 1'b0;
  emit_cut_off = 1'b0;
  wait_idle(100);
  expect_report(2, 5, EMITTED, 0);
  send_key(2, 6, 64, 2);
  describe(2, 6, 64, 64);
  wait_idle(300);
  expect_report(2, 6, EMITTED);
  check_single_outcomes();
endtask

// grants on the beats: unset after an initialization, the epoch, acknowledgements without a
// slot and while zeroized, the withdrawal, and every link again after the crossing was not ready
task automatic case_credit_grant();
  logic [31:0] acknowledged, state;
  int seen [LINK_COUNT];
  int epoch_before;
  $display("case credit_grant");
  do_reset();
  wait_idle(60);
  for (int l = 0; l < LINK_COUNT; l++)
    if (credit_seen[l] == 0 || credit_ack_valid[l] || credit_count[l] != 1 ||
        credit_epoch_seen[l] != initializations)
      fail($sformatf("link %0d after the initialization: seen %0d set %0d credit %0d epoch %0d", l,
                     credit_seen[l], credit_ack_valid[l], credit_count[l], credit_epoch_seen[l]));

  send_key(2, 7, 64, 2);
  wait_idle(60);
  if (!credit_ack_valid[2] || credit_ack[2] != 7) fail("bound block not acknowledged on the beats");
  register_read(16'h1200 + 16'h20 * 2 + 16'h1C, acknowledged);
  register_read(16'h1200 + 16'h20 * 2 + 16'h18, state);
  if (credit_ack[2] + credit_count[2] != int'(acknowledged) + int'(state[1]))
    fail($sformatf("beat grant %0d, registers ACKNOWLEDGED %0d credit %0d", credit_ack[2] + credit_count[2],
                   acknowledged, state[1]));
  send_frame(2, 8, 128, 2, 2, 1'b0);
  wait_idle(60);
  expect_report(2, 8, MISSING);
  if (credit_ack[2] != 8) fail("acknowledgement of a block without a slot not sent");

  zeroize <= 1'b1;
  wait_idle(100);
  for (int l = 0; l < LINK_COUNT; l++)
    if (credit_count[l] != 0) fail($sformatf("link %0d keeps a credit while zeroized", l));
  ack_dropped = 9;
  send_frame(2, 9, 64, 0, 2, 1'b1);
  wait_idle(60);
  expect_report(2, 9, ZEROIZED);
  if (!credit_ack_valid[2] || credit_ack[2] != 9) fail("acknowledgement while zeroized not sent");
  while (!discard_done) begin @(posedge clk); #1; end
  zeroize <= 1'b0;
  wait_idle(100);

  seen = credit_seen;
  beat_check = 1'b0;
  credit_ready <= 1'b0;
  repeat (50) @(posedge clk); #1;
  credit_ready <= 1'b1;
  wait_idle(60);
  beat_check = 1'b1;
  for (int l = 0; l < LINK_COUNT; l++)
    if (credit_seen[l] == seen[l]) fail($sformatf("link %0d not sent again after the crossing was not ready", l));

  epoch_before = credit_epoch_seen[0];
  do_reset();
  for (int l = 0; l < LINK_COUNT; l++)
    if (credit_epoch_seen[l] != epoch_before + 1 || credit_ack_valid[l])
      fail($sformatf("link %0d after a reset: epoch %0d, set %0d", l, credit_epoch_seen[l], credit_ack_valid[l]));
  check_single_outcomes();
endtask

// M4 of the message model: block 1 of link 3, started under the old epoch's grant, reaches
// the card after a clk_core reset while it is zeroized. It must be neither acknowledged nor
// reported, so that block 0, lost in the reset and sent again under the new epoch, is taken.
task automatic case_epoch_tag();
  int old_epoch;
  logic [31:0] dropped;
  $display("case epoch_tag");
  do_reset();
  send_key(3, 0, 64, 2);
  wait_idle(60);
  expect_report(3, 0, ACCEPTED);
  old_epoch = credit_epoch_seen[3];

  zeroize <= 1'b1;
  do_reset();
  if (credit_epoch_seen[3] != old_epoch + 1) fail($sformatf("epoch %0d after the reset", credit_epoch_seen[3]));
  send_frame(3, 1, 64, 0, 2, 1'b1, 32'h0, 1'b0, old_epoch);
  wait_idle(100);
  if (reports.size() != 0) fail($sformatf("%0d reports of a frame of the old epoch", reports.size()));
  if (credit_ack_valid[3]) fail($sformatf("frame of the old epoch acknowledged, link 3 set at %0d", credit_ack[3]));
  register_read(16'h1020, dropped);
  if (dropped != 1) fail($sformatf("FRAMES_OTHER_EPOCH %0d after one frame of the old epoch", dropped));
  while (!discard_done) begin @(posedge clk); #1; end
  zeroize <= 1'b0;
  wait_idle(100);

  send_key(3, 0, 64, 2);
  describe(3, 0, 64, 64);
  wait_idle(300);
  expect_report(3, 0, ACCEPTED);
  expect_report(3, 0, EMITTED);
  expect_report(3, 1, ZEROIZED, 0);
  expect_report(3, 0, STALE_KEY, 0);
  check_single_outcomes();
endtask

// A descriptor without its key is discarded by the zeroization's scan. The link must hold no
// key slot afterwards, get its credit at the clear and run its next block, also when the
// seed slot has the number of a key slot whose emission is under way.
task automatic link_state_after_discard(int link, string where);
  logic [31:0] state;
  register_read(16'h1200 + 16'h20 * 16'(link) + 16'h18, state);
  if (state[6:2] != 0 || state[11:7] != 0 || !state[1])
    fail($sformatf("link %0d %s: LINK_STATE key slots %0d, seed slots %0d, credit %0d", link, where,
                   state[6:2], state[11:7], state[1]));
  if (credit_count[link] != 1) fail($sformatf("link %0d %s: no credit on the beats", link, where));
endtask

task automatic pools_after_discard(string where);
  logic [31:0] value;
  register_read(16'h1008, value);
  if (value[12:8] != 16 || value[20:16] != 16)
    fail($sformatf("%s: KEY_STATUS free key slots %0d, free seed slots %0d", where, value[12:8],
                   value[20:16]));
endtask

task automatic case_zeroize_descriptor_only();
  int waited;
  bit cleared_early;
  $display("case zeroize_descriptor_only");
  do_reset();

  // descriptor and seed of (1, 5), no key
  describe(1, 5, 64, 64);
  wait_idle(50);
  zeroize <= 1'b1;
  waited = 0;
  while (!discard_done && waited < 2000) begin @(posedge clk); #1; waited++; end
  if (!discard_done) fail("discard not done after a descriptor without its key");
  expect_report(1, 5, DESCRIPTOR_ZEROIZED);
  zeroize <= 1'b0;
  wait_idle(100);
  link_state_after_discard(1, "after the clear");
  pools_after_discard("descriptor only");
  send_key(1, 6, 64, 2);
  describe(1, 6, 64, 64);
  wait_idle(300);
  expect_report(1, 6, ACCEPTED);
  expect_report(1, 6, EMITTED);
  link_state_after_discard(1, "after the next block");

  // (4, 0) emitting from the key slot with the number of the seed slot of (1, 7)
  do_reset();
  emit_cut_off = 1'b1;
  send_key(4, 0, 64, 2);
  describe(4, 0, 64, 64);
  wait_idle(100);
  if (emitted_index(4, 0) < 0) fail("(4, 0) not sent to the emitter");
  describe(1, 7, 64, 64);
  if (!dut.emitting || last_result_slot != dut.emitting_slot)
    fail($sformatf("seed slot %0d of (1, 7), emission %0d from key slot %0d", last_result_slot,
                   dut.emitting, dut.emitting_slot));
  zeroize <= 1'b1;
  cleared_early = 1'b0;
  repeat (300) begin
    @(posedge clk); #1;
    if (output_clear_request || discard_done) cleared_early = 1'b1;
  end
  if (cleared_early) fail("output stage cleared while an emission was under way");
  expect_report(1, 7, DESCRIPTOR_ZEROIZED);
  emit_cut_off = 1'b0;
  waited = 0;
  while (!discard_done && waited < 2000) begin @(posedge clk); #1; waited++; end
  if (!discard_done) fail("discard not done after the emission ended");
  expect_report(4, 0, EMITTED);
  expect_report(4, 0, ZEROIZED, 0);
  zeroize <= 1'b0;
  wait_idle(100);
  link_state_after_discard(1, "after the clear");
  link_state_after_discard(4, "after the clear");
  pools_after_discard("descriptor only and emission");
  send_key(1, 8, 64, 2);
  describe(1, 8, 64, 64);
  send_key(4, 1, 64, 2);
  describe(4, 1, 64, 64);
  wait_idle(600);
  expect_report(1, 8, EMITTED);
  expect_report(4, 1, EMITTED);
  link_state_after_discard(1, "after the next block");
  link_state_after_discard(4, "after the next block");
  check_single_outcomes();
endtask

// a run with +case=<name> runs that case alone
function automatic bit selected(string name);
  if (only_case != "" && only_case != name) return 1'b0;
  cases_run++;
  return 1'b1;
endfunction

task automatic run_cases();
  if (selected("in_order")) case_in_order();
  if (selected("interleaved")) case_interleaved();
  if (selected("late_seed")) case_late_seed();
  if (selected("stale_after_discard")) case_stale_after_discard();
  if (selected("reservation")) case_reservation();
  if (selected("zeroize_ready")) case_zeroize_ready();
  if (selected("refused_resend")) case_refused_resend();
  if (selected("discards")) case_discards();
  if (selected("seed_abort")) case_seed_abort();
  if (selected("model_counterexamples")) case_model_counterexamples();
  if (selected("emission_cut")) case_emission_cut();
  if (selected("frame_in_progress")) case_frame_in_progress();
  if (selected("credit_grant")) case_credit_grant();
  if (selected("epoch_tag")) case_epoch_tag();
  if (selected("zeroize_descriptor_only")) case_zeroize_descriptor_only();
  if (selected("shared_grants")) case_shared_grants();
  if (selected("withdrawal")) case_withdrawal();
  if (selected("generation_tag")) case_generation_tag();
  if (selected("busy_link")) case_busy_link();
  if (selected("all_links")) case_all_links();
  if (selected("withdrawal_under_frame")) case_withdrawal_under_frame();
  if (selected("generation_wrap")) case_generation_wrap();
  if (selected("m7_refused_tag")) case_m7_refused_tag();
  if (selected("zeroized_old_tag")) case_zeroized_old_tag();
  if (selected("withdrawal_after_bad_end")) case_withdrawal_after_bad_end();
  if (selected("passed_over_idle")) case_passed_over_idle();
  if (selected("zeroize_emission_credit")) case_zeroize_emission_credit();
endtask
