task automatic wait_tick(int tick, int after = 0);
  while (tick_index < tick || (tick_index == tick && tick_clocks % TICK_CLOCKS < after)) begin
    @(posedge clk); #1;
  end
endtask

task automatic wait_acknowledged(int link, int number, int limit = 100);
  int waited = 0;
  while (!shown_acknowledged(link, number) && waited < limit) begin
    @(posedge clk); #1;
    waited++;
  end
  if (!shown_acknowledged(link, number))
    fail($sformatf("(%0d, %0d) not acknowledged", link, number));
endtask

// the first frame of a block of 256 bits, whose later frames are held back
task automatic bind_first(int link, int number);
  wait_credit(link, number);
  send_frame(link, number, 256, 0, 4, 1'b0);
  wait_acknowledged(link, number);
endtask

// a frame past the expected offset discards a receiving block as a missing frame
task automatic drop_block(int link, int number);
  send_frame(link, number, 256, 6, 2, 1'b1);
  wait_idle(60);
  expect_report(link, number, MISSING);
endtask

task automatic expect_credit(int link, int credit, int generation, string where);
  if (credit_count[link] != credit || (generation >= 0 && credit_generation_seen[link] != generation))
    fail($sformatf("%s: link %0d has credit %0d generation %0d, expected %0d generation %0d", where, link,
                   credit_count[link], credit_generation_seen[link], credit, generation));
endtask

function automatic bit twelve_only(string name);
  if (LINK_COUNT >= SHARED + 5) return 1'b0;
  $display("case %s: not run with %0d links and %0d shared slots", name, LINK_COUNT, SHARED);
  return 1'b1;
endfunction

// Links 0 to 5 bind a block each. The first four get a shared credit at once and links 4 and 5
// wait. Each slot freed later goes to the next waiting link after the link granted last.
task automatic case_shared_grants();
  logic [31:0] value;
  int waiting = SHARED;
  begin_case("shared_grants");
  if (twelve_only("shared_grants")) return;
  do_reset();
  // planted: every grant pass starts at link 0
  if (plant == "grant_order") force dut.grant_link = '0;
  wait_tick(1, 100);
  for (int l = 0; l < SHARED + 2; l++)
    bind_first(l, 0);
  wait_idle(40);
  for (int l = 0; l < LINK_COUNT; l++)
    expect_credit(l, l < SHARED || l >= SHARED + 2, 0, "six links bound");
  register_read(16'h1008, value);
  if (value[12:8] != 16 - (SHARED + 2)) fail($sformatf("KEY_STATUS free key slots %0d", value[12:8]));
  for (int l = 0; l < SHARED + 2; l++) begin
    register_read(16'h1200 + 16'h20 * 16'(l) + 16'h18, value);
    if (value[6:2] != 1 || value[1] != (l < SHARED))
      fail($sformatf("link %0d LINK_STATE key slots %0d credit %0d", l, value[6:2], value[1]));
  end

  // a shared credit used leaves no room for another
  bind_first(2, 1);
  wait_idle(40);
  expect_credit(2, 0, 0, "link 2 used its shared credit");
  expect_credit(waiting, 0, 0, "link 2 used its shared credit");
  expect_credit(waiting + 1, 0, 0, "link 2 used its shared credit");

  // round robin after the link granted last, not from link 0
  drop_block(2, 1);
  wait_idle(40);
  expect_credit(waiting, 1, 0, "first slot freed");
  expect_credit(waiting + 1, 0, 0, "first slot freed");
  expect_credit(2, 0, 0, "first slot freed");
  bind_first(waiting, 1);
  drop_block(waiting, 1);
  wait_idle(40);
  expect_credit(waiting + 1, 1, 0, "second slot freed");
  expect_credit(waiting, 0, 0, "second slot freed");
  expect_credit(2, 0, 0, "second slot freed");
  bind_first(waiting + 1, 1);
  drop_block(waiting + 1, 1);
  wait_idle(40);
  expect_credit(2, 1, 0, "third slot freed");
  expect_credit(waiting, 0, 0, "third slot freed");
  expect_credit(waiting + 1, 0, 0, "third slot freed");
  for (int l = 0; l < LINK_COUNT; l++)
    if (withdrawals[l] != 0) fail($sformatf("link %0d withdrawn within the case's first two ticks", l));
  if (tick_index > 2) fail($sformatf("case ran into tick %0d", tick_index));
  check_single_outcomes();
endtask

// Unused shared credits are withdrawn at the second tick after they were given, and their
// slots go to waiting links. Own credits and used credits stay. A link whose credit was
// withdrawn gets no shared credit until one of its key slots is freed.
task automatic case_withdrawal();
  logic [31:0] value;
  int start;
  begin_case("withdrawal");
  if (twelve_only("withdrawal")) return;
  do_reset();
  wait_tick(1, 150);
  start = tick_index;
  for (int l = 0; l <= SHARED; l++)
    bind_first(l, 0);
  bind_first(3, 1);
  wait_idle(40);
  expect_credit(SHARED, 0, 0, "five links bound");

  // link 0 uses its shared credit after one tick, links 1 and 2 never use theirs
  wait_tick(start + 1, 150);
  bind_first(0, 1);
  wait_tick(start + 1, TICK_CLOCKS - 60);
  expect_credit(1, 1, 0, "before the second tick");
  expect_credit(2, 1, 0, "before the second tick");
  wait_tick(start + 2, 300);
  expect_credit(1, 0, 1, "after the second tick");
  expect_credit(2, 0, 1, "after the second tick");
  for (int l = 0; l < 3; l++) begin
    register_read(16'h1200 + 16'h20 * 16'(l) + 16'h18, value);
    if (int'(value[25:12]) != credit_generation_seen[l] || value[1] != 1'(credit_count[l]))
      fail($sformatf("link %0d LINK_STATE generation %0d credit %0d, beat generation %0d credit %0d", l,
                     value[25:12], value[1], credit_generation_seen[l], credit_count[l]));
  end
  expect_credit(SHARED, 1, 0, "after the second tick");
  expect_credit(0, 1, 0, "after the second tick");
  expect_credit(3, 0, 0, "after the second tick");
  for (int l = SHARED + 1; l < LINK_COUNT; l++)
    expect_credit(l, 1, 0, "idle link after the second tick");

  // later frames of a bound block keep the tag of its first frame
  send_frame(1, 0, 256, 4, 4, 1'b1, 32'h0, 1'b0, -1, 0);
  wait_idle(60);
  expect_report(1, 0, ACCEPTED);

  // the last slot of link 4 retires, so its credit becomes its own, and the freed shared
  // slot passes over links 1 and 2
  drop_block(SHARED, 0);
  wait_idle(40);
  expect_credit(SHARED, 1, 0, "link 4 without a key slot");
  expect_credit(1, 0, 1, "link 4 without a key slot");
  expect_credit(2, 0, 1, "link 4 without a key slot");
  expect_credit(3, 1, 0, "link 4 without a key slot");
  if (plant == "own_withdrawn") begin
    wait_tick(start + 3, 200);
    take_beat(SHARED, 0, credit_ack[SHARED], credit_ack_valid[SHARED], credit_epoch_seen[SHARED], 1);
  end
  wait_tick(start + 4, 300);
  expect_credit(SHARED, 1, 0, "own credit after the fourth tick");
  for (int l = 0; l < 4; l++)
    expect_credit(l, 0, 1, "after the fourth tick");
  for (int l = SHARED + 1; l < LINK_COUNT; l++)
    expect_credit(l, 1, 0, "idle link after the fourth tick");

  // a freed slot makes links 0 and 3 eligible again
  drop_block(0, 1);
  wait_idle(40);
  expect_credit(0, 1, 1, "link 0 after a slot was freed");
  expect_credit(3, 0, 1, "link 0 after a slot was freed");
  drop_block(3, 1);
  wait_idle(40);
  expect_credit(3, 1, 1, "link 3 after a slot was freed");
  expect_credit(1, 0, 1, "link 3 after a slot was freed");
  expect_credit(2, 0, 1, "link 3 after a slot was freed");
  check_single_outcomes();
endtask

// A first frame tagged with the generation before a withdrawal is refused, and the block
// sent again with the new tag binds and is emitted once.
task automatic case_generation_tag();
  logic [31:0] value;
  int start, resent, waited;
  begin_case("generation_tag");
  do_reset();
  wait_tick(1, 150);
  start = tick_index;
  send_key(6, 0, 64, 2);
  wait_idle(40);
  expect_credit(6, 1, 0, "link 6 holds a slot");

  // withdrawn and passed over while block 0 waits for its seed, though every shared slot is free
  wait_tick(start + 2, 300);
  expect_credit(6, 0, 1, "after the withdrawal");
  wait_tick(start + 3, 300);
  expect_credit(6, 0, 1, "a tick after the withdrawal");
  describe(6, 0, 64, 64);
  wait_idle(300);
  expect_report(6, 0, EMITTED);
  expect_credit(6, 1, 1, "own credit after block 0");

  send_frame(6, 1, 96, 0, 2, 1'b0, 32'h0, 1'b0, -1, 0);
  send_frame(6, 1, 96, 2, 1, 1'b1, 32'h0, 1'b0, -1, 0);
  wait_idle(60);
  if (credit_ack[6] != 0) fail($sformatf("first frame of the old generation acknowledged, link 6 at %0d", credit_ack[6]));
  if (count_reports(6, 1, ACCEPTED) + count_reports(6, 1, MISSING) + count_reports(6, 1, STALE_KEY) != 0)
    fail("(6, 1) of the old generation reported");
  expect_credit(6, 1, 1, "after the refused frame");
  register_read(16'h1200 + 16'h20 * 6 + 16'h1C, value);
  if (value != 0) fail($sformatf("ACKNOWLEDGED %0d after the refused frame", value));

  send_key(6, 1, 96, 2);
  describe(6, 1, 96, 64);
  wait_idle(300);
  expect_report(6, 1, ACCEPTED);
  expect_report(6, 1, EMITTED);
  if (emitted_index(6, 1) != 1 || emitted.size() != 2)
    fail($sformatf("%0d emissions", emitted.size()));

  // A first frame offered just after a tick waits for the tick event, which withdraws the
  // credit that the sender saw. The sender learns of it from the next beat, and sends the
  // block again once block 2 has left and the link has its own credit.
  wait_tick(tick_index + 1, 150);
  start = tick_index;
  send_key(6, 2, 64, 2);
  wait_idle(40);
  expect_credit(6, 1, 1, "shared credit for block 3");
  resent = resends;
  wait_tick(start + 2, 60);
  frame_sent = 1'b0;
  fork
    begin
      send_key(6, 3, 64, 2);
      frame_sent = 1'b1;
    end
  join_none
  for (waited = 0; credit_generation_seen[6] != 2 && waited < 400; waited++) begin
    @(posedge clk); #1;
  end
  if (frame_sent || shown_acknowledged(6, 3))
    fail("(6, 3) taken before the withdrawal, the sender did not send it again");
  describe(6, 2, 64, 64);
  for (waited = 0; !frame_sent && waited < 2000; waited++) begin
    @(posedge clk); #1;
  end
  if (resends != resent + 1)
    fail($sformatf("(6, 3) sent %0d times", resends - resent + 1));
  if (!shown_acknowledged(6, 3) || credit_generation_seen[6] != 2)
    fail($sformatf("(6, 3) sent again: link 6 acknowledged at %0d in generation %0d", credit_ack[6],
                   credit_generation_seen[6]));
  describe(6, 3, 64, 64);
  wait_idle(400);
  expect_report(6, 2, EMITTED);
  expect_report(6, 3, ACCEPTED);
  expect_report(6, 3, EMITTED);
  if (emitted.size() != 4) fail($sformatf("%0d emissions", emitted.size()));
  check_single_outcomes();
endtask

// one link sends with late seeds while eleven stay idle
task automatic case_busy_link();
  logic [31:0] value;
  int start;
  begin_case("busy_link");
  do_reset();
  for (int s = 0; s <= SHARED; s++)
    send_key(7, s, 64, 2);
  wait_idle(40);
  start = tick_index;
  expect_credit(7, 0, -1, "link 7 at its limit");
  register_read(16'h1200 + 16'h20 * 7 + 16'h18, value);
  if (value[6:2] != SHARED + 1 || value[1]) fail($sformatf("link 7 LINK_STATE key slots %0d credit %0d", value[6:2], value[1]));
  register_read(16'h1008, value);
  if (value[12:8] != 16 - (SHARED + 1)) fail($sformatf("KEY_STATUS free key slots %0d", value[12:8]));

  // the idle links keep their own credits across ticks, and a block beyond the limit is refused
  wait_tick(start + 2, 500);
  for (int l = 0; l < LINK_COUNT; l++)
    if (l != 7) expect_credit(l, 1, 0, "idle link");
  expect_credit(7, 0, -1, "link 7 after two ticks");
  send_frame(7, SHARED + 1, 64, 0, 2, 1'b1);
  wait_idle(60);
  if (credit_ack[7] != SHARED) fail($sformatf("block beyond the limit acknowledged, link 7 at %0d", credit_ack[7]));
  for (int s = 0; s <= SHARED; s++)
    describe(7, s, 64, 64);
  wait_idle(400 * (SHARED + 1));
  for (int s = 0; s <= SHARED; s++)
    expect_report(7, s, EMITTED);
  send_key(7, SHARED + 1, 64, 2);
  describe(7, SHARED + 1, 64, 64);
  wait_idle(400);
  expect_report(7, SHARED + 1, EMITTED);
  check_single_outcomes();
endtask

// Every link at its limit, late seeds, a zeroization with every link bound, sequences across
// the wrap on the last four links, and links beyond the count.
task automatic case_all_links();
  logic [31:0] value, dropped, refused;
  int generation_before [LINK_COUNT];
  int withdrawals_before [LINK_COUNT];
  int wrap_first = LINK_COUNT - SHARED;
  int ingested, late = -1, late_number, first;
  begin_case("all_links");
  if (twelve_only("all_links")) return;
  do_reset();

  // own slots on every link and the shared ones on the last links, two blocks each
  for (int l = wrap_first; l < LINK_COUNT; l++) begin
    send_key(l, -2, 64, 2);
    send_key(l, -1, 64, 2);
  end
  for (int l = 0; l < wrap_first; l++)
    send_key(l, 0, 64, 2);
  wait_idle(40);
  register_read(16'h1008, value);
  if (value[12:8] != 0) fail($sformatf("KEY_STATUS free key slots %0d with every link at its limit", value[12:8]));
  for (int l = 0; l < LINK_COUNT; l++)
    expect_credit(l, 0, -1, "every link at its limit");
  send_frame(3, 1, 64, 0, 2, 1'b1);
  wait_idle(60);
  if (credit_ack[3] != 0) fail("first frame taken with every slot bound");

  // late seeds: only some links are described
  describe(0, 0, 64, 64);
  describe(1, 0, 64, 64);
  describe(2, 0, 64, 64);
  describe(wrap_first, -2, 64, 64);
  describe(wrap_first, -1, 64, 64);
  wait_idle(2000);
  expect_report(0, 0, EMITTED);
  expect_report(1, 0, EMITTED);
  expect_report(2, 0, EMITTED);
  expect_report(wrap_first, -2, EMITTED);
  expect_report(wrap_first, -1, EMITTED);

  // every link bound again, one block running and one ready, then a zeroization
  send_key(0, 1, 64, 2);
  send_key(1, 1, 64, 2);
  send_key(2, 1, 64, 2);
  send_key(wrap_first, 0, 64, 2);
  job_hold = 1'b1;
  describe(3, 0, 64, 64);
  describe(wrap_first + 1, -2, 64, 64);
  wait_idle(100);
  for (int l = 0; l < LINK_COUNT; l++) begin
    register_read(16'h1200 + 16'h20 * 16'(l) + 16'h18, value);
    if (value[6:2] == 0) fail($sformatf("link %0d holds no key slot at the zeroization", l));
  end
  generation_before = credit_generation_seen;
  withdrawals_before = withdrawals;
  for (int l = 0; l < LINK_COUNT; l++)
    if (credit_count[l] == 1) late = l;
  if (late < 0) fail("no shared credit outstanding before the zeroization");
  zeroize <= 1'b1;

  // a first frame sent under the last grant arrives while zeroized with the old tag
  if (late >= 0) begin
    late_number = credit_ack[late] + 1;
    wait_idle(20);
    send_frame(late, late_number, 64, 0, 2, 1'b1, 32'h0, 1'b0, -1, generation_before[late]);
  end
  wait_idle(300);
  if (late >= 0) begin
    expect_report(late, late_number, ZEROIZED);
    if (!shown_acknowledged(late, late_number))
      fail($sformatf("(%0d, %0d) of the old generation not acknowledged while zeroized", late, late_number));
  end
  for (int l = 0; l < LINK_COUNT; l++)
    expect_credit(l, 0, (generation_before[l] + withdrawals[l] - withdrawals_before[l] + 1) % 16384, "zeroized");
  for (int l = 0; l < LINK_COUNT; l++) begin
    register_read(16'h1200 + 16'h20 * 16'(l) + 16'h18, value);
    if (int'(value[25:12]) != credit_generation_seen[l] || value[1])
      fail($sformatf("link %0d LINK_STATE generation %0d credit %0d while zeroized, beat generation %0d", l,
                     value[25:12], value[1], credit_generation_seen[l]));
  end
  for (int l = 0; l < 3; l++)
    expect_report(l, 1, ZEROIZED);
  for (int l = 3; l < wrap_first; l++)
    expect_report(l, 0, ZEROIZED);
  expect_report(wrap_first, 0, ZEROIZED);
  for (int l = wrap_first + 1; l < LINK_COUNT; l++) begin
    expect_report(l, -2, ZEROIZED);
    expect_report(l, -1, ZEROIZED);
  end
  job_hold = 1'b0;
  while (!discard_done) begin @(posedge clk); #1; end
  zeroize <= 1'b0;

  // a tick that came while zeroized is taken before the grant pass
  for (int waited = 0; waited < 600 && credit_count.sum() != LINK_COUNT; waited++) begin
    @(posedge clk); #1;
  end
  for (int l = 0; l < LINK_COUNT; l++)
    expect_credit(l, 1, (generation_before[l] + withdrawals[l] - withdrawals_before[l] + 1) % 16384,
                  "after the clear");
  register_read(16'h1008, value);
  if (value[12:8] != 16 || value[20:16] != 16)
    fail($sformatf("KEY_STATUS free slots %0d and %0d after the clear", value[12:8], value[20:16]));

  // across the wrap: the next blocks are newer than 2^32 - 1, the old ones stale
  for (int l = wrap_first; l < LINK_COUNT; l++) begin
    first = credit_ack[l] + 1;
    send_key(l, first, 64, 2);
    describe(l, first, 64, 64);
    send_key(l, first + 1, 64, 2);
    describe(l, first + 1, 64, 64);
  end
  wait_idle(3000);
  for (int l = wrap_first; l < LINK_COUNT; l++) begin
    first = credit_ack[l] - 1;
    if (first != (l == wrap_first || l == late ? 1 : 0))
      fail($sformatf("link %0d acknowledged at %0d after the wrap", l, credit_ack[l]));
    expect_report(l, first, EMITTED);
    expect_report(l, first + 1, EMITTED);
    register_read(16'h1200 + 16'h20 * 16'(l) + 16'h14, value);
    if (int'(value) != first + 1) fail($sformatf("link %0d LAST_RETIRED %0d", l, value));
  end
  send_key(LINK_COUNT - 2, -1, 64, 2);
  wait_idle(60);
  expect_report(LINK_COUNT - 2, -1, STALE_KEY);
  describe(LINK_COUNT - 1, -2, 64, 64, R_STALE);

  // links beyond the count
  register_read(16'h1010, dropped);
  register_read(16'h1014, refused);
  ingested = ingest_words;
  for (int l = LINK_COUNT; l < 16; l++) begin
    describe(l, 0, 64, 64, R_BAD_LINK);
    send_frame(l, 0, 64, 0, 2, 1'b1);
    send_frame(l, 1, 96, 2, 1, 1'b1);
  end
  seed_beat(LINK_COUNT + 1, 0, 4'd0, 0, 32'h5A5A_5A5A, 1'b0, 1'b0);
  wait_idle(60);
  if (ingest_words != ingested) fail($sformatf("%0d words written for links beyond the count", ingest_words - ingested));
  register_read(16'h1010, value);
  if (value != dropped + 2 * (16 - LINK_COUNT))
    fail($sformatf("FRAMES_DROPPED from %0d to %0d after %0d frames beyond the link count", dropped, value,
                   2 * (16 - LINK_COUNT)));
  register_read(16'h1014, value);
  if (value != refused + 1) fail($sformatf("SEEDS_REFUSED from %0d to %0d", refused, value));
  foreach (reports[i])
    if (reports[i].link >= LINK_COUNT && reports[i].code != SEED_REFUSED)
      fail($sformatf("report %02h for link %0d", reports[i].code, reports[i].link));
  for (int a = 16'h1200 + 16'h20 * LINK_COUNT; a < 16'h1400; a += 4) begin
    register_read(16'(a), value);
    if (value != 0) fail($sformatf("register %04h reads %08h", a, value));
  end
  check_single_outcomes();
endtask

// The second tick after a link's shared credit comes while the first frame that uses it is
// between its header and its end beat. The frame binds and the credit is not withdrawn.
task automatic case_withdrawal_under_frame();
  int start, header_tick, end_tick;
  int link = LINK_COUNT - 3;
  int other = LINK_COUNT - 4;
  begin_case("withdrawal_under_frame");
  do_reset();
  wait_tick(1, 150);
  start = tick_index;
  send_key(link, 0, 64, 2);
  send_key(other, 0, 64, 2);
  wait_idle(40);
  expect_credit(link, 1, 0, "shared credit given");
  expect_credit(other, 1, 0, "shared credit given");

  wait_tick(start + 1, TICK_CLOCKS - 100);
  ingest_stall_percent = 100;
  frame_sent = 1'b0;
  fork
    begin
      send_frame(link, 1, 640, 0, 20, 1'b1);
      frame_sent = 1'b1;
    end
  join_none
  repeat (40) @(posedge clk); #1;
  header_tick = tick_index;
  if (!ingest_valid || ingest_seed) fail("first frame not writing before the tick");
  wait_tick(start + 2, 400);
  if (frame_sent) fail("frame ended before the tick");
  ingest_stall_percent = 0;
  while (!frame_sent) begin @(posedge clk); #1; end
  end_tick = tick_index;
  if (header_tick != start + 1 || end_tick != start + 2)
    fail($sformatf("frame open from tick %0d to %0d, not across tick %0d", header_tick, end_tick, start + 2));
  if (withdrawals[other] != 1)
    fail($sformatf("link %0d credit withdrawn %0d times beside the open frame", other, withdrawals[other]));
  wait_acknowledged(link, 1);
  if (plant == "frame_withdrawal")
    credit_generation_seen[link] = 1;
  if (credit_generation_seen[link] != 0 || withdrawals[link] != 0)
    fail($sformatf("link %0d in generation %0d after %0d withdrawals, the credit was in use", link,
                   credit_generation_seen[link], withdrawals[link]));
  describe(link, 0, 64, 64);
  describe(link, 1, 640, 64);
  describe(other, 0, 64, 64);
  wait_idle(800);
  expect_report(link, 1, ACCEPTED);
  expect_report(link, 0, EMITTED);
  expect_report(link, 1, EMITTED);
  expect_report(other, 0, EMITTED);
  check_single_outcomes();
endtask

// The tag is the generation's low 7 bits, so after 130 zeroizations a first frame tagged 2
// binds and one tagged 1 is refused.
task automatic case_generation_wrap();
  logic [31:0] value;
  int tag;
  begin_case("generation_wrap");
  do_reset();
  for (int z = 0; z < 130; z++) begin
    zeroize <= 1'b1;
    repeat (10) @(posedge clk); #1;
    while (!discard_done) begin @(posedge clk); #1; end
    zeroize <= 1'b0;
    repeat (10) @(posedge clk); #1;
  end
  wait_idle(60);
  for (int l = 0; l < LINK_COUNT; l++)
    expect_credit(l, 1, 130, "after 130 zeroizations");
  register_read(16'h1200 + 16'h20 * 5 + 16'h18, value);
  if (value[25:12] != 130) fail($sformatf("link 5 LINK_STATE generation %0d after 130 zeroizations", value[25:12]));

  send_frame(5, 0, 64, 0, 2, 1'b1, 32'h0, 1'b0, -1, 1);
  wait_idle(60);
  if (credit_ack_valid[5]) fail($sformatf("first frame tagged 1 acknowledged in generation 130"));
  // planted: the sender tags with the next generation
  tag = plant == "tag_bits" ? 3 : -1;
  send_frame(5, 0, 64, 0, 2, 1'b1, 32'h0, 1'b0, -1, tag);
  wait_acknowledged(5, 0);
  describe(5, 0, 64, 64);
  wait_idle(400);
  expect_report(5, 0, EMITTED);
  check_single_outcomes();
endtask
