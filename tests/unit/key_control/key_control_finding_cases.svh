// a frame whose end beat carries the given frame check result
task automatic send_frame_checked(int link, int number, int n, int first_word, int words, bit final_frame,
                                  bit frame_ok, int tag);
  kf_epoch <= 8'(credit_epoch_seen[link]);
  kf_tag <= 7'(tag);
  note_block(link, number);
  if (first_word == 0) frame_open[link] = 1'b1;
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
  kf_frame_ok <= frame_ok;
  kf_block_crc <= key_crc_of(link, number, n);
  kf_beat(2'd2);
  kf_frame_ok <= 1'b1;
  frame_open[link] = 1'b0;
endtask

task automatic expect_link_state(int link, int keys, int credit, int generation, string where);
  logic [31:0] value;
  register_read(16'h1200 + 16'h20 * 16'(link) + 16'h18, value);
  if (int'(value[6:2]) != keys || int'(value[1]) != credit || int'(value[25:12]) != generation)
    fail($sformatf("%s: link %0d LINK_STATE key slots %0d credit %0d generation %0d, expected %0d %0d %0d",
                   where, link, value[6:2], value[1], value[25:12], keys, credit, generation));
endtask

task automatic expect_no_report(int link, int number, string where);
  foreach (reports[i])
    if (reports[i].link == link && reports[i].number == number)
      fail($sformatf("%s: (%0d, %0d) reported %02h", where, link, number, reports[i].code));
endtask

task automatic expect_dropped(logic [31:0] previous, int added, string where);
  logic [31:0] value;
  register_read(16'h1010, value);
  if (value != previous + 32'(added))
    fail($sformatf("%s: FRAMES_DROPPED from %0d to %0d, expected %0d more", where, previous, value, added));
endtask

// M7. After a withdrawal block 1's first frame under the old tag is refused while the link
// holds its own credit of the new generation. Its later frame under the old tag is dropped,
// and one under the new tag (the first frame sent again and lost) ends the block as a
// missing frame, acknowledged and reported once.
task automatic case_m7_refused_tag();
  logic [31:0] value, dropped;
  int link = LINK_COUNT - 2;
  int start;
  begin_case("m7_refused_tag");
  do_reset();
  // planted: the refused block remembered under the new tag
  if (plant == "refused_tag") force dut.link_refused_tag[LINK_COUNT - 2] = 7'd1;
  wait_tick(1, 150);
  start = tick_index;
  bind_first(link, 0);
  wait_idle(40);
  expect_credit(link, 1, 0, "shared credit given");
  wait_tick(start + 2, 300);
  expect_credit(link, 0, 1, "after the withdrawal");
  drop_block(link, 0);
  wait_idle(40);
  expect_credit(link, 1, 1, "own credit of the new generation");
  expect_link_state(link, 0, 1, 1, "before the refused frame");

  // first frame under the old tag
  register_read(16'h1010, dropped);
  send_frame(link, 1, 256, 0, 4, 1'b0, 32'h0, 1'b0, -1, 0);
  wait_idle(60);
  if (shown_acknowledged(link, 1)) fail("first frame of the old generation acknowledged");
  expect_no_report(link, 1, "first frame of the old generation");
  register_read(16'h1200 + 16'h20 * 16'(link) + 16'h1C, value);
  if (value != 0) fail($sformatf("ACKNOWLEDGED %0d after the refused frame", value));
  expect_link_state(link, 0, 1, 1, "after the refused frame");
  expect_dropped(dropped, 0, "refused first frame");

  // later frame under the old tag
  send_frame(link, 1, 256, 4, 4, 1'b1, 32'h0, 1'b0, -1, 0);
  wait_idle(60);
  if (shown_acknowledged(link, 1)) fail("later frame of the refused transmission acknowledged");
  expect_no_report(link, 1, "later frame of the refused transmission");
  expect_dropped(dropped, 1, "later frame of the refused transmission");

  // later frame under the new tag, its first frame lost
  send_frame(link, 1, 256, 4, 4, 1'b1, 32'h0, 1'b0, -1, 1);
  wait_idle(60);
  if (!shown_acknowledged(link, 1)) fail("later frame of the block sent again not acknowledged");
  expect_report(link, 1, MISSING);
  expect_report(link, 1, ACCEPTED, 0);
  register_read(16'h1200 + 16'h20 * 16'(link) + 16'h14, value);
  if (value != 1) fail($sformatf("LAST_RETIRED %0d after the missing frame", value));

  // a repeat of it is stale, acknowledged and not reported again
  send_frame(link, 1, 256, 4, 4, 1'b1, 32'h0, 1'b0, -1, 1);
  wait_idle(60);
  expect_report(link, 1, MISSING);
  expect_report(link, 1, STALE_KEY, 0);
  expect_dropped(dropped, 1, "repeat after the missing frame");

  // and a late frame under the old tag is stale, also without a report
  send_frame(link, 1, 256, 4, 4, 1'b1, 32'h0, 1'b0, -1, 0);
  wait_idle(60);
  expect_report(link, 1, MISSING);
  expect_report(link, 1, STALE_KEY, 0);
  if (reports.size() != 2) fail($sformatf("%0d reports after the late frames of block 1", reports.size()));
  expect_credit(link, 1, 1, "after block 1");

  send_key(link, 2, 64, 2);
  describe(link, 2, 64, 64);
  wait_idle(300);
  expect_report(link, 2, EMITTED);
  if (emitted.size() != 1) fail($sformatf("%0d emissions", emitted.size()));
  check_single_outcomes();
endtask

// A first frame under a tag two generations old arrives while zeroized. The zeroized row
// comes ahead of the tag check, so the block is acknowledged and retired as zeroized.
task automatic case_zeroized_old_tag();
  int link = 3;
  int other = LINK_COUNT - 1;
  int start;
  begin_case("zeroized_old_tag");
  do_reset();
  wait_tick(1, 150);
  start = tick_index;
  bind_first(link, 0);
  wait_tick(start + 2, 300);
  expect_credit(link, 0, 1, "after the withdrawal");

  zeroize <= 1'b1;
  wait_idle(100);
  expect_credit(link, 0, 2, "zeroized");
  expect_credit(other, 0, 1, "zeroized");
  expect_report(link, 0, ZEROIZED);
  // planted: the frames are held back until after the clear
  if (plant == "zeroized_tag") begin
    while (!discard_done) begin @(posedge clk); #1; end
    zeroize <= 1'b0;
    wait_idle(100);
  end
  send_frame(link, 1, 64, 0, 2, 1'b1, 32'h0, 1'b0, -1, 0);
  send_frame(other, 0, 64, 0, 2, 1'b1, 32'h0, 1'b0, -1, 0);
  wait_idle(100);
  if (!shown_acknowledged(link, 1)) fail($sformatf("(%0d, 1) under the old tag not acknowledged while zeroized", link));
  if (!shown_acknowledged(other, 0)) fail("first frame under the old tag not acknowledged while zeroized");
  expect_report(link, 1, ZEROIZED);
  expect_report(link, 1, ACCEPTED, 0);
  expect_report(other, 0, ZEROIZED);
  expect_report(other, 0, ACCEPTED, 0);

  while (!discard_done) begin @(posedge clk); #1; end
  zeroize <= 1'b0;
  wait_idle(100);
  expect_credit(link, 1, 2, "after the clear");
  expect_credit(other, 1, 1, "after the clear");
  send_key(link, 2, 64, 2);
  describe(link, 2, 64, 64);
  send_key(other, 1, 64, 2);
  describe(other, 1, 64, 64);
  wait_idle(600);
  expect_report(link, 2, EMITTED);
  expect_report(other, 1, EMITTED);
  if (started.size() != 2) fail($sformatf("%0d jobs started", started.size()));
  check_single_outcomes();
endtask

// The second tick after a shared credit comes under a first frame classified as binding,
// whose end beat then fails its frame check. The block is not bound and the withdrawal
// skipped at that tick is made at the next one.
task automatic case_withdrawal_after_bad_end();
  logic [31:0] value, dropped;
  int link = LINK_COUNT - 1;
  int start, header_tick;
  begin_case("withdrawal_after_bad_end");
  do_reset();
  wait_tick(1, 150);
  start = tick_index;
  send_key(link, 0, 64, 2);
  wait_idle(40);
  expect_credit(link, 1, 0, "shared credit given");
  register_read(16'h1010, dropped);

  wait_tick(start + 1, TICK_CLOCKS - 100);
  ingest_stall_percent = 100;
  frame_sent = 1'b0;
  fork
    begin
      send_frame_checked(link, 1, 640, 0, 20, 1'b1, 1'b0, 0);
      frame_sent = 1'b1;
    end
  join_none
  repeat (40) @(posedge clk); #1;
  header_tick = tick_index;
  if (!ingest_valid || ingest_seed) fail("first frame not writing before the tick");
  wait_tick(start + 2, 300);
  if (frame_sent) fail("frame ended before the tick");
  if (header_tick != start + 1) fail($sformatf("header taken at tick %0d", header_tick));
  expect_credit(link, 1, 0, "second tick under the open frame");
  if (withdrawals[link] != 0) fail("credit withdrawn under the open first frame");
  ingest_stall_percent = 0;
  while (!frame_sent) begin @(posedge clk); #1; end
  // planted: the skipped withdrawal is forgotten
  if (plant == "skip_forgotten") force dut.credit_age[LINK_COUNT - 1] = '0;
  wait_idle(60);
  if (tick_index != start + 2) fail($sformatf("frame ended at tick %0d", tick_index));
  if (shown_acknowledged(link, 1)) fail("first frame with a bad end beat acknowledged");
  expect_no_report(link, 1, "first frame with a bad end beat");
  expect_dropped(dropped, 1, "first frame with a bad end beat");
  register_read(16'h1008, value);
  if (value[12:8] != 15) fail($sformatf("KEY_STATUS free key slots %0d after the bad end beat", value[12:8]));
  expect_credit(link, 1, 0, "after the bad end beat");

  wait_tick(start + 3, 300);
  expect_credit(link, 0, 1, "tick after the skipped withdrawal");
  if (withdrawals[link] != 1) fail($sformatf("link %0d withdrawn %0d times", link, withdrawals[link]));
  expect_link_state(link, 1, 0, 1, "tick after the skipped withdrawal");

  describe(link, 0, 64, 64);
  wait_idle(300);
  expect_report(link, 0, EMITTED);
  expect_credit(link, 1, 1, "own credit after block 0");
  send_key(link, 1, 640, 8);
  describe(link, 1, 640, 64);
  wait_idle(600);
  expect_report(link, 1, ACCEPTED);
  expect_report(link, 1, EMITTED);
  check_single_outcomes();
endtask

// A link whose shared credit was withdrawn stays without a credit while every other link is
// idle and grant passes run, until one of its two key slots is freed. It then gets a shared
// credit at once.
task automatic case_passed_over_idle();
  int link = 5;
  int other = LINK_COUNT - 4;
  int start;
  begin_case("passed_over_idle");
  do_reset();
  // planted: the link never passed over, or passed over after its slot is freed
  if (plant == "passed_idle") force dut.link_passed = '0;
  wait_tick(1, 150);
  start = tick_index;
  bind_first(link, 0);
  bind_first(link, 1);
  wait_idle(40);
  expect_credit(link, 1, 0, "two slots bound");
  wait_tick(start + 2, 300);
  expect_credit(link, 0, 1, "after the withdrawal");
  if (plant == "passed_kept") force dut.link_passed = 1 << link;

  // grant passes from another link's block, and two further ticks
  bind_first(other, 0);
  drop_block(other, 0);
  wait_idle(40);
  expect_credit(other, 1, 0, "other link without a slot");
  for (int t = 3; t <= 4; t++) begin
    wait_tick(start + t, 300);
    expect_credit(link, 0, 1, $sformatf("tick %0d after the grant", t));
    for (int l = 0; l < LINK_COUNT; l++)
      if (l != link) expect_credit(l, 1, 0, "idle link");
    if (dut.key_shared_used != 1) fail($sformatf("shared count %0d with one shared slot bound", dut.key_shared_used));
  end
  expect_link_state(link, 2, 0, 1, "passed over");

  drop_block(link, 1);
  wait_idle(40);
  expect_credit(link, 1, 1, "one of two slots freed");
  expect_link_state(link, 1, 1, 1, "one of two slots freed");
  if (dut.key_shared_used != 1) fail($sformatf("shared count %0d with one shared credit", dut.key_shared_used));
  bind_first(link, 2);
  wait_idle(40);
  expect_report(link, 1, MISSING);
  expect_report(link, 2, ACCEPTED, 0);
  expect_link_state(link, 2, 1, 1, "block 2 bound");
  check_single_outcomes();
endtask

// No credit while zeroized, also after the emission that held a slot ends inside the
// zeroization and its link holds no slot. Credits return at the clear.
bit zeroize_credit_watch = 1'b0;

always @(negedge clk)
  if (zeroize_credit_watch)
    for (int l = 0; l < LINK_COUNT; l++)
      if (dut.link_credit[l] || credit_count[l] != 0) begin
        fail($sformatf("link %0d credit %0d, last beat %0d, while zeroized", l, dut.link_credit[l],
                       credit_count[l]));
        zeroize_credit_watch = 1'b0;
      end

task automatic case_zeroize_emission_credit();
  int link = 2;
  int other = LINK_COUNT - 1;
  int waited;
  begin_case("zeroize_emission_credit");
  do_reset();
  emit_cut_off = 1'b1;
  send_key(link, 0, 64, 2);
  describe(link, 0, 64, 64);
  bind_first(other, 0);
  wait_idle(100);
  if (emitted_index(link, 0) < 0) fail("block not sent to the emitter");
  expect_link_state(link, 1, 1, 0, "emitting");

  zeroize <= 1'b1;
  wait_idle(60);
  zeroize_credit_watch = 1'b1;
  wait_idle(240);
  expect_report(other, 0, ZEROIZED);
  expect_link_state(link, 1, 0, 1, "emitting while zeroized");
  expect_link_state(other, 0, 0, 1, "discarded while zeroized");
  if (discard_done) fail("discard done with the emission under way");

  emit_cut_off = 1'b0;
  wait_idle(300);
  expect_report(link, 0, EMITTED);
  expect_report(link, 0, ZEROIZED, 0);
  expect_link_state(link, 0, 0, 1, "emission ended while zeroized");
  if (!discard_done) fail("discard not done after the emission ended");
  // planted: a credit set after the slot was freed
  if (plant == "zeroize_credit") force dut.link_credit = 1 << link;
  wait_idle(300);
  for (int l = 0; l < LINK_COUNT; l++)
    expect_link_state(l, 0, 0, 1, "before the clear");
  zeroize_credit_watch = 1'b0;
  zeroize <= 1'b0;

  for (waited = 0; waited < 600 && credit_count.sum() != LINK_COUNT; waited++) begin
    @(posedge clk); #1;
  end
  for (int l = 0; l < LINK_COUNT; l++)
    expect_credit(l, 1, 1, "after the clear");
  send_key(link, 1, 64, 2);
  describe(link, 1, 64, 64);
  send_key(other, 1, 64, 2);
  describe(other, 1, 64, 64);
  wait_idle(600);
  expect_report(link, 1, EMITTED);
  expect_report(other, 1, EMITTED);
  check_single_outcomes();
endtask
