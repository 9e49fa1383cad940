  // host on the USB FIFO: command packets down, answers and reports up

  upstream_message status_queue[$];
  upstream_message register_queue[$];
  upstream_message descriptor_queue[$];
  upstream_message seed_report_queue[$];
  int unsigned     host_packets_up = 0;
  int unsigned     host_unmatched_reports = 0;
  int              host_report_log[$];
  logic [15:0]     host_epoch = '0;

  task automatic host_send(input logic [7:0] opcode, input logic [7:0] payload[$]);
    logic [7:0] bytes[$];
    command_packet(opcode, payload, bytes);
    foreach (bytes[i])
      usb.to_card.push_back(bytes[i]);
  endtask

  task automatic host_wait_sent();
    while (usb.to_card.size() != 0)
      #1_000_000;
  endtask

  // upstream parser
  logic [7:0] up_bytes[$];

  function automatic void take_upstream(input logic [7:0] packet_type, input logic [7:0] payload[$]);
    upstream_message message = new;
    case (packet_type)
      UP_REGISTER_DATA: begin
        message.kind = UP_REGISTER;
        message.address = get_le(payload, 0, 2);
        message.data = get_le(payload, 2, 4);
        message.code = payload[6];
        register_queue.push_back(message);
      end
      UP_DESCRIPTOR: begin
        message.kind = UP_DESCRIPTOR_RESULT;
        message.link = payload[0];
        message.sequence_number = get_le(payload, 1, 4);
        message.code = payload[5];
        message.slot = payload[6];
        message.data = get_le(payload, 7, 3);
        descriptor_queue.push_back(message);
      end
      UP_SEED_REPORT: begin
        message.kind = UP_SEED_RESULT;
        message.link = payload[0];
        message.sequence_number = get_le(payload, 1, 4);
        message.data = get_le(payload, 5, 2);
        message.code = payload[7];
        seed_report_queue.push_back(message);
        note($sformatf("seed report %02h for (%0d, %0d) at word %0d", message.code, message.link,
                       message.sequence_number, message.data));
      end
      UP_BLOCK_REPORT: begin
        block_entry entry;
        message.kind = UP_REPORT;
        message.link = payload[0];
        message.sequence_number = get_le(payload, 1, 4);
        message.code = payload[5];
        log_report(1'b0, message.link, message.sequence_number, message.code);
        entry = find_block(message.link, message.sequence_number);
        if (entry == null) begin
          host_unmatched_reports++;
          host_report_log.push_back(message.code);
          note($sformatf("host report %02h for (%0d, %0d), a block this run did not offer",
                         message.code, message.link, message.sequence_number));
        end else if (message.code == REPORT_ACCEPTED)
          entry.host_accepted++;
        else begin
          entry.host_reports++;
          entry.host_code = message.code;
        end
      end
      UP_STATUS: begin
        message.kind = UP_COMMAND_RESULT;
        message.data = get_le(payload, 0, 2);
        message.accepted = !payload[2][0];
        message.code = payload[3];
        status_queue.push_back(message);
      end
      UP_PACKET_DROPPED:
        note($sformatf("packet dropped by the bridge: opcode %02h, %0d bytes", payload[0],
                       get_le(payload, 1, 2)));
      default:
        fail($sformatf("upstream packet of type %02h", packet_type));
    endcase
  endfunction

  task automatic upstream_monitor();
    forever begin
      #1_000_000;
      while (usb.to_host.size() != 0)
        up_bytes.push_back(usb.to_host.pop_front());
      while (up_bytes.size() >= 9) begin
        int unsigned length;
        logic [7:0]  covered[$];
        logic [7:0]  payload[$];
        if (up_bytes[0] != 8'hA5 || up_bytes[1] != 8'h5A) begin
          fail($sformatf("upstream byte %02h where a packet starts", up_bytes[0]));
          void'(up_bytes.pop_front());
          continue;
        end
        length = get_le(up_bytes, 3, 2);
        if (up_bytes.size() < 9 + length)
          break;
        for (int i = 2; i < 5 + length; i++)
          covered.push_back(up_bytes[i]);
        for (int i = 5; i < 5 + length; i++)
          payload.push_back(up_bytes[i]);
        if (get_le(up_bytes, 5 + length, 4) != crc32_of(covered))
          fail($sformatf("upstream packet of type %02h with a bad CRC", up_bytes[2]));
        else begin
          host_packets_up++;
          take_upstream(up_bytes[2], payload);
        end
        repeat (9 + length) void'(up_bytes.pop_front());
      end
    end
  endtask

  function automatic upstream_message next_status();
    if (status_queue.size() == 0)
      return null;
    return status_queue.pop_front();
  endfunction

  // resynchronization after a reset of clk_usb, the manual's four steps
  task automatic execute_resynchronize(input longint unsigned limit_ps);
    longint unsigned deadline = longint'($time) + limit_ps;
    upstream_message status;
    bit hunting = 1'b0;
    logic [7:0] payload[$];

    while (!hunting) begin
      status = next_status();
      if (status != null && !status.accepted) begin
        hunting = 1'b1;
        host_epoch = status.data[15:0];
      end else if (longint'($time) > deadline) begin
        fail("no status with the hunt bit from the bridge");
        return;
      end else
        #1_000_000;
    end
    forever begin
      payload.delete();
      put_le(payload, host_epoch, 2);
      put_le(payload, 0, 2);
      host_send(OP_RESYNCHRONIZE, payload);
      forever begin
        status = next_status();
        if (status != null)
          break;
        if (longint'($time) > deadline) begin
          fail("no status after the resynchronization packet");
          return;
        end
        #1_000_000;
      end
      host_epoch = status.data[15:0];
      if (status.accepted)
        break;
    end
  endtask

  task automatic execute_register_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] payload[$];
    longint unsigned deadline = longint'($time) + 64'd2_000_000_000;
    upstream_message answer;
    put_le(payload, address, 2);
    put_le(payload, 0, 2);
    host_send(OP_REGISTER_READ, payload);
    value = 'x;
    forever begin
      while (register_queue.size() != 0) begin
        answer = register_queue.pop_front();
        if (answer.address == address) begin
          if (answer.code != 0)
            fail($sformatf("register %04h: no answer from the register bus", address));
          value = answer.data;
          return;
        end
        fail($sformatf("register data for %04h while waiting for %04h", answer.address, address));
      end
      if (longint'($time) > deadline) begin
        fail($sformatf("no answer to the read of register %04h", address));
        return;
      end
      #1_000_000;
    end
  endtask

  task automatic host_register_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] payload[$];
    put_le(payload, address, 2);
    put_le(payload, 0, 2);
    put_le(payload, value, 4);
    host_send(OP_REGISTER_WRITE, payload);
  endtask

  task automatic host_zeroize();
    logic [7:0] payload[$];
    host_send(OP_ZEROIZE, payload);
  endtask

  task automatic host_clear_zeroized();
    logic [7:0] payload[$];
    host_send(OP_CLEAR_ZEROIZED, payload);
  endtask

  // blocks whose descriptor the card accepted, kept for a description again
  block_entry  host_described[$];

  // descriptor and its result
  task automatic execute_descriptor(input block_entry entry, input logic [31:0] factor,
                                 output int code, output int slot);
    logic [7:0] payload[$];
    longint unsigned deadline = longint'($time) + 64'd2_000_000_000;
    upstream_message answer;
    logic [31:0] seed_words[$];

    for (int i = 0; i < (entry.source.n + entry.source.m + 30) / 32; i++)
      seed_words.push_back(entry.source.seed[i]);
    payload.push_back(8'(entry.link));
    put_le(payload, entry.source.n, 3);
    put_le(payload, entry.sequence_number, 4);
    put_le(payload, factor, 4);
    put_le(payload, seed_crc_of(seed_words), 4);
    host_send(OP_DESCRIPTOR, payload);
    entry.descriptor_sent = 1'b1;
    code = -1;
    slot = -1;
    forever begin
      while (descriptor_queue.size() != 0) begin
        answer = descriptor_queue.pop_front();
        if (answer.link == entry.link && answer.sequence_number == entry.sequence_number) begin
          code = answer.code;
          slot = answer.slot;
          if (code == 0)
            host_described.push_back(entry);
          if (code == 0 && answer.data != entry.source.m)
            fail($sformatf("descriptor of %s: m = %0d in the result, %0d expected", entry.name(),
                           answer.data, entry.source.m));
          return;
        end
        fail($sformatf("descriptor result for (%0d, %0d) while waiting for %s", answer.link,
                       answer.sequence_number, entry.name()));
      end
      if (longint'($time) > deadline) begin
        fail($sformatf("no result for the descriptor of %s", entry.name()));
        return;
      end
      #1_000_000;
    end
  endtask

  task automatic host_seed(input block_entry entry, input int slot, input int unsigned chunk_words);
    int unsigned total = (entry.source.n + entry.source.m + 30) / 32;
    int unsigned offset = 0;
    while (offset < total) begin
      logic [7:0] payload[$];
      int unsigned count = (total - offset < chunk_words) ? total - offset : chunk_words;
      payload.push_back(8'(entry.link));
      payload.push_back(8'(slot));
      payload.push_back({7'b0, offset + count == total});
      payload.push_back(8'h00);
      put_le(payload, entry.sequence_number, 4);
      put_le(payload, offset, 2);
      put_le(payload, 0, 2);
      for (int unsigned i = 0; i < count; i++)
        put_le(payload, entry.source.seed[offset + i], 4);
      host_send(OP_SEED_CHUNK, payload);
      offset += count;
    end
    entry.seed_sent = 1'b1;
  endtask

  // descriptor then seed, the usual order
  task automatic execute_block(input block_entry entry, input int unsigned chunk_words);
    int code;
    int slot;
    execute_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
    if (code != 0) begin
      fail($sformatf("descriptor of %s refused with %02h", entry.name(), code));
      return;
    end
    host_seed(entry, slot, chunk_words);
  endtask

  task automatic host_driver();
    forever begin
      request item;
      while (host_requests.size() == 0)
        #1_000_000;
      item = host_requests.pop_front();
      case (item.kind)
        REQUEST_RESYNCHRONIZE: execute_resynchronize(item.limit);
        REQUEST_REGISTER_READ: execute_register_read(item.address, item.value);
        REQUEST_DESCRIPTOR: execute_descriptor(item.entries[0], item.factor, item.code, item.slot);
        REQUEST_BLOCK: execute_block(item.entries[0], item.chunk_words);
        default: fail("host request of an unknown kind");
      endcase
      item.done = 1'b1;
    end
  endtask

  task automatic host_resynchronize(input longint unsigned limit_ps);
    request item = new;
    item.kind = REQUEST_RESYNCHRONIZE;
    item.limit = limit_ps;
    host_requests.push_back(item);
    wait_request(item);
  endtask

  task automatic host_register_read(input logic [15:0] address, output logic [31:0] value);
    request item = new;
    item.kind = REQUEST_REGISTER_READ;
    item.address = address;
    host_requests.push_back(item);
    wait_request(item);
    value = item.value;
  endtask

  task automatic host_descriptor(input block_entry entry, input logic [31:0] factor,
                                 output int code, output int slot);
    request item = new;
    item.kind = REQUEST_DESCRIPTOR;
    item.entries.push_back(entry);
    item.factor = factor;
    host_requests.push_back(item);
    wait_request(item);
    code = item.code;
    slot = item.slot;
  endtask

  task automatic host_block(input block_entry entry, input int unsigned chunk_words);
    request item = new;
    item.kind = REQUEST_BLOCK;
    item.entries.push_back(entry);
    item.chunk_words = chunk_words;
    host_requests.push_back(item);
    wait_request(item);
  endtask

  // A clk_core reset or a reconfiguration loses every descriptor and seed on the card, and
  // no outcome comes for them. Once the card is cleared, the host describes again, with
  // the same seed, every block that it had described and that has no outcome.
  task automatic host_describe_again();
    block_entry unreported[$];
    foreach (host_described[i])
      if (host_described[i].host_reports == 0)
        unreported.push_back(host_described[i]);
    host_described.delete();
    foreach (unreported[i]) begin
      note($sformatf("host describes %s again", unreported[i].name()));
      host_block(unreported[i], SEED_CHUNK_WORDS_MAX);
    end
  endtask
