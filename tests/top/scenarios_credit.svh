  // Every link sends at its limit, each with its next block ready, while the credit frames
  // reach the sender late, twice, out of order or not at all. No first frame may be refused,
  // and no link may wait for a credit longer than a refresh period and the longest delay.
  // The host describes a block once the card has acknowledged it, so that a refused block
  // shows only as a refusal.
  task automatic scenario_credit_loss();
    string names[$] = '{"n64_m64_p14", "n257_m200_p22", "n64_m33_p24", "n64_m64_ones"};
    int unsigned per_link = 24;
    send_options options = default_options();
    longint unsigned deadline;
    block_entry blocks[$];
    int unsigned described = 0;
    logic [31:0] value;

    credit_loss = 1'b1;
    wait_limit = CREDIT_REFRESH + LONGEST_CREDIT_DELAY + 64'd20_000_000;
    options.frame_words = 4;

    // The last link numbers through the wrap of the 32-bit sequence. PLANT=numbering leaves a
    // number out on link 3.
    for (int unsigned k = 0; k < per_link; k++)
      for (int unsigned link = 0; link < LINKS; link++) begin
        logic [31:0] first = (link == LINKS - 1) ? 32'hFFFF_FFFD : 32'(1000 * link + 1);
        logic [31:0] skip = (plant == "numbering" && link == 3 && k >= 2) ? 32'd1 : 32'd0;
        block_entry entry = add_block(link, first + k + skip, load_case(names[(link + k) % names.size()]),
                                      EXPECT_EMIT);
        apply_output_plant(entry, blocks.size());
        queue_block(entry, options, null);
        blocks.push_back(entry);
      end

    // descriptors in the order of the acknowledgements, until the first error
    deadline = longint'($time) + 64'd40_000_000_000;
    while (described < blocks.size() && errors == 0 && longint'($time) < deadline) begin
      block_entry next = null;
      foreach (blocks[i])
        if (blocks[i].key_sent && !blocks[i].descriptor_sent &&
            acknowledged_blocks.exists(block_key(blocks[i].link, blocks[i].sequence_number)) &&
            (next == null || blocks[i].first_frame_time < next.first_frame_time))
          next = blocks[i];
      if (next == null)
        #1_000_000;
      else begin
        host_block(next, SEED_CHUNK_WORDS_MAX);
        described++;
      end
    end
    if (described < blocks.size())
      fail($sformatf("%0d of %0d blocks described, %0d started", described, blocks.size(), blocks_started));
    else begin
      wait_outcomes(20.0);
      #(CREDIT_REFRESH + ACKNOWLEDGE_WINDOW);
    end
    credit_loss = 1'b0;

    $display("credit frames: %0d from the card, %0d dropped, %0d delayed, %0d repeated, %0d replayed, %0d of an older epoch ignored",
             lossy_frames, frames_dropped, frames_delayed, frames_repeated, frames_replayed,
             older_epoch_frames);
    $display("first frames: %0d started, %0d acknowledged, %0d refused, longest %.1f us to the acknowledging frame",
             blocks_started, first_frames_acknowledged, refused_first_frames,
             real'(longest_acknowledgement) * 1.0e-6);
    if (frames_dropped == 0 || frames_delayed == 0 || frames_repeated == 0 || frames_replayed == 0)
      fail("the credit frames were not all dropped, delayed, repeated and replayed at least once");
    if (awaited.size() != 0)
      fail($sformatf("%0d first frames not acknowledged", awaited.size()));
    if (first_frames_acknowledged != blocks_started)
      fail($sformatf("%0d first frames acknowledged of %0d started", first_frames_acknowledged,
                     blocks_started));

    // the card's own acknowledged sequences, and the longest wait of each link
    for (int unsigned link = 0; link < LINKS; link++) begin
      host_register_read(REG_ACKNOWLEDGED + REG_LINK_STRIDE * 16'(link), value);
      $display("link %0d: last block %0d, ACKNOWLEDGED %0d, longest wait for a credit %.1f us (limit %.1f us)",
               link, last_number[link], value, real'(longest_wait[link]) * 1.0e-6,
               real'(wait_limit) * 1.0e-6);
      if (value !== last_number[link])
        fail($sformatf("link %0d: ACKNOWLEDGED %0d, last block %0d", link, value, last_number[link]));
    end
    wait_limit = 0;
  endtask
