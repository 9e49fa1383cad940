  // key frame headers held across the next frame, source addresses of both ports, and a
  // register read that meets the parser's reset mark

  // source address of every frame that the card sends, port A at index 0 and port B at 1
  localparam logic [47:0] SOURCE_PORT_A = 48'h02000000000A;
  localparam logic [47:0] SOURCE_PORT_B = 48'h02000000000B;

  longint unsigned source_frames[2];
  longint unsigned source_wrong[2];
  logic [47:0]     source_first_wrong[2];

  function automatic void note_source_address(input int port, input ether_frame frame);
    logic [47:0] expected = (port == 0) != (plant == "source-swap") ? SOURCE_PORT_A : SOURCE_PORT_B;
    logic [47:0] seen = '0;
    if (frame.bytes.size() < 12)
      return;
    for (int i = 6; i < 12; i++)
      seen = {seen[39:0], frame.bytes[i]};
    source_frames[port]++;
    if (seen !== expected) begin
      if (source_wrong[port] == 0)
        source_first_wrong[port] = seen;
      source_wrong[port]++;
    end
  endfunction

`ifndef GATE_LEVEL
  localparam logic [15:0] REG_FRAMES_OTHER_EPOCH = 16'h1020;

  function automatic string mac_text(input logic [47:0] address);
    return $sformatf("%02h:%02h:%02h:%02h:%02h:%02h", address[47:40], address[39:32], address[31:24],
                     address[23:16], address[15:8], address[7:0]);
  endfunction

  // Power-up and a short block. Every frame on port A from the first credit frame on, and
  // every final-key frame on port B, must carry its port's own address.
  task automatic scenario_source_address();
    block_entry entry = add_block(2, 30, load_case("n64_m33_p24"), EXPECT_EMIT);
    string      names[2] = '{"A", "B"};
    longint unsigned reports_before = source_frames[0];

    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(5.0);
    #2_000_000;
    for (int port = 0; port < 2; port++) begin
      $display("port %s: %0d frames, %0d of them not from %s%s", names[port], source_frames[port],
               source_wrong[port], mac_text(port == 0 ? SOURCE_PORT_A : SOURCE_PORT_B),
               source_wrong[port] != 0 ? {", the first from ", mac_text(source_first_wrong[port])} : "");
      if (source_wrong[port] != 0)
        fail($sformatf("%0d of %0d frames on port %s with source address %s, %s expected", source_wrong[port],
                       source_frames[port], names[port], mac_text(source_first_wrong[port]),
                       mac_text(port == 0 ? SOURCE_PORT_A : SOURCE_PORT_B)));
    end
    if (credit_frames == 0 || entry.port_a_reports == 0 || entry.port_a_accepted == 0)
      fail($sformatf("port A sent %0d credit frames and %0d reports of %s, at least one of each expected",
                     credit_frames, entry.port_a_reports + entry.port_a_accepted, entry.name()));
    if (source_frames[1] == 0)
      fail("no final-key frame on port B");
  endtask

  // header and end beats that key_control takes from key_frame_rx
  typedef struct {
    bit              end_beat;
    bit              frame_ok;
    int unsigned     link;
    logic [31:0]     sequence_number;
    logic [7:0]      epoch;
    int unsigned     offset;
    int unsigned     block_bits;
    bit              final_frame;
    logic [6:0]      generation;
    longint unsigned time_taken;
  } header_beat_t;

  bit           header_watch = 1'b0;
  header_beat_t header_beats[$];

  initial forever begin
    wait (header_watch);
    @(posedge card.clk_core);
    if (card.kf_valid === 1'b1 && card.kf_ready === 1'b1 && (card.kf_kind === 2'd0 || card.kf_kind === 2'd2)) begin
      header_beat_t beat;
      beat.end_beat = card.kf_kind == 2'd2;
      beat.frame_ok = card.kf_frame_ok;
      beat.link = card.kf_link;
      beat.sequence_number = card.kf_sequence;
      beat.epoch = card.kf_epoch;
      beat.offset = card.kf_offset;
      beat.block_bits = card.kf_block_bits;
      beat.final_frame = card.kf_final;
      beat.generation = card.kf_generation;
      beat.time_taken = longint'($time);
      header_beats.push_back(beat);
    end
  end

  // Frame ends whose header entries are not all written when the next frame's header bytes
  // start to shift in, read from key_frame_rx. This is the hold that the scenario must reach.
  int unsigned held_ends = 0;

  initial forever begin
    logic [143:0] kept;
    bit           counted;
    wait (header_watch);
    @(posedge card.clk_rx_a);
    if (card.key_receiver.end_pending === 1'b1) begin
      kept = card.key_receiver.header;
      counted = 1'b0;
      while (card.key_receiver.end_pending === 1'b1) begin
        @(posedge card.clk_rx_a);
        if (!counted && card.key_receiver.end_pending === 1'b1 && card.key_receiver.end_headers === 1'b1 &&
            card.key_receiver.end_step != 2'd3 && card.key_receiver.header !== kept) begin
          counted = 1'b1;
          held_ends++;
        end
      end
    end
  end

  // Crossing hold: port A's crossing is shown full from the end of one frame of the train
  // until the next frame's bytes 12 to 20 are in key_frame_rx's header register, so that the
  // held frame's header entries wait while the next header shifts in. The force is released
  // here in every case.
  localparam int unsigned HEADER_HOLD_CROSSING_FRAME = 1;
  localparam longint unsigned HEADER_HOLD_CROSSING_LIMIT = 64'd20_000_000;

  bit          crossing_reached = 1'b0;
  int unsigned crossing_index = 0;
  logic [1:0]  crossing_step = '0;
  bit          crossing_pending = 1'b0;

  task automatic hold_crossing(input int unsigned frame);
    int unsigned     ends = 0;
    longint unsigned deadline = longint'($time) + HEADER_HOLD_CROSSING_LIMIT;
    bit              started = 1'b0;

    crossing_reached = 1'b0;
    while (ends <= frame && longint'($time) < deadline) begin
      @(posedge card.clk_rx_a);
      if (card.key_receiver.finish === 1'b1)
        ends++;
    end
    if (ends <= frame) begin
      fail($sformatf("crossing hold: frame %0d of the train did not end", frame));
      return;
    end

    `TB_FORCE(card.key_receiver.crossing.full, 1'b1);
    while (longint'($time) < deadline) begin
      @(posedge card.clk_rx_a);
      if (card.key_receiver.byte_index < 11'd12)
        started = 1'b1;
      if (started && card.key_receiver.byte_index >= 11'd21)
        break;
    end
    crossing_index = card.key_receiver.byte_index;
    crossing_step = card.key_receiver.end_step;
    crossing_pending = card.key_receiver.end_pending;
    `TB_RELEASE(card.key_receiver.crossing.full);
    crossing_reached = started && crossing_index >= 21 && crossing_index < 30 && crossing_pending &&
                       crossing_step == 2'd0;
    $display("crossing hold: released at byte %0d of the next frame, end pending %0d, end step %0d",
             crossing_index, crossing_pending, crossing_step);
  endtask

  function automatic bit beat_matches(input header_beat_t beat, input ether_frame frame);
    return beat.link == frame.bytes[15] && beat.sequence_number == get_le(frame.bytes, 16, 4) &&
           beat.offset == get_le(frame.bytes, 20, 3) && beat.block_bits == get_le(frame.bytes, 23, 3) &&
           beat.final_frame == frame.bytes[28][0] && beat.generation == frame.bytes[28][7:1] &&
           beat.epoch == frame.bytes[29];
  endfunction

  function automatic string beat_text(input header_beat_t beat);
    return $sformatf("link %0d sequence %08h offset %0d length %0d final %0d generation %0d epoch byte %02h",
                     beat.link, beat.sequence_number, beat.offset, beat.block_bits, beat.final_frame,
                     beat.generation, beat.epoch);
  endfunction

  // Twelve single-frame blocks, one on each link under its credit, sent back to back, with
  // a host zeroize taken while they arrive. The frames that end after zeroize rises take the
  // header-only path, which waits for key_control while it discards, so the crossing is held
  // full past the next frame's header. Every header beat must be that of a frame sent, and
  // the counters and each link's sequences must follow the frames that were delivered. A
  // frame that the zeroize cuts or that is complete in the buffer when it rises is neither
  // acknowledged nor reported.
  // The train carries two cases. In the crossing-hold case the crossing is held full from
  // the end of frame HEADER_HOLD_CROSSING_FRAME until the next frame's byte 20, before the
  // zeroize, and that next frame is then lost to the overflow check. In the zeroize-train
  // case the zeroize packet is sent during frame HEADER_HOLD_ZEROIZE_FRAME, or that of
  // +zeroize_frame=N, and +zeroize_delay_ns=D delays it by D ns.
  // +header_hold_case=zeroize-train leaves the crossing hold out.
  // PLANT=header-hold-count expects each counter one higher, PLANT=header-hold-sequence
  // expects each delivered link's sequences one higher, and PLANT=header-hold-beat compares
  // the beats with link 0's frame under another epoch byte.
  localparam int unsigned HEADER_HOLD_ZEROIZE_FRAME = 6;

  task automatic scenario_header_hold();
    block_entry      blocks[LINKS];
    ether_frame      train[LINKS];
    logic [31:0]     acknowledged_before[LINKS];
    logic [31:0]     retired_before[LINKS];
    logic [31:0]     value;
    logic [31:0]     other_epoch_before;
    logic [31:0]     dropped_before;
    logic [31:0]     other_epoch_after;
    logic [31:0]     dropped_after;
    int unsigned     host_unmatched_before = host_unmatched_reports;
    int unsigned     port_a_unmatched_before;
    int              delivered[LINKS];
    int unsigned     cut_frames = 0;
    longint unsigned frames_before;
    int unsigned     after_rise = 0;
    int unsigned     before_rise = 0;
    longint unsigned rise_time = 0;
    longint unsigned deadline;
    bit              all_allowed = 1'b0;
    int unsigned     zeroize_frame = HEADER_HOLD_ZEROIZE_FRAME;
    int unsigned     zeroize_delay_ns = 0;
    int unsigned     count_shift = plant == "header-hold-count" ? 1 : 0;
    int unsigned     sequence_shift = plant == "header-hold-sequence" ? 1 : 0;
    string           cases = "both";

    void'($value$plusargs("zeroize_frame=%d", zeroize_frame));
    void'($value$plusargs("zeroize_delay_ns=%d", zeroize_delay_ns));
    void'($value$plusargs("header_hold_case=%s", cases));
    if (cases != "both" && cases != "zeroize-train") begin
      fail($sformatf("header-hold case %s unknown, both or zeroize-train expected", cases));
      return;
    end

    // one block a link, each in one frame tagged with the epoch and the link's generation
    for (int unsigned link = 0; link < LINKS; link++) begin
      ether_frame frames[$];
      blocks[link] = add_block(link, 40 + link, load_case("n64_m33_p24"), EXPECT_ANY);
      block_frames(blocks[link], default_options(), frames);
      if (frames.size() != 1)
        fail($sformatf("block %s in %0d frames, 1 expected", blocks[link].name(), frames.size()));
      train[link] = frames[0];
    end
    deadline = longint'($time) + 64'd3_000_000_000;
    while (!all_allowed && longint'($time) < deadline) begin
      all_allowed = 1'b1;
      for (int unsigned link = 0; link < LINKS; link++)
        all_allowed &= sender_may_start(link, blocks[link].sequence_number, sender_credits);
      if (!all_allowed)
        #200_000;
    end
    if (!all_allowed) begin
      fail("not every link has a credit 3 ms after the bring-up");
      return;
    end
    for (int unsigned link = 0; link < LINKS; link++) begin
      ether_frame one[$] = '{train[link]};
      tag_frames(one, sender_epoch_tag());
      tag_generation(one, sender_generation_tag(link));
      blocks[link].key_sent = 1'b1;
    end
    if (sender_epoch_tag() != 8'd1)
      fail($sformatf("sender in epoch %0d after the bring-up, 1 expected", sender_credits.epoch));

    // counters and each link's sequences before the train
    host_register_read(REG_FRAMES_OTHER_EPOCH, other_epoch_before);
    host_register_read(REG_FRAMES_DROPPED, dropped_before);
    for (int unsigned link = 0; link < LINKS; link++) begin
      host_register_read(REG_ACKNOWLEDGED + REG_LINK_STRIDE * 16'(link), acknowledged_before[link]);
      host_register_read(REG_LAST_RETIRED + REG_LINK_STRIDE * 16'(link), retired_before[link]);
    end
    port_a_unmatched_before = unmatched_port_a_reports;

    // the train, and the zeroize sent while its frames arrive
    header_beats.delete();
    held_ends = 0;
    header_watch = 1'b1;
    frames_before = phy_a.frames_sent;
    if (cases == "both")
      fork
        hold_crossing(HEADER_HOLD_CROSSING_FRAME);
      join_none
    foreach (train[link])
      phy_a.send(train[link]);
    while (phy_a.frames_sent < frames_before + zeroize_frame)
      #8_000;
    if (zeroize_delay_ns != 0)
      #(longint'(zeroize_delay_ns) * 1000);
    host_zeroize();
    deadline = longint'($time) + 64'd20_000_000;
    while (card.zeroize_core !== 1'b1 && longint'($time) < deadline)
      @(posedge card.clk_core);
    rise_time = longint'($time);
    if (card.zeroize_core !== 1'b1)
      fail("zeroize not asserted on clk_core 20 us after the host's zeroize packet");
    wait_port_a_idle();
    foreach (train[link]) begin
      if (train[link].end_time < rise_time)
        before_rise++;
      else
        after_rise++;
      $display("frame of %s ends %.3f us from the zeroize", blocks[link].name(),
               real'(longint'(train[link].end_time) - longint'(rise_time)) * 1.0e-6);
    end
    $display("zeroize asserted on clk_core %.3f us after the first frame's end, %0d frames ended before it and %0d after, the last %.3f us after",
             real'(rise_time - train[0].end_time) * 1.0e-6, before_rise, after_rise,
             real'(train[LINKS - 1].end_time - rise_time) * 1.0e-6);
    if (before_rise == 0 || after_rise < 2)
      fail("the zeroization does not fall inside the train of frames");

    // key_control's discard, then the registers and the reports
    deadline = longint'($time) + 64'd3_000_000_000;
    do begin
      #50_000_000;
      host_register_read(REG_ZEROIZE_STATUS, value);
    end while (!value[ZEROIZE_STATUS_DISCARD_DONE] && longint'($time) < deadline);
    if (!value[ZEROIZE_STATUS_DISCARD_DONE])
      fail($sformatf("discard not done 3 ms after the zeroize, ZEROIZE_STATUS %h", value));
    #300_000_000;
    header_watch = 1'b0;
    if (plant == "header-hold-beat")
      train[0].bytes[29] = train[0].bytes[29] + 8'd1;

    // Every header beat against the frames sent. A frame counts as delivered when its end
    // beat follows, and as cut when the next header comes first, which key_control closes
    // as a failed frame and counts in FRAMES_DROPPED.
    foreach (delivered[link])
      delivered[link] = 0;
    foreach (header_beats[i]) begin
      bit known = 1'b0;
      bit ended;
      if (header_beats[i].end_beat)
        continue;
      ended = i + 1 < header_beats.size() && header_beats[i + 1].end_beat && header_beats[i + 1].frame_ok;
      if (!ended && i + 1 < header_beats.size())
        cut_frames++;
      foreach (train[link])
        if (beat_matches(header_beats[i], train[link])) begin
          known = 1'b1;
          if (ended)
            delivered[link]++;
        end
      $display("header beat at %.3f us from the zeroize: %s, %s%s",
               real'(longint'(header_beats[i].time_taken) - longint'(rise_time)) * 1.0e-6,
               beat_text(header_beats[i]), ended ? "ended" : "cut", known ? "" : ", from no frame sent");
      if (!known)
        fail($sformatf("key_control took a header that no frame carried: %s", beat_text(header_beats[i])));
    end
    foreach (delivered[link])
      if (delivered[link] > 1)
        fail($sformatf("frame of %s delivered %0d times", blocks[link].name(), delivered[link]));
    $display("%0d frame ends held with header entries unwritten while the next frame's header arrived, %0d frames cut by the zeroize",
             held_ends, cut_frames);
    if (held_ends == 0)
      fail("no frame end was held with its header entries unwritten while the next frame's header arrived, so the case is not reached");
    if (cases == "both" && !crossing_reached)
      fail($sformatf("crossing hold not reached: released at byte %0d with end pending %0d and end step %0d, byte 21 to 29 with no header entry written expected",
                     crossing_index, crossing_pending, crossing_step));

    // the counters
    host_register_read(REG_FRAMES_OTHER_EPOCH, other_epoch_after);
    host_register_read(REG_FRAMES_DROPPED, dropped_after);
    $display("FRAMES_OTHER_EPOCH %0d after %0d, FRAMES_DROPPED %0d after %0d", other_epoch_after,
             other_epoch_before, dropped_after, dropped_before);
    if (other_epoch_after != other_epoch_before + count_shift)
      fail($sformatf("FRAMES_OTHER_EPOCH %0d after the train, %0d before, and every frame carried epoch byte 1",
                     other_epoch_after, other_epoch_before));
    if (dropped_after != dropped_before + cut_frames + count_shift)
      fail($sformatf("FRAMES_DROPPED %0d after the train, %0d before, with %0d frames cut", dropped_after,
                     dropped_before, cut_frames));

    // A delivered frame is acknowledged and its block retired, at the zeroization's discard
    // or as zeroized, so both sequences become its own. A frame that was not delivered
    // leaves both as they were.
    for (int unsigned link = 0; link < LINKS; link++) begin
      logic [31:0] acknowledged;
      logic [31:0] retired;
      logic [31:0] expected;
      host_register_read(REG_ACKNOWLEDGED + REG_LINK_STRIDE * 16'(link), acknowledged);
      host_register_read(REG_LAST_RETIRED + REG_LINK_STRIDE * 16'(link), retired);
      $display("link %0d: %s, ACKNOWLEDGED %08h (before %08h), LAST_RETIRED %08h (before %08h), reports host %0d (%02h) port A %0d (%02h)",
               link, delivered[link] != 0 ? "delivered" : "not delivered", acknowledged, acknowledged_before[link],
               retired, retired_before[link], blocks[link].host_reports, blocks[link].host_code,
               blocks[link].port_a_reports, blocks[link].port_a_code);
      expected = delivered[link] != 0 ? blocks[link].sequence_number + sequence_shift : acknowledged_before[link];
      if (acknowledged != expected)
        fail($sformatf("link %0d ACKNOWLEDGED %08h, %08h expected", link, acknowledged, expected));
      expected = delivered[link] != 0 ? blocks[link].sequence_number + sequence_shift : retired_before[link];
      if (retired != expected)
        fail($sformatf("link %0d LAST_RETIRED %08h, %08h expected", link, retired, expected));
      if (delivered[link] != 0 && (blocks[link].host_reports != 1 || blocks[link].host_code != REPORT_ZEROIZED ||
                                   blocks[link].port_a_reports != 1 || blocks[link].port_a_code != REPORT_ZEROIZED))
        fail($sformatf("block %s delivered: %0d host reports (last %02h) and %0d port A reports (last %02h), one of 8a each expected",
                       blocks[link].name(), blocks[link].host_reports, blocks[link].host_code,
                       blocks[link].port_a_reports, blocks[link].port_a_code));
      if (delivered[link] == 0 && blocks[link].host_reports + blocks[link].port_a_reports +
                                  blocks[link].host_accepted + blocks[link].port_a_accepted != 0)
        fail($sformatf("block %s not delivered, yet reported", blocks[link].name()));
    end
    if (host_unmatched_reports != host_unmatched_before || unmatched_port_a_reports != port_a_unmatched_before)
      fail($sformatf("%0d host and %0d port A reports of blocks that no frame carried",
                     host_unmatched_reports - host_unmatched_before,
                     unmatched_port_a_reports - port_a_unmatched_before));
  endtask

  // register reads around the end of the bridge's hunt

  localparam int unsigned RESYNC_PACKET_BYTES = 13;
  localparam int          RESYNC_OFFSET_FIRST = -1;
  localparam int          RESYNC_OFFSET_LAST = 24;
  localparam longint unsigned RESYNC_ANSWER_LIMIT = 64'd60_000_000;
  localparam logic [15:0] RESYNC_READ_ADDRESS = 16'h100C;
  localparam logic [31:0] RESYNC_READ_VALUE = 32'd16;

  // PLANT=resync-value expects another value of every read
  function automatic logic [31:0] resync_expected(input logic [31:0] value);
    return plant == "resync-value" ? value + 32'd1 : value;
  endfunction

  // clk_usb clocks in which the parser pushed an entry of a packet while its reset mark was
  // pending
  bit          mark_watch = 1'b0;
  int unsigned mark_met = 0;

  initial forever begin
    wait (mark_watch);
    @(posedge card.host_bridge.usb_clk);
    if (card.host_bridge.parser.mark_pending === 1'b1 &&
        (card.host_bridge.parser.push_header === 1'b1 || card.host_bridge.parser.push_word === 1'b1 ||
         card.host_bridge.parser.push_end === 1'b1))
      mark_met++;
  end

  // Register reads pushed by the parser while mark_watch is set, in the order of their
  // headers, each marked when one of its pushes was not taken by the crossing to clk_core.
  bit read_dropped[$];

  initial forever begin
    wait (mark_watch);
    @(posedge card.host_bridge.usb_clk);
    if (card.host_bridge.parser.opcode === OP_REGISTER_READ) begin
      if (card.host_bridge.parser.push_header === 1'b1)
        read_dropped.push_back(1'b0);
      if (read_dropped.size() != 0 &&
          (card.host_bridge.parser.push_header === 1'b1 || card.host_bridge.parser.push_word === 1'b1 ||
           card.host_bridge.parser.push_end === 1'b1) &&
          !(card.host_bridge.parser.mark_pending === 1'b0 && card.host_bridge.parser.forward_lost === 1'b0 &&
            card.host_bridge.parser.entry_ready === 1'b1))
        read_dropped[$] = 1'b1;
    end
  end

  function automatic void read_packet(input logic [15:0] address, ref logic [7:0] bytes[$]);
    logic [7:0] payload[$];
    put_le(payload, address, 2);
    put_le(payload, 0, 2);
    command_packet(OP_REGISTER_READ, payload, bytes);
  endfunction

  function automatic void resync_packet(input logic [15:0] epoch, ref logic [7:0] bytes[$]);
    logic [7:0] payload[$];
    put_le(payload, epoch, 2);
    put_le(payload, 0, 2);
    command_packet(OP_RESYNCHRONIZE, payload, bytes);
  endfunction

  // raw upstream packets, before the host's own parser runs
  logic [7:0] early_bytes[$];

  task automatic early_packet(output logic [7:0] packet_type, output logic [7:0] payload[$], output bit found);
    int unsigned length;
    logic [7:0]  covered[$];
    found = 1'b0;
    payload.delete();
    while (usb.to_host.size() != 0)
      early_bytes.push_back(usb.to_host.pop_front());
    while (early_bytes.size() != 0 && (early_bytes[0] != 8'hA5 || (early_bytes.size() > 1 && early_bytes[1] != 8'h5A))) begin
      fail($sformatf("upstream byte %02h where a packet starts, at power-up", early_bytes[0]));
      void'(early_bytes.pop_front());
    end
    if (early_bytes.size() < 9)
      return;
    length = get_le(early_bytes, 3, 2);
    if (early_bytes.size() < 9 + length)
      return;
    for (int i = 2; i < 5 + length; i++)
      covered.push_back(early_bytes[i]);
    for (int i = 5; i < 5 + length; i++)
      payload.push_back(early_bytes[i]);
    packet_type = early_bytes[2];
    if (get_le(early_bytes, 5 + length, 4) != crc32_of(covered))
      fail($sformatf("upstream packet of type %02h with a bad CRC, at power-up", packet_type));
    else
      found = 1'b1;
    repeat (9 + length) void'(early_bytes.pop_front());
  endtask

  // At power-up the host resynchronizes and sends four register reads right behind the
  // resynchronization packet, +resync_gap=N clk_usb clocks after its last byte (default 0,
  // back to back). Before the usual bring-up, which finds the bridge hunting again after a
  // stray byte, each read must be answered with its data, or a status with 0xE4 must reach
  // the host after the read's last byte has left it. One status can cover several dropped
  // reads. A read that the crossing dropped must not be answered.
  localparam int unsigned EARLY_READS = 4;
  localparam logic [15:0] EARLY_ADDRESSES[EARLY_READS] = '{16'h100C, 16'h1010, 16'h1020, 16'h1214};
  localparam logic [31:0] EARLY_VALUES[EARLY_READS] = '{32'd16, 32'd0, 32'd0, 32'd0};

  int unsigned early_answers = 0;
  int unsigned early_lost = 0;
  bit          early_done = 1'b0;

  task automatic early_resync_reads();
    logic [7:0]  packet_type;
    logic [7:0]  payload[$];
    logic [7:0]  bytes[$];
    logic [15:0] epoch;
    bit          found;
    bit          answered[EARLY_READS];
    bit          resynchronized = 1'b0;
    int unsigned gap = 0;
    longint unsigned status_time = 0;
    longint unsigned sent_time;
    longint unsigned last_byte;
    longint unsigned read_end[EARLY_READS];
    longint unsigned read_sent[EARLY_READS];
    longint unsigned lost_times[$];
    int unsigned     read_bytes;
    int unsigned     uncovered = 0;

    void'($value$plusargs("resync_gap=%d", gap));
    mark_watch = 1'b1;

    // the first status, with the hunt bit
    while (status_time == 0 && longint'($time) < 64'd25_000_000) begin
      @(posedge usb_clk);
      early_packet(packet_type, payload, found);
      if (found && packet_type == UP_STATUS && payload[2][0]) begin
        status_time = longint'($time);
        epoch = get_le(payload, 0, 2);
      end
    end
    if (status_time == 0) begin
      fail("no status with the hunt bit within 25 us of power-up");
      return;
    end

    // resynchronization, then the reads
    resync_packet(epoch, bytes);
    foreach (bytes[i])
      usb.to_card.push_back(bytes[i]);
    last_byte = usb.bytes_to_card + RESYNC_PACKET_BYTES;
    bytes.delete();
    for (int i = 0; i < EARLY_READS; i++)
      read_packet(EARLY_ADDRESSES[i], bytes);
    read_bytes = bytes.size() / EARLY_READS;
    for (int i = 0; i < EARLY_READS; i++) begin
      read_end[i] = last_byte + (i + 1) * read_bytes;
      read_sent[i] = 0;
    end
    read_dropped.delete();
    if (gap == 0)
      foreach (bytes[i])
        usb.to_card.push_back(bytes[i]);
    else begin
      while (usb.bytes_to_card < last_byte)
        @(posedge usb_clk);
      repeat (gap) @(posedge usb_clk);
      foreach (bytes[i])
        usb.to_card.push_back(bytes[i]);
    end
    sent_time = longint'($time);

    // answers until 27 us, then a stray byte puts the bridge back in the hunt state
    for (int i = 0; i < EARLY_READS; i++)
      answered[i] = 1'b0;
    while (longint'($time) < 64'd27_000_000) begin
      @(posedge usb_clk);
      for (int i = 0; i < EARLY_READS; i++)
        if (read_sent[i] == 0 && usb.bytes_to_card >= read_end[i])
          read_sent[i] = longint'($time);
      early_packet(packet_type, payload, found);
      if (!found)
        continue;
      if (packet_type == UP_STATUS) begin
        $display("[%0t] power-up: status epoch %0d, hunting %0d, last error %02h", $time,
                 get_le(payload, 0, 2), payload[2][0], payload[3]);
        if (!payload[2][0])
          resynchronized = 1'b1;
        if (payload[3] == 8'hE4) begin
          early_lost++;
          lost_times.push_back(longint'($time));
        end
      end else if (packet_type == UP_REGISTER_DATA) begin
        logic [15:0] address = get_le(payload, 0, 2);
        logic [31:0] data = get_le(payload, 2, 4);
        int          index = -1;
        for (int i = 0; i < EARLY_READS; i++)
          if (EARLY_ADDRESSES[i] == address)
            index = i;
        $display("[%0t] power-up: register %04h reads %h, status %0d", $time, address, data, payload[6]);
        if (index < 0 || answered[index])
          fail($sformatf("register data for %04h at power-up, which was not read or already answered", address));
        else begin
          answered[index] = 1'b1;
          early_answers++;
          if (payload[6] != 0 || data != resync_expected(EARLY_VALUES[index]))
            fail($sformatf("register %04h at power-up: %h with status %0d, %h with status 0 expected", address,
                           data, payload[6], resync_expected(EARLY_VALUES[index])));
        end
      end else
        $display("[%0t] power-up: upstream packet of type %02h", $time, packet_type);
    end
    if (early_bytes.size() != 0)
      fail($sformatf("%0d upstream bytes of a cut packet at power-up", early_bytes.size()));
    usb.to_card.push_back(8'h00);
    mark_watch = 1'b0;

    $display("power-up: hunt status at %.3f us, resynchronization and %0d reads sent at %.3f us (gap %0d), %0d answered, %0d statuses with e4, %0d entries met the reset mark",
             real'(status_time) * 1.0e-6, EARLY_READS, real'(sent_time) * 1.0e-6, gap, early_answers, early_lost,
             mark_met);
    if (!resynchronized)
      fail("no status with the hunt bit clear after the resynchronization at power-up");
    for (int i = 0; i < EARLY_READS; i++) begin
      bit covered = 1'b0;
      foreach (lost_times[k])
        covered |= read_sent[i] != 0 && lost_times[k] >= read_sent[i];
      $display("power-up: read of %04h %s at %.3f us, %s%s", EARLY_ADDRESSES[i],
               read_sent[i] != 0 ? "sent" : "not sent", real'(read_sent[i]) * 1.0e-6,
               answered[i] ? "answered" : covered ? "followed by a status with e4" : "neither answered nor reported",
               read_dropped.size() == EARLY_READS && read_dropped[i] ? ", dropped at the crossing" : "");
      if (!answered[i] && !covered)
        uncovered++;
      if (answered[i] && read_dropped.size() == EARLY_READS && read_dropped[i])
        fail($sformatf("register read of %04h at power-up dropped at the crossing and answered", EARLY_ADDRESSES[i]));
    end
    if (read_dropped.size() != EARLY_READS)
      fail($sformatf("the parser pushed %0d register reads at power-up, %0d sent", read_dropped.size(), EARLY_READS));
    if (uncovered != 0)
      fail($sformatf("%0d of %0d register reads at power-up neither answered nor followed by a status with e4 (%0d answered, %0d statuses with e4)",
                     uncovered, EARLY_READS, early_answers, early_lost));
    early_done = 1'b1;
  endtask

  initial begin
    string name = "";
    void'($value$plusargs("scenario=%s", name));
    if (name == "read-after-resync")
      early_resync_reads();
  end

  // One clk_usb reset for each offset: the host, which asked for the reset, queues the
  // resynchronization packet for the next epoch before the release, and the read follows
  // its last byte by the offset in clk_usb clocks (-1 puts it back to back). The read must
  // be answered with its data, or a status with 0xE4 must reach the host after the read's
  // last byte has left it. A read that the crossing dropped must not be answered.
  task automatic scenario_read_after_resync();
    int unsigned met_offsets = 0;
    int unsigned lost_offsets = 0;
    logic [31:0] status_word;

    if (!early_done)
      fail("the reads at power-up did not run");
    host_register_read(REG_BRIDGE_STATUS, status_word);
    for (int offset = RESYNC_OFFSET_FIRST; offset <= RESYNC_OFFSET_LAST; offset++) begin
      logic [7:0]      resync[$];
      logic [7:0]      read[$];
      logic [15:0]     epoch = status_word[15:0] + 16'd1;
      longint unsigned base;
      longint unsigned deadline;
      upstream_message status;
      bit              resynchronized = 1'b0;
      bit              answered = 1'b0;
      int unsigned     lost = 0;
      int unsigned     met_before;
      longint unsigned read_end;
      longint unsigned read_sent = 0;

      resync_packet(epoch, resync);
      read_packet(RESYNC_READ_ADDRESS, read);
      status_queue.delete();
      register_queue.delete();

      `TB_FORCE(`CARD_CLOCK_RESET.request_reset_usb, 1'b1);
      while (`CARD_CLOCK_RESET.reset_usb !== 1'b1) @(`CARD_WATCHED);
      #1_000_000;
      base = usb.bytes_to_card;
      foreach (resync[i])
        usb.to_card.push_back(resync[i]);
      if (offset < 0)
        foreach (read[i])
          usb.to_card.push_back(read[i]);
      read_end = base + resync.size() + read.size();
      met_before = mark_met;
      read_dropped.delete();
      mark_watch = 1'b1;
      `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_usb);
      while (`CARD_CLOCK_RESET.reset_usb !== 1'b0) @(`CARD_WATCHED);
      if (offset >= 0) begin
        while (usb.bytes_to_card < base + RESYNC_PACKET_BYTES)
          @(posedge usb_clk);
        repeat (offset) @(posedge usb_clk);
        foreach (read[i])
          usb.to_card.push_back(read[i]);
      end

      deadline = longint'($time) + RESYNC_ANSWER_LIMIT;
      while (longint'($time) < deadline && !(resynchronized && (answered || lost != 0))) begin
        @(posedge usb_clk);
        if (read_sent == 0 && usb.bytes_to_card >= read_end)
          read_sent = longint'($time);
        while (status_queue.size() != 0) begin
          status = status_queue.pop_front();
          if (status.accepted) begin
            resynchronized = 1'b1;
            status_word[15:0] = status.data[15:0];
          end
          if (status.code == 8'hE4 && read_sent != 0)
            lost++;
        end
        while (register_queue.size() != 0) begin
          upstream_message answer = register_queue.pop_front();
          if (answer.address != RESYNC_READ_ADDRESS || answered)
            fail($sformatf("offset %0d: register data for %04h, one answer for %04h expected", offset,
                           answer.address, RESYNC_READ_ADDRESS));
          else if (answer.code != 0 || answer.data != resync_expected(RESYNC_READ_VALUE))
            fail($sformatf("offset %0d: register %04h reads %h with status %0d, %h with status 0 expected",
                           offset, answer.address, answer.data, answer.code, resync_expected(RESYNC_READ_VALUE)));
          answered = 1'b1;
        end
      end
      mark_watch = 1'b0;
      if (mark_met != met_before)
        met_offsets++;
      if (lost != 0)
        lost_offsets++;
      $display("offset %0d: %s, %0d statuses with e4 after the read, %0d entries met the reset mark%s", offset,
               answered ? "answered" : "no register data", lost, mark_met - met_before,
               read_dropped.size() == 1 && read_dropped[0] ? ", dropped at the crossing" : "");
      if (read_dropped.size() != 1)
        fail($sformatf("offset %0d: the parser pushed %0d register reads, 1 sent", offset, read_dropped.size()));
      else if (answered && read_dropped[0])
        fail($sformatf("offset %0d: the read of %04h dropped at the crossing and answered", offset,
                       RESYNC_READ_ADDRESS));
      if (!resynchronized)
        fail($sformatf("offset %0d: no status with the hunt bit clear after the resynchronization", offset));
      else if (!answered && lost == 0)
        fail($sformatf("offset %0d: the read of %04h neither answered nor followed by a status with e4 within %.0f us",
                       offset, RESYNC_READ_ADDRESS, real'(RESYNC_ANSWER_LIMIT) * 1.0e-6));
      host_epoch = status_word[15:0];
    end
    $display("%0d offsets from %0d to %0d, the reset mark met at %0d of them, %0d reads reported with e4",
             RESYNC_OFFSET_LAST - RESYNC_OFFSET_FIRST + 1, RESYNC_OFFSET_FIRST, RESYNC_OFFSET_LAST, met_offsets,
             lost_offsets);
    if (met_offsets == 0 && mark_met == 0)
      fail("no read met the parser's reset mark, at power-up or after a clk_usb reset");
  endtask
`endif
