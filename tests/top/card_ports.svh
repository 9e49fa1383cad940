  // port A toward the card: the reconciliation board's sender, one block at a time per link,
  // under the sender rule of the credit frames

  function automatic send_options default_options();
    send_options options = new;
    return options;
  endfunction

  // Byte 29 of a key frame is the low byte of the epoch under which its block was started.
  // Frames are tagged with the sender's epoch when they are made, and again when the block
  // starts.
  function automatic void tag_frames(input ether_frame frames[$], input logic [7:0] epoch);
    foreach (frames[i])
      frames[i].bytes[29] = epoch;
  endfunction

  // Bits 7:1 of byte 28 carry the low 7 bits of the link's credit generation under which the
  // block's first frame was last sent. PLANT=generation-tag tags them one generation ahead.
  bit generation_tag_ahead = 1'b0;

  initial begin
    #1;
    generation_tag_ahead = plant == "generation-tag";
  end

  function automatic void tag_generation(input ether_frame frames[$], input logic [6:0] generation);
    foreach (frames[i])
      frames[i].bytes[28][7:1] = generation;
  endfunction

  // frames of one block in offset order
  function automatic void block_frames(input block_entry entry, input send_options options,
                                       ref ether_frame frames[$]);
    logic [31:0] words[$] = entry.source.key;
    int unsigned bits = entry.source.n + options.length_delta;
    int unsigned total = (bits + 31) / 32;
    int unsigned offset = 0;
    int index = 0;

    while (words.size() < total)
      words.push_back('0);
    while (offset < total) begin
      key_frame fields = new;
      ether_frame frame;
      int unsigned count = total - offset < options.frame_words ? total - offset : options.frame_words;
      fields.link = entry.link;
      fields.sequence_number = entry.sequence_number;
      fields.offset = offset * 32;
      fields.block_bits = bits;
      fields.final_frame = (offset + count == total);
      for (int unsigned i = 0; i < count; i++)
        fields.words.push_back(words[offset + i]);
      if (fields.final_frame) begin
        fields.block_crc = block_crc_of(words[0:total - 1]);
        if (options.bad_block_crc)
          fields.block_crc[3] = !fields.block_crc[3];
      end
      frame = key_data_frame(fields);
      frame.corrupt_fcs = (index == options.corrupt_fcs_frame);
      if (index == options.error_frame)
        frame.error_at = 40;
      if (index != options.drop_frame)
        frames.push_back(frame);
      offset += count;
      index++;
    end
    tag_frames(frames, sender_epoch_tag());
    tag_generation(frames, sender_generation_tag(entry.link));
  endfunction

  class port_a_group;
    request      item;
    int unsigned remaining;
  endclass

  class port_a_block;
    block_entry      entry;
    send_options     options;
    ether_frame      frames[$];
    int unsigned     next_frame;
    bit              again;
    bit              again_generation;
    bit              reported;
    bit              sent_whole;
    port_a_group     group;
    longint unsigned queued_time;
    bit              acknowledged_seen;
  endclass

  class acknowledgement;
    int unsigned link;
    logic [31:0] sequence_number;
    logic [15:0] epoch;
    logic [GENERATION_WIDTH-1:0] generation;
    ether_frame  frame;
    block_entry  entry;
    int          reports;
  endclass

  // credit frames: the newest from the card, and the newest that reached the sender
  credit_view      card_credits;
  credit_view      sender_credits;
  int unsigned     credit_table[LINKS];
  longint unsigned credit_frames = 0;
  longint unsigned credit_frames_while_zeroized = 0;
  bit              expect_no_credit = 1'b0;

  // the card's credit frames: when each generation of a link was first shown, and when the
  // link's present credit was given
  longint unsigned generation_seen[longint unsigned];
  longint unsigned credit_given_time[LINKS];
  int unsigned     credit_losses[LINKS];
  credit_view      last_zeroized_credits;

  function automatic longint unsigned generation_key(input int unsigned link,
                                                     input logic [GENERATION_WIDTH-1:0] generation);
    return {32'(link), 32'(generation)};
  endfunction

  function automatic logic [7:0] sender_epoch_tag();
    return (sender_credits == null) ? 8'd0 : sender_credits.epoch[7:0];
  endfunction

  function automatic logic [6:0] sender_generation_tag(input int unsigned link);
    return (sender_credits == null || link >= LINKS) ? 7'd0
                                                     : sender_credits.generation[link][6:0] + 7'(generation_tag_ahead);
  endfunction

  // Sender state per link. The queues are kept for all sixteen link numbers, because a
  // push or pop on an element of an array of queues whose size is not a power of two is
  // lost in Verilator 5.046 (it works on a cleared copy of the element).
  localparam int unsigned QUEUE_LINKS = 16;
  port_a_block     waiting[QUEUE_LINKS][$];
  port_a_block     active[QUEUE_LINKS];
  port_a_block     outstanding[QUEUE_LINKS][$];
  port_a_block     finishing[$];
  bit              numbered[LINKS];
  logic [31:0]     last_number[LINKS];
  bit              unset_started[LINKS];
  logic [15:0]     unset_epoch[LINKS];
  logic [31:0]     unset_sequence[LINKS];
  int unsigned     next_link = 0;
  longint unsigned blocks_started = 0;
  longint unsigned blocks_sent_again = 0;
  longint unsigned resends_cancelled = 0;

  // first frames that the card must acknowledge
  localparam longint unsigned ACKNOWLEDGE_WINDOW = 64'd1_000_000_000;
  localparam longint unsigned CREDIT_REFRESH = 64'd1_048_576_000;
  acknowledgement  awaited[$];
  bit              acknowledged_blocks[longint unsigned];
  longint unsigned first_frames_acknowledged = 0;
  longint unsigned longest_acknowledgement = 0;
  longint unsigned refused_first_frames = 0;
  longint unsigned refused_left_generation = 0;
  longint unsigned generation_sends_again = 0;
  longint unsigned older_generation_words = 0;

  // links whose first frames a scenario expects refused, and the refusals seen there
  bit              refusal_expected[LINKS];
  longint unsigned refusals_expected_seen = 0;

  // the sender rule, or with PLANT=credit-bit a sender that looks at the credit bit alone
  function automatic bit sender_may_start(input int unsigned link, input logic [31:0] s,
                                          input credit_view view);
    if (view == null)
      return 1'b0;
    if (plant == "credit-bit")
      return view.credit[link];
    return credit_allows(view, link, s, unset_started[link] && unset_epoch[link] == view.epoch &&
                                        unset_sequence[link] != s);
  endfunction

  // time from the first card frame that allowed a link's next block to its start, checked
  // against wait_limit when it is set
  longint unsigned permitted_since[LINKS];
  longint unsigned longest_wait[LINKS];
  longint unsigned wait_limit = 0;

  // time from a block reaching the head of its link's queue to its start, and whether the
  // link ever had a block held back by its credit
  longint unsigned longest_start_wait[LINKS];
  bit              credit_limited[LINKS];

  function automatic port_a_block next_block(input int unsigned link);
    if (active[link] != null || waiting[link].size() == 0)
      return null;
    return waiting[link][0];
  endfunction

  function automatic void track_permits(input credit_view view);
    for (int unsigned link = 0; link < LINKS; link++) begin
      port_a_block block = next_block(link);
      if (block == null || !sender_may_start(link, block.entry.sequence_number, view))
        permitted_since[link] = 0;
      else if (permitted_since[link] == 0)
        permitted_since[link] = view.start_time;
    end
  endfunction

  // new blocks of a link are numbered consecutively
  function automatic void number_block(input block_entry entry);
    int unsigned link = entry.link;
    if (numbered[link] && entry.sequence_number != last_number[link] + 32'd1)
      fail($sformatf("block %s is not numbered next after (%0d, %0d)", entry.name(), link,
                     last_number[link]));
    numbered[link] = 1'b1;
    last_number[link] = entry.sequence_number;
  endfunction

  function automatic void record_start(input port_a_block block);
    block_entry  entry = block.entry;
    int unsigned link = entry.link;
    block.acknowledged_seen = 1'b0;
    tag_frames(block.frames, sender_epoch_tag());
    tag_generation(block.frames, sender_generation_tag(link));
    if (!sender_credits.set[link]) begin
      unset_started[link] = 1'b1;
      unset_epoch[link] = sender_credits.epoch;
      unset_sequence[link] = entry.sequence_number;
    end
    if (longint'($time) - block.queued_time > longest_start_wait[link])
      longest_start_wait[link] = longint'($time) - block.queued_time;
    if (permitted_since[link] != 0) begin
      longint unsigned waited = longint'($time) - permitted_since[link];
      if (waited > longest_wait[link])
        longest_wait[link] = waited;
      if (wait_limit != 0 && waited > wait_limit)
        fail($sformatf("block %s started %.1f us after the card's credit frame allowed it, limit %.1f us",
                       entry.name(), real'(waited) * 1.0e-6, real'(wait_limit) * 1.0e-6));
      else if (waited > CREDIT_REFRESH / 2)
        note($sformatf("block %s started %.1f us after the card's credit frame allowed it",
                       entry.name(), real'(waited) * 1.0e-6));
    end
    permitted_since[link] = 0;
    entry.key_sent = 1'b1;
    entry.first_frame_time = longint'($time);
    blocks_started++;
    outstanding[link].push_back(block);

    // the first frame that reaches the card intact must be acknowledged
    foreach (block.frames[i])
      if (!block.frames[i].corrupt_fcs && block.frames[i].error_at < 0) begin
        acknowledgement expected = new;
        expected.link = link;
        expected.sequence_number = entry.sequence_number;
        expected.epoch = sender_credits.epoch;
        expected.generation = sender_credits.generation[link];
        expected.frame = block.frames[i];
        expected.entry = entry;
        expected.reports = entry.port_a_accepted + entry.port_a_reports;
        awaited.push_back(expected);
        break;
      end
  endfunction

  // A first frame is acknowledged by a credit frame of its epoch that shows its block as
  // the link's acknowledged sequence, or by a report of its block. A sender that keeps the
  // rule starts the next block of the link only after such a frame, so a refused block can
  // be passed over only by a sender that does not. The frame counts as refused when neither
  // has come by the first credit frame that the card began more than the window after it.
  // A refusal is expected when the card's credit frames had left the frame's generation
  // before the window after it ended, since the frame then carries a tag that the card no
  // longer takes.
  function automatic bit generation_left(input int unsigned link, input logic [GENERATION_WIDTH-1:0] generation,
                                         input longint unsigned sent);
    longint unsigned key = generation_key(link, generation + 1'b1);
    return generation_seen.exists(key) && generation_seen[key] <= sent + ACKNOWLEDGE_WINDOW;
  endfunction

  function automatic void check_acknowledgements(input credit_view view);
    acknowledgement kept[$];
    foreach (awaited[i]) begin
      acknowledgement expected = awaited[i];
      int unsigned link = expected.link;
      longint unsigned sent = expected.frame.end_time;
      bit reported = expected.entry.port_a_accepted + expected.entry.port_a_reports > expected.reports;
      if (sent == 0 || view.start_time < sent)
        kept.push_back(expected);
      else if (view.epoch != expected.epoch)
        continue;
      else if ((view.set[link] && view.acknowledged(link) == expected.sequence_number) || reported) begin
        acknowledged_blocks[block_key(link, expected.sequence_number)] = 1'b1;
        first_frames_acknowledged++;
        if (view.start_time - sent > longest_acknowledgement)
          longest_acknowledgement = view.start_time - sent;
      end else if (view.start_time - sent > ACKNOWLEDGE_WINDOW &&
                   generation_left(link, expected.generation, sent)) begin
        refused_left_generation++;
        note($sformatf("first frame of %s under generation %0d refused, the card in generation %0d",
                       expected.entry.name(), expected.generation, view.generation[link]));
      end else if (view.start_time - sent > ACKNOWLEDGE_WINDOW && refusal_expected[link]) begin
        refusals_expected_seen++;
        note($sformatf("first frame of %s under generation %0d refused, the card in generation %0d (expected)",
                       expected.entry.name(), expected.generation, view.generation[link]));
      end else if (view.start_time - sent > ACKNOWLEDGE_WINDOW) begin
        refused_first_frames++;
        fail($sformatf("first frame of %s refused: no report of the block, and the credit frame %.3f ms after it shows %s",
                       expected.entry.name(), real'(view.start_time - sent) * 1.0e-9,
                       view.set[link] ? $sformatf("acknowledged %0d, grant %0d", view.acknowledged(link),
                                                  view.grant[link]) : "the link unset"));
      end else
        kept.push_back(expected);
    end
    awaited = kept;
  endfunction

  function automatic void check_overdue_acknowledgements();
    foreach (awaited[i])
      if (awaited[i].frame.end_time != 0 &&
          longint'($time) > awaited[i].frame.end_time + ACKNOWLEDGE_WINDOW + 2 * CREDIT_REFRESH) begin
        fail($sformatf("no credit frame after the first frame of (%0d, %0d)", awaited[i].link,
                       awaited[i].sequence_number));
        awaited.delete(i);
        return;
      end
  endfunction

  // credit frames on their way to the sender: each may be dropped, delayed, repeated or
  // replayed late when credit_loss is set
  class credit_delivery;
    longint unsigned due;
    credit_view      view;
  endclass

  bit              credit_loss = 1'b0;
  bit              credit_blackout = 1'b0;
  longint unsigned frames_blacked_out = 0;
  credit_delivery  deliveries[$];
  credit_view      credit_history[$];
  longint unsigned lossy_frames = 0;
  longint unsigned frames_dropped = 0;
  longint unsigned frames_delayed = 0;
  longint unsigned frames_repeated = 0;
  longint unsigned frames_replayed = 0;
  longint unsigned older_epoch_frames = 0;
  localparam longint unsigned LONGEST_CREDIT_DELAY = 64'd40_000_000;

  function automatic void deliver_later(input credit_view view, input longint unsigned delay);
    credit_delivery delivery = new;
    delivery.due = longint'($time) + delay;
    delivery.view = view;
    deliveries.push_back(delivery);
  endfunction

  function automatic void pass_credits(input credit_view view);
    longint unsigned index = lossy_frames++;
    if (credit_blackout) begin
      frames_blacked_out++;
      return;
    end
    if (!credit_loss) begin
      deliver_credits(view);
      return;
    end
    credit_history.push_back(view);
    if (credit_history.size() > 32)
      void'(credit_history.pop_front());
    if (plant == "credit-late") begin
      deliver_later(view, CREDIT_REFRESH + 64'd200_000_000);
      frames_delayed++;
    end else if (index % 3 == 2)
      frames_dropped++;
    else if (index % 7 == 0) begin
      deliver_later(view, 64'd4_000_000 + 64'd9_000_000 * (index % 5));
      frames_delayed++;
    end else begin
      deliver_credits(view);
      if (index % 5 == 1) begin
        deliver_later(view, 64'd12_000_000);
        frames_repeated++;
      end
    end
    if (index % 11 == 4 && credit_history.size() > 20) begin
      deliver_later(credit_history[credit_history.size() - 21], 64'd2_000_000);
      frames_replayed++;
    end
  endfunction

  function automatic void deliver_due_credits();
    credit_delivery kept[$];
    foreach (deliveries[i])
      if (deliveries[i].due <= longint'($time))
        deliver_credits(deliveries[i].view);
      else
        kept.push_back(deliveries[i]);
    deliveries = kept;
  endfunction

  // After a reconfiguration the card's epoch starts again at 1, so on the host's word the
  // sender forgets its epoch and its view, and takes the next credit frame as a new epoch.
  bit sender_epoch_forgotten = 1'b0;

  function automatic void sender_forget_epoch();
    sender_epoch_forgotten = 1'b1;
    sender_credits = null;
  endfunction

  // While sender_deaf is set the credit frames wait, and reach the sender in order when it
  // is cleared.
  bit              sender_deaf = 1'b0;
  credit_view      unheard_views[$];

  function automatic void sender_hear();
    credit_view views[$] = unheard_views;
    sender_deaf = 1'b0;
    unheard_views.delete();
    foreach (views[i])
      deliver_credits(views[i]);
  endfunction

  // Blocks of a link that the new words do not show acknowledged are sent again, in order,
  // from their first frame. The block under way stops unless it is shown acknowledged.
  function automatic void send_again_unacknowledged(input int unsigned link, input credit_view view);
    port_a_block kept[$];
    port_a_block again[$];
    foreach (outstanding[link][i])
      if (view.shows_acknowledged(link, outstanding[link][i].entry.sequence_number))
        kept.push_back(outstanding[link][i]);
      else
        again.push_back(outstanding[link][i]);
    outstanding[link] = kept;
    if (active[link] != null) begin
      port_a_block current = active[link];
      if (!view.shows_acknowledged(link, current.entry.sequence_number))
        active[link] = null;
    end
    for (int i = again.size() - 1; i >= 0; i--) begin
      ether_frame frames[$];
      block_frames(again[i].entry, again[i].options, frames);
      again[i].frames = frames;
      again[i].next_frame = 0;
      again[i].again = 1'b1;
      again[i].again_generation = 1'b1;
      again[i].queued_time = longint'($time);
      waiting[link].push_front(again[i]);
      blocks_sent_again++;
      generation_sends_again++;
      note($sformatf("link %0d generation %0d: block %s sent again", link, view.generation[link],
                     again[i].entry.name()));
    end
  endfunction

  // Sender time-out. A block whose first frame has left and that no credit frame taken since
  // has shown acknowledged is sent again from its first frame SENDER_TIMEOUT after that
  // frame's end, under the newest credit frame, once no copy of it is under way. A report
  // alone does not stop it, since a report carries no epoch. The frame faults of the earlier
  // copy are not repeated. PLANT=sender-timeout-off leaves the time-out out.
  localparam longint unsigned SENDER_TIMEOUT = 64'd10_000_000_000;
  longint unsigned sender_timeouts = 0;
  int unsigned     block_timeouts[longint unsigned];
  longint unsigned last_timeout_time[longint unsigned];

  function automatic void note_shown_acknowledged();
    for (int unsigned link = 0; link < LINKS; link++)
      foreach (outstanding[link][i])
        if (sender_credits.shows_acknowledged(link, outstanding[link][i].entry.sequence_number))
          outstanding[link][i].acknowledged_seen = 1'b1;
  endfunction

  function automatic send_options without_frame_faults(input send_options options);
    send_options kept = new;
    kept.frame_words = options.frame_words;
    kept.bad_block_crc = options.bad_block_crc;
    kept.length_delta = options.length_delta;
    return kept;
  endfunction

  // blocks sent again go ahead of new ones, in order of sequence
  function automatic void queue_again(input int unsigned link, input port_a_block block);
    int place = waiting[link].size();
    foreach (waiting[link][i]) begin
      logic [31:0] ahead = waiting[link][i].entry.sequence_number - block.entry.sequence_number;
      if (!waiting[link][i].again || $signed(ahead) > 0) begin
        place = i;
        break;
      end
    end
    waiting[link].insert(place, block);
  endfunction

  function automatic void check_sender_timeouts();
    if (plant == "sender-timeout-off")
      return;
    for (int unsigned link = 0; link < LINKS; link++) begin
      port_a_block kept[$];
      port_a_block due[$];
      foreach (outstanding[link][i]) begin
        port_a_block     block = outstanding[link][i];
        longint unsigned first_end = (block.frames.size() == 0) ? 0 : block.frames[0].end_time;
        if (!block.acknowledged_seen && active[link] != block && first_end != 0 &&
            longint'($time) >= first_end + SENDER_TIMEOUT)
          due.push_back(block);
        else
          kept.push_back(block);
      end
      if (due.size() == 0)
        continue;
      outstanding[link] = kept;
      foreach (due[i]) begin
        port_a_block     block = due[i];
        longint unsigned key = block_key(link, block.entry.sequence_number);
        ether_frame      frames[$];
        note($sformatf("block %s not shown acknowledged %.3f ms after its first frame: sent again",
                       block.entry.name(), real'(longint'($time) - block.frames[0].end_time) * 1.0e-9));
        block.options = without_frame_faults(block.options);
        block_frames(block.entry, block.options, frames);
        block.frames = frames;
        block.next_frame = 0;
        block.again = 1'b1;
        block.again_generation = 1'b0;
        block.queued_time = longint'($time);
        queue_again(link, block);
        blocks_sent_again++;
        sender_timeouts++;
        block_timeouts[key] = block_timeouts.exists(key) ? block_timeouts[key] + 1 : 1;
        last_timeout_time[key] = longint'($time);
      end
    end
  endfunction

  function automatic int unsigned timeouts_of(input block_entry entry);
    longint unsigned key = block_key(entry.link, entry.sequence_number);
    return block_timeouts.exists(key) ? block_timeouts[key] : 0;
  endfunction

  final
    $display("port A sender time-outs: %0d (limit %.1f ms)", sender_timeouts, real'(SENDER_TIMEOUT) * 1.0e-9);

  // A frame of a newer epoch means the card's tables were initialized: every block started
  // and not reported is sent again, in order, tagged with the new epoch when it starts. A
  // frame of an older epoch is ignored, or with PLANT=epoch-older taken as a new one.
  // Within an epoch a link's words are ignored when their generation is older than the
  // newest taken (PLANT=generation-older takes them), and a newer generation sends the
  // link's unacknowledged blocks again (PLANT=generation-stay does not).
  function automatic void deliver_credits(input credit_view view);
    logic [15:0] step = (sender_credits == null) ? 16'd0 : view.epoch - sender_credits.epoch;
    bit          renewed = sender_epoch_forgotten;
    credit_view  taken;
    if (sender_deaf) begin
      unheard_views.push_back(view);
      return;
    end
    if ($signed(step) < 0 && !renewed && plant != "epoch-older") begin
      older_epoch_frames++;
      return;
    end
    sender_epoch_forgotten = 1'b0;
    if (renewed)
      note($sformatf("sender takes the credit frame of epoch %0d as a new epoch", view.epoch));
    if (sender_credits == null || step != 0 || renewed) begin
      sender_credits = view.copy();
      if (step != 0 || renewed)
        for (int unsigned link = 0; link < LINKS; link++) begin
          port_a_block lost[$];
          foreach (outstanding[link][i])
            if (!outstanding[link][i].reported)
              lost.push_back(outstanding[link][i]);
          outstanding[link].delete();
          active[link] = null;
          unset_started[link] = 1'b0;
          for (int i = lost.size() - 1; i >= 0; i--) begin
            ether_frame frames[$];
            block_frames(lost[i].entry, lost[i].options, frames);
            lost[i].frames = frames;
            lost[i].next_frame = 0;
            lost[i].again = 1'b1;
            lost[i].again_generation = 1'b0;
            lost[i].queued_time = longint'($time);
            waiting[link].push_front(lost[i]);
            blocks_sent_again++;
            note($sformatf("epoch %0d: block %s sent again", view.epoch, lost[i].entry.name()));
          end
        end
      return;
    end

    taken = sender_credits.copy();
    taken.start_time = view.start_time;
    taken.number = view.number;
    for (int unsigned link = 0; link < LINKS; link++) begin
      int advance = generation_step(view.generation[link], sender_credits.generation[link]);
      if (advance < 0 && plant != "generation-older") begin
        older_generation_words++;
        continue;
      end
      taken.take_link(view, link);
      if (advance > 0 && plant != "generation-stay")
        send_again_unacknowledged(link, taken);
    end
    sender_credits = taken;
    for (int unsigned link = 0; link < LINKS; link++)
      forget_finished(link);
    note_shown_acknowledged();
  endfunction

  // A started block stays listed after its outcome until the words show it acknowledged.
  // An outcome alone may be one of an earlier epoch that arrived late, and the block is then
  // still sent again at a newer generation (finding M8).
  function automatic void forget_finished(input int unsigned link);
    port_a_block kept[$];
    foreach (outstanding[link][i])
      if (!outstanding[link][i].reported ||
          !sender_credits.shows_acknowledged(link, outstanding[link][i].entry.sequence_number))
        kept.push_back(outstanding[link][i]);
    outstanding[link] = kept;
  endfunction

  function automatic void list_outstanding(input port_a_block block);
    int unsigned link = block.entry.link;
    int          place = outstanding[link].size();
    foreach (outstanding[link][i]) begin
      logic [31:0] ahead = outstanding[link][i].entry.sequence_number - block.entry.sequence_number;
      if ($signed(ahead) > 0) begin
        place = i;
        break;
      end
    end
    outstanding[link].insert(place, block);
  endfunction

  // Blocks waiting to be sent again are checked against the newest words before their first
  // frame. One shown acknowledged by then is not sent again, and waits for its outcome
  // unless that has come. PLANT=resend-unchecked sends it all the same.
  function automatic void cancel_acknowledged_resends(input int unsigned link);
    if (sender_credits == null || plant == "resend-unchecked")
      return;
    while (waiting[link].size() != 0 && waiting[link][0].again &&
           sender_credits.shows_acknowledged(link, waiting[link][0].entry.sequence_number)) begin
      port_a_block block = waiting[link].pop_front();
      block.again = 1'b0;
      blocks_sent_again--;
      if (block.again_generation)
        generation_sends_again--;
      resends_cancelled++;
      note($sformatf("block %s shown acknowledged (grant %0d), not sent again", block.entry.name(),
                     sender_credits.grant[link]));
      if (!block.reported)
        list_outstanding(block);
    end
  endfunction

  // PLANT=report-missed: the sender misses the first report that port A delivers, so that
  // it sends that block again at the next epoch
  bit report_missed = 1'b0;

  function automatic void take_report(input int unsigned link, input logic [31:0] sequence_number);
    if (link >= LINKS)
      return;
    if (plant == "report-missed" && !report_missed) begin
      report_missed = 1'b1;
      note($sformatf("sender misses the report of (%0d, %0d)", link, sequence_number));
      return;
    end
    foreach (outstanding[link][i])
      if (outstanding[link][i].entry.sequence_number == sequence_number) begin
        outstanding[link][i].reported = 1'b1;
        if (sender_credits != null)
          forget_finished(link);
        return;
      end
    foreach (waiting[link][i])
      if (waiting[link][i].again && waiting[link][i].entry.sequence_number == sequence_number)
        waiting[link][i].reported = 1'b1;
  endfunction

  // blocks and groups whose last frame has left
  function automatic void retire_sent_blocks();
    port_a_block kept[$];
    foreach (finishing[i]) begin
      port_a_block block = finishing[i];
      if (block.frames[block.frames.size() - 1].end_time == 0)
        kept.push_back(block);
      else if (!block.sent_whole) begin
        block.sent_whole = 1'b1;
        block.entry.last_key_time = block.frames[block.frames.size() - 1].end_time;
        if (block.group != null) begin
          block.group.remaining--;
          if (block.group.remaining == 0)
            block.group.item.done = 1'b1;
        end
      end
    end
    finishing = kept;
  endfunction

  function automatic void queue_block(input block_entry entry, input send_options options,
                                      input port_a_group group);
    port_a_block block = new;
    block.entry = entry;
    block.options = options;
    block.group = group;
    block.queued_time = longint'($time);
    block_frames(entry, options, block.frames);
    if (block.frames.size() == 0) begin
      fail($sformatf("block %s has no frame to send", entry.name()));
      return;
    end
    number_block(entry);
    waiting[entry.link].push_back(block);
  endfunction

  function automatic void accept_request(input request item);
    port_a_group group = new;
    group.item = item;
    group.remaining = item.entries.size();
    foreach (item.entries[i])
      queue_block(item.entries[i], item.options, group);
  endfunction

  // one frame of the next link in turn that has a block under way or may start one; the
  // first frame of a block of held_link waits once the block has started
  int held_link = -1;

  function automatic void send_next_frame();
    for (int unsigned k = 0; k < LINKS; k++) begin
      int unsigned link = (next_link + k) % LINKS;
      port_a_block block = active[link];
      if (block == null)
        cancel_acknowledged_resends(link);
      if (block == null && waiting[link].size() != 0 &&
          sender_may_start(link, waiting[link][0].entry.sequence_number, sender_credits)) begin
        block = waiting[link].pop_front();
        active[link] = block;
        record_start(block);
        if (waiting[link].size() != 0)
          waiting[link][0].queued_time = longint'($time);
      end
      if (block == null && waiting[link].size() != 0)
        credit_limited[link] = 1'b1;
      if (block != null && int'(link) == held_link && block.next_frame == 0)
        continue;
      if (block != null) begin
        phy_a.send(block.frames[block.next_frame++]);
        if (block.next_frame == block.frames.size()) begin
          active[link] = null;
          finishing.push_back(block);
        end
        next_link = (link + 1) % LINKS;
        return;
      end
    end
  endfunction

  // A zeroized card withholds every credit, so the wait starts again at its clear. An
  // unused shared credit is held for up to two timer ticks, and a scenario that leaves one
  // unused raises the limit.
  longint unsigned waiting_limit = 64'd20_000_000_000;

  function automatic void check_waiting();
    for (int unsigned link = 0; link < LINKS; link++) begin
      port_a_block head = (waiting[link].size() != 0) ? waiting[link][0] : null;
      if (head == null)
        continue;
      if (expect_no_credit)
        head.queued_time = longint'($time);
      else if (active[link] == null && longint'($time) > head.queued_time + waiting_limit) begin
        fail($sformatf("no credit for block %s within %.1f ms", head.entry.name(),
                       real'(waiting_limit) * 1.0e-9));
        head.queued_time = longint'($time);
      end
    end
  endfunction

  final
    $display("port A sender: %0d blocks started, %0d sent again (%0d for a new generation, %0d more not sent again, shown acknowledged), %0d first frames acknowledged (longest %.1f us), %0d refused, %0d refused under a generation the card had left, %0d link words of an older generation ignored",
             blocks_started, blocks_sent_again, generation_sends_again, resends_cancelled, first_frames_acknowledged,
             real'(longest_acknowledgement) * 1.0e-6, refused_first_frames, refused_left_generation,
             older_generation_words);

  task automatic port_driver();
    forever begin
      while (port_requests.size() != 0)
        accept_request(port_requests.pop_front());
      deliver_due_credits();
      retire_sent_blocks();
      check_overdue_acknowledgements();
      check_waiting();
      check_sender_timeouts();
      if (phy_a.send_queue.size() == 0)
        send_next_frame();
      #200_000;
    end
  endtask

  task automatic send_block(input block_entry entry, input send_options options);
    request item = new;
    item.kind = REQUEST_SEND_BLOCK;
    item.entries.push_back(entry);
    item.options = options;
    port_requests.push_back(item);
    wait_request(item);
  endtask

  // Frames of several blocks, one frame of each link in turn.
  task automatic send_interleaved(input block_entry group[$], input send_options options);
    request item = new;
    item.kind = REQUEST_SEND_GROUP;
    item.entries = group;
    item.options = options;
    port_requests.push_back(item);
    wait_request(item);
  endtask

  // A scenario that drives the frames of a block itself takes its start from the sender.
  task automatic wait_start(input block_entry entry, input ether_frame frames[$],
                            input longint unsigned limit_ps);
    longint unsigned deadline = longint'($time) + limit_ps;
    port_a_block block = new;
    while (!sender_may_start(entry.link, entry.sequence_number, sender_credits)) begin
      if (longint'($time) > deadline) begin
        fail($sformatf("no credit for block %s within %.3f ms", entry.name(), real'(limit_ps) * 1.0e-9));
        return;
      end
      #200_000;
    end
    block.entry = entry;
    block.options = default_options();
    block.frames = frames;
    number_block(entry);
    record_start(block);
  endtask

  task automatic wait_acknowledged(input int unsigned link, input logic [31:0] sequence_number,
                                   input longint unsigned limit_ps);
    longint unsigned deadline = longint'($time) + limit_ps;
    logic [31:0] ahead;
    forever begin
      if (card_credits != null && card_credits.set[link]) begin
        ahead = sequence_number - card_credits.acknowledged(link);
        if ($signed(ahead) <= 0)
          return;
      end
      if (longint'($time) > deadline) begin
        fail($sformatf("(%0d, %0d) not acknowledged within %.3f ms", link, sequence_number,
                       real'(limit_ps) * 1.0e-9));
        return;
      end
      #1_000_000;
    end
  endtask

  task automatic wait_port_a_idle();
    while (!phy_a.idle())
      #1_000_000;
  endtask

  // port A from the card: reports and credits

  // Within an epoch a link stays set once set, its acknowledged sequence never goes back,
  // its generation never goes back and advances by at most one from frame to frame, and
  // within one generation its grant never falls. A new epoch is one more than the last, the
  // power-on initialization is the first, and its generations start at 0 (1 after the
  // withdrawal of a zeroization that the initialization meets).
  function automatic void check_first_generations(input credit_view view);
    for (int unsigned link = 0; link < LINKS; link++)
      if (view.generation[link] > 1)
        fail($sformatf("link %0d generation %0d in the first credit frame of epoch %0d", link,
                       view.generation[link], view.epoch));
  endfunction

  function automatic void check_credit_order(input credit_view view);
    logic [15:0] step;
    if (card_credits == null) begin
      note($sformatf("first credit frame, epoch %0d", view.epoch));
      if (view.epoch != 16'd1)
        fail($sformatf("first credit frame of epoch %0d, 1 expected", view.epoch));
      check_first_generations(view);
      return;
    end
    step = view.epoch - card_credits.epoch;
    if (step != 0) begin
      note($sformatf("credit frames of epoch %0d", view.epoch));
      if (step != 16'd1)
        fail($sformatf("credit frame of epoch %0d after epoch %0d", view.epoch, card_credits.epoch));
      check_first_generations(view);
      return;
    end
    for (int unsigned link = 0; link < LINKS; link++) begin
      int          advance = generation_step(view.generation[link], card_credits.generation[link]);
      logic [31:0] rise = view.grant[link] - card_credits.grant[link];
      if (advance < 0)
        fail($sformatf("link %0d generation %0d after %0d within epoch %0d", link, view.generation[link],
                       card_credits.generation[link], view.epoch));
      else if (advance > 1)
        fail($sformatf("link %0d generation %0d after %0d in the next credit frame", link,
                       view.generation[link], card_credits.generation[link]));
      else if (advance == 0 && card_credits.set[link] && view.set[link] && $signed(rise) < 0)
        fail($sformatf("link %0d grant %0d after %0d within generation %0d", link, view.grant[link],
                       card_credits.grant[link], view.generation[link]));
      if (card_credits.set[link]) begin
        logic [31:0] back = card_credits.acknowledged(link) - view.acknowledged(link);
        if (!view.set[link])
          fail($sformatf("link %0d unset again within epoch %0d", link, view.epoch));
        else if ($signed(back) > 0)
          fail($sformatf("link %0d acknowledged %0d after %0d", link, view.acknowledged(link),
                         card_credits.acknowledged(link)));
      end
    end
  endfunction

  // Conditions that read card_credits are nested, since a condition with a call or a
  // handle is not always cut short in the simulator.
  function automatic void note_generations(input credit_view view);
    bit new_epoch = 1'b1;
    if (card_credits != null)
      new_epoch = card_credits.epoch != view.epoch;
    if (new_epoch)
      generation_seen.delete();
    for (int unsigned link = 0; link < LINKS; link++) begin
      longint unsigned key = generation_key(link, view.generation[link]);
      if (!generation_seen.exists(key))
        generation_seen[key] = view.start_time;
      if (new_epoch) begin
        if (view.credit[link])
          credit_given_time[link] = view.start_time;
      end else begin
        if (view.credit[link] && (!card_credits.credit[link] || card_credits.grant[link] != view.grant[link] ||
                                  card_credits.generation[link] != view.generation[link]))
          credit_given_time[link] = view.start_time;
        if (card_credits.credit[link] && !view.credit[link])
          credit_losses[link]++;
      end
    end
  endfunction

  int unsigned unmatched_port_a_reports = 0;
  int          port_a_report_log[$];

  function automatic void take_port_a(input ether_frame frame);
    key_frame   fields;
    string      problem;
    logic [7:0] frame_type = parse_frame(frame, fields, problem);

    if (!frame.fcs_ok || !frame.preamble_ok || frame.error_seen) begin
      fail("port A frame with a bad check sequence, preamble or error flag");
      return;
    end
    if (problem != "")
      fail($sformatf("port A frame: %s", problem));

    case (frame_type)
      TYPE_REPORT: begin
        block_entry entry = find_block(fields.link, fields.sequence_number);
        int code = (fields.words.size() > 0) ? int'(fields.words[0][7:0]) : -1;
        // PLANT=timeout-report-lost loses every seed timeout report on port A
        if (plant == "timeout-report-lost" && code == REPORT_SEED_TIMEOUT)
          return;
        if (fields.words.size() != 1 || fields.offset != 0 || fields.block_bits != 0 || fields.final_frame)
          fail($sformatf("report frame of (%0d, %0d) with a malformed header", fields.link, fields.sequence_number));
        log_report(1'b1, fields.link, fields.sequence_number, code);
        if (entry == null) begin
          unmatched_port_a_reports++;
          port_a_report_log.push_back(code);
          note($sformatf("port A report %02h for (%0d, %0d), a block this run did not offer",
                         code, fields.link, fields.sequence_number));
        end else if (code == REPORT_ACCEPTED)
          entry.port_a_accepted++;
        else begin
          take_report(fields.link, fields.sequence_number);
          entry.port_a_reports++;
          entry.port_a_code = code;
        end
      end
      TYPE_CREDITS: begin
        credit_view view;
        int flip_word;
        int flip_bit;

        // PLANT=credit-flip-W-B flips bit B of word W of every credit frame, and
        // PLANT=credit-stop loses every credit frame after the twentieth
        if (plant.len() > 12 && plant.substr(0, 11) == "credit-flip-") begin
          string place = plant.substr(12, plant.len() - 1);
          flip_word = place.atoi();
          flip_bit = -1;
          for (int i = 0; i < place.len(); i++)
            if (place[i] == "-" && flip_bit < 0)
              flip_bit = place.substr(i + 1, place.len() - 1).atoi();
          if (flip_word < fields.words.size() && flip_bit >= 0 && flip_bit < 32)
            fields.words[flip_word][flip_bit] = !fields.words[flip_word][flip_bit];
        end
        if (plant == "credit-stop" && credit_frames >= 20)
          return;
        view = parse_credits(fields, frame.start_time, problem);
        if (problem != "")
          fail($sformatf("credit frame %0d: %s", fields.sequence_number, problem));
        // PLANT=generation-back shows link 0 one generation back in the fortieth credit frame
        if (view != null && plant == "generation-back" && credit_frames == 40)
          view.generation[0] = view.generation[0] - 1'b1;
        if (view != null) begin
          check_credit_order(view);
          note_generations(view);
          card_credits = view;
          credit_frames++;
          foreach (credit_table[i])
            credit_table[i] = view.credit[i];
          if (expect_no_credit) begin
            credit_frames_while_zeroized++;
            last_zeroized_credits = view;
            foreach (credit_table[i])
              if (credit_table[i] != 0)
                fail($sformatf("credit %0d for link %0d while zeroized", credit_table[i], i));
          end
          check_acknowledgements(view);
          track_permits(view);
          pass_credits(view);
        end
      end
      default:
        fail($sformatf("port A frame of type %02h", frame_type));
    endcase
  endfunction

  // port B from the card: final key, assembled per block
  longint unsigned port_b_frames = 0;
  longint unsigned port_b_unknown = 0;
  longint unsigned last_port_b_end = 0;

  function automatic void take_port_b(input ether_frame frame);
    key_frame   fields;
    string      problem;
    logic [7:0] frame_type = parse_frame(frame, fields, problem);
    block_entry entry;

    port_b_frames++;
    if (!frame.fcs_ok || !frame.preamble_ok || frame.error_seen) begin
      fail("port B frame with a bad check sequence, preamble or error flag");
      return;
    end
    if (problem != "" || frame_type != TYPE_FINAL_KEY) begin
      fail($sformatf("port B frame of type %02h: %s", frame_type, problem));
      return;
    end
    entry = find_block(fields.link, fields.sequence_number);
    if (entry == null) begin
      port_b_unknown++;
      fail($sformatf("final key for (%0d, %0d), a block this run did not offer", fields.link, fields.sequence_number));
      return;
    end
    if (entry.expectation == EXPECT_DISCARD || entry.expectation == EXPECT_NOT_EMITTED)
      fail($sformatf("final key frame of block %s, which must be discarded", entry.name()));
    if (entry.emitted >= entry.copies)
      fail($sformatf("block %s emitted again", entry.name()));
    if (!entry.emitting) begin
      entry.emitting = 1'b1;
      entry.emit_start_time = frame.start_time;
      if (entry.emitted != 0)
        keep_first_copy(entry);
      entry.output_words.delete();
    end
    if (fields.block_bits != entry.source.m)
      fail($sformatf("block %s: length %0d on port B, m = %0d", entry.name(), fields.block_bits, entry.source.m));
    if (fields.offset != entry.output_words.size() * 32)
      fail($sformatf("block %s: offset %0d on port B after %0d words", entry.name(), fields.offset,
                     entry.output_words.size()));
    foreach (fields.words[i])
      entry.output_words.push_back(fields.words[i]);
    if (fields.final_frame) begin
      entry.emitting = 1'b0;
      entry.emitted++;
      entry.emit_done_time = frame.end_time;
      if (entry.output_words.size() != (entry.source.m + 31) / 32)
        fail($sformatf("block %s: %0d words on port B", entry.name(), entry.output_words.size()));
      else if (fields.block_crc != block_crc_of(entry.output_words))
        fail($sformatf("block %s: block CRC %h on port B, %h computed", entry.name(), fields.block_crc,
                       block_crc_of(entry.output_words)));
      compare_output(entry);
      if (entry.emitted > 1)
        compare_copies(entry);
    end
  endfunction

  // A block emitted twice (a report lost in a clk_core reset) must leave twice the same.
  // PLANT=dup-copy flips a bit of the kept first copy.
  function automatic void keep_first_copy(input block_entry entry);
    if (entry.first_copy.size() != 0)
      return;
    entry.first_copy = entry.output_words;
    if (plant == "dup-copy" && entry.first_copy.size() != 0)
      entry.first_copy[0][0] = !entry.first_copy[0][0];
  endfunction

  function automatic void compare_copies(input block_entry entry);
    int unsigned wrong = 0;
    if (entry.output_words.size() != entry.first_copy.size()) begin
      fail($sformatf("block %s: copy %0d has %0d words, the first %0d", entry.name(), entry.emitted,
                     entry.output_words.size(), entry.first_copy.size()));
      return;
    end
    foreach (entry.output_words[i])
      if (entry.output_words[i] !== entry.first_copy[i])
        wrong++;
    if (wrong != 0)
      fail($sformatf("block %s: copy %0d differs from the first in %0d of %0d words", entry.name(),
                     entry.emitted, wrong, entry.output_words.size()));
    else
      note($sformatf("block %s: copy %0d identical to the first, %0d words", entry.name(), entry.emitted,
                     entry.output_words.size()));
  endfunction

  // frame gaps on the card's transmit side
  function automatic void check_gap(input ether_frame frame, input string port, ref longint unsigned last_end);
    if (last_end != 0 && frame.start_time - last_end < 64'd95_900)
      fail($sformatf("port %s: %0d ps between frames, 12 byte times expected", port,
                     frame.start_time - last_end));
    last_end = frame.end_time;
  endfunction

  longint unsigned last_port_a_end = 0;

  task automatic port_monitor();
    forever begin
      #1_000_000;
      while (phy_a.received.size() != 0) begin
        ether_frame frame = phy_a.received.pop_front();
        check_gap(frame, "A", last_port_a_end);
        note_source_address(0, frame);
        take_port_a(frame);
      end
      while (phy_b.received.size() != 0) begin
        ether_frame frame = phy_b.received.pop_front();
        check_gap(frame, "B", last_port_b_end);
        note_source_address(1, frame);
        take_port_b(frame);
      end
    end
  endtask
