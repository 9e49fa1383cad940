`default_nettype none

module tb_usb_bridge;
  import card_pkg::*;

  int errors = 0;
  string plant = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] error: %s", $time, message);
  endtask

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ (((crc[0] ^ data[i]) == 1'b1) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // clocks and resets
  logic usb_clk = 1'b0;
  logic clk = 1'b0;
  always #(1000.0 / 60.0 / 2.0) usb_clk = ~usb_clk;
  always #(1000.0 / 90.0 / 2.0) clk = ~clk;

  logic usb_reset_in = 1'b1;
  logic core_reset_in = 1'b1;
  logic usb_reset;
  logic reset;

  reset_sync usb_reset_sync (.clk(usb_clk), .async_reset_in(usb_reset_in), .reset_out(usb_reset));
  reset_sync core_reset_sync (.clk(clk), .async_reset_in(core_reset_in), .reset_out(reset));

  // device under test
  wire  [7:0] usb_data;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;
  logic       phy_mdc;
  wire        phy_mdio;
  logic       phy_reset_n;
  logic       usb_zeroize;
  logic       usb_clear_zeroized;

  logic                    zeroize = 1'b0;
  logic                    command_zeroize;
  logic                    command_clear_zeroized;
  logic                    descriptor_valid;
  logic                    descriptor_ready = 1'b1;
  logic [LINK_WIDTH-1:0]   descriptor_link;
  logic [31:0]             descriptor_sequence;
  logic [LENGTH_WIDTH-1:0] descriptor_n;
  logic [LENGTH_WIDTH-1:0] descriptor_m;
  logic                    descriptor_bad_factor;
  logic [31:0]             descriptor_seed_crc;
  logic                    descriptor_result_valid = 1'b0;
  logic                    descriptor_result_ready;
  logic                    descriptor_result_accepted = 1'b0;
  logic [SLOT_WIDTH-1:0]   descriptor_result_slot = '0;
  logic [7:0]              descriptor_result_code = '0;
  logic                    seed_valid;
  logic                    seed_ready = 1'b1;
  logic [LINK_WIDTH-1:0]   seed_link;
  logic [31:0]             seed_sequence;
  logic [SLOT_WIDTH-1:0]   seed_slot;
  logic [15:0]             seed_word;
  logic [31:0]             seed_data;
  logic                    seed_last;
  logic                    seed_abort;
  logic                    reg_valid;
  logic                    reg_ready = 1'b1;
  logic                    reg_write;
  logic [15:0]             reg_address;
  logic [31:0]             reg_write_data;
  logic                    reg_read_valid = 1'b0;
  logic [31:0]             reg_read_data = '0;
  logic                    report_valid = 1'b0;
  logic                    report_ready;
  logic [LINK_WIDTH-1:0]   report_link = '0;
  logic [31:0]             report_sequence = '0;
  logic [7:0]              report_code = '0;
  logic [15:0]             port_a_reports_dropped = '0;
  logic [15:0]             reports_dropped;
  logic [15:0]             packets_dropped;

  usb_bridge #(
    .STATUS_INTERVAL_LOG2(14),
    .MDIO_HALF_PERIOD    (4)
  ) dut (
    .usb_clk                   (usb_clk),
    .usb_reset                 (usb_reset),
    .usb_data                  (usb_data),
    .usb_rxf_n                 (usb_rxf_n),
    .usb_txe_n                 (usb_txe_n),
    .usb_rd_n                  (usb_rd_n),
    .usb_wr_n                  (usb_wr_n),
    .usb_oe_n                  (usb_oe_n),
    .usb_siwu_n                (usb_siwu_n),
    .phy_mdc                   (phy_mdc),
    .phy_mdio                  (phy_mdio),
    .phy_reset_n               (phy_reset_n),
    .usb_zeroize               (usb_zeroize),
    .usb_clear_zeroized        (usb_clear_zeroized),
    .clk                       (clk),
    .reset                     (reset),
    .zeroize                   (zeroize),
    .command_zeroize           (command_zeroize),
    .command_clear_zeroized    (command_clear_zeroized),
    .descriptor_valid          (descriptor_valid),
    .descriptor_ready          (descriptor_ready),
    .descriptor_link           (descriptor_link),
    .descriptor_sequence       (descriptor_sequence),
    .descriptor_n              (descriptor_n),
    .descriptor_m              (descriptor_m),
    .descriptor_bad_factor     (descriptor_bad_factor),
    .descriptor_seed_crc       (descriptor_seed_crc),
    .descriptor_result_valid   (descriptor_result_valid),
    .descriptor_result_ready   (descriptor_result_ready),
    .descriptor_result_accepted(descriptor_result_accepted),
    .descriptor_result_slot    (descriptor_result_slot),
    .descriptor_result_code    (descriptor_result_code),
    .seed_valid                (seed_valid),
    .seed_ready                (seed_ready),
    .seed_link                 (seed_link),
    .seed_sequence             (seed_sequence),
    .seed_slot                 (seed_slot),
    .seed_word                 (seed_word),
    .seed_data                 (seed_data),
    .seed_last                 (seed_last),
    .seed_abort                (seed_abort),
    .reg_valid                 (reg_valid),
    .reg_ready                 (reg_ready),
    .reg_write                 (reg_write),
    .reg_address               (reg_address),
    .reg_write_data            (reg_write_data),
    .reg_read_valid            (reg_read_valid),
    .reg_read_data             (reg_read_data),
    .report_valid              (report_valid),
    .report_ready              (report_ready),
    .report_link               (report_link),
    .report_sequence           (report_sequence),
    .report_code               (report_code),
    .port_a_reports_dropped    (port_a_reports_dropped),
    .reports_dropped           (reports_dropped),
    .packets_dropped           (packets_dropped)
  );

  // FIFO chip model
  // Synchronous 245 mode: a byte moves on a CLKOUT rising edge where the strobe
  // and the flag are both low. Outputs change 7 ns after the edge, within the
  // 7.15 ns of the pin budget and before the falling edge at which the card
  // captures them. The planted fault late moves them past that edge.
  logic [7:0] to_card[$];
  logic [7:0] to_host[$];
  logic [7:0] chip_data = '0;
  logic       chip_drive = 1'b0;
  logic       host_reading = 1'b1;
  int         host_space = 4096;
  int         bytes_read = 0;
  time        last_read_time;
  int         pause_cycles = 0;
  int         longest_pause = 0;
  logic       oe_before = 1'b1;

  assign usb_data = chip_drive ? chip_data : 8'bz;

  always @(posedge usb_clk) begin
    logic rxf_now;
    logic txe_now;
    rxf_now = usb_rxf_n;
    txe_now = usb_txe_n;

    if (!usb_rd_n && !rxf_now) begin
      void'(to_card.pop_front());
      bytes_read++;
      last_read_time = $time;
      if (oe_before)
        fail("chip: RD# low without OE# low one clock before");
    end
    if (!usb_wr_n && !txe_now) begin
      to_host.push_back(usb_data);
      if (!usb_oe_n)
        fail("chip: write while OE# low");
    end
    if (!rxf_now && usb_rd_n) begin
      pause_cycles++;
      if (pause_cycles > longest_pause)
        longest_pause = pause_cycles;
    end else begin
      pause_cycles = 0;
    end
    oe_before = usb_oe_n;

    #(plant == "late" ? 9.0 : 7.0);
    usb_rxf_n = to_card.size() == 0;
    usb_txe_n = !host_reading || to_host.size() >= host_space;
    chip_data = to_card.size() != 0 ? to_card[0] : 8'hXX;
  end

  always @(usb_oe_n) begin
    #3.0;
    chip_drive = !usb_oe_n;
  end

  always @(posedge usb_clk)
    if (chip_drive && dut.fifo_phy.data_release != 8'hFF)
      fail("chip: bus driven from both sides");

  // host side of the protocol
  localparam logic [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_READ = 8'h02;
  localparam logic [7:0] OP_STATUS = 8'h03;
  localparam logic [7:0] OP_DESCRIPTOR = 8'h10;
  localparam logic [7:0] OP_SEED = 8'h11;
  localparam logic [7:0] OP_ZEROIZE = 8'h20;
  localparam logic [7:0] OP_CLEAR = 8'h21;
  localparam logic [7:0] OP_RESYNC = 8'h30;

  function automatic void put_le(ref logic [7:0] bytes[$], input logic [31:0] value, input int count);
    for (int i = 0; i < count; i++)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  function automatic void packet(ref logic [7:0] bytes[$], input logic [7:0] opcode,
                                 input logic [7:0] payload[$], input bit bad_crc);
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [7:0] covered[$];
    covered.push_back(opcode);
    put_le(covered, payload.size(), 2);
    foreach (payload[i])
      covered.push_back(payload[i]);
    foreach (covered[i])
      crc = crc_update(crc, covered[i]);
    crc = ~crc;
    if (bad_crc)
      crc = crc ^ 32'h0001_0000;
    bytes.push_back(8'hA5);
    bytes.push_back(8'h5A);
    foreach (covered[i])
      bytes.push_back(covered[i]);
    put_le(bytes, crc, 4);
  endfunction

  task automatic host_send(input logic [7:0] opcode, input logic [7:0] payload[$], input bit bad_crc);
    logic [7:0] bytes[$];
    packet(bytes, opcode, payload, bad_crc);
    foreach (bytes[i])
      to_card.push_back(bytes[i]);
  endtask

  task automatic send_register_write(input logic [15:0] address, input logic [31:0] value, input bit bad_crc);
    logic [7:0] payload[$];
    put_le(payload, address, 2);
    put_le(payload, 0, 2);
    put_le(payload, value, 4);
    host_send(OP_REGISTER_WRITE, payload, bad_crc);
  endtask

  task automatic send_register_read(input logic [15:0] address);
    logic [7:0] payload[$];
    put_le(payload, address, 2);
    put_le(payload, 0, 2);
    host_send(OP_REGISTER_READ, payload, 1'b0);
  endtask

  task automatic send_descriptor(input int link, input logic [31:0] sequence_number, input int n,
                                 input logic [31:0] factor, input logic [31:0] seed_crc);
    logic [7:0] payload[$];
    payload.push_back(8'(link));
    put_le(payload, n, 3);
    put_le(payload, sequence_number, 4);
    put_le(payload, factor, 4);
    put_le(payload, seed_crc, 4);
    host_send(OP_DESCRIPTOR, payload, 1'b0);
  endtask

  task automatic send_seed(input int link, input logic [31:0] sequence_number, input int word_offset,
                           input logic [31:0] words[$], input bit last, input bit bad_crc);
    logic [7:0] payload[$];
    payload.push_back(8'(link));
    payload.push_back(8'(slot_of(link, sequence_number)));
    payload.push_back({7'd0, last});
    payload.push_back(8'd0);
    put_le(payload, sequence_number, 4);
    put_le(payload, word_offset, 4);
    foreach (words[i])
      put_le(payload, words[i], 4);
    host_send(OP_SEED, payload, bad_crc);
  endtask

  task automatic send_empty(input logic [7:0] opcode);
    logic [7:0] payload[$];
    host_send(opcode, payload, 1'b0);
  endtask

  task automatic send_resync(input logic [15:0] epoch);
    logic [7:0] payload[$];
    put_le(payload, epoch, 2);
    put_le(payload, 0, 2);
    host_send(OP_RESYNC, payload, 1'b0);
  endtask

  // the host keeps the slot of each accepted descriptor
  int slots [logic [35:0]];

  function automatic int slot_of(input int link, input logic [31:0] sequence_number);
    logic [35:0] name = {4'(link), sequence_number};
    return slots.exists(name) ? slots[name] : 15;
  endfunction

  // upstream packets
  class Upstream;
    logic [7:0] kind;
    logic [7:0] payload[$];
  endclass

  Upstream received[$];
  int upstream_errors = 0;

  function automatic logic [31:0] get_le(input logic [7:0] bytes[$], input int first, input int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++)
      value[8*i +: 8] = bytes[first + i];
    return value;
  endfunction

  initial begin : parse_upstream
    logic [7:0] header[$];
    logic [7:0] value;
    Upstream message;
    logic [31:0] crc;
    int length;
    forever begin
      while (to_host.size() < 5)
        @(posedge usb_clk);
      if (to_host[0] != 8'hA5 || to_host[1] != 8'h5A) begin
        fail($sformatf("upstream: sync bytes %02x %02x", to_host[0], to_host[1]));
        void'(to_host.pop_front());
        continue;
      end
      length = int'(to_host[3]) + 256 * int'(to_host[4]);
      while (to_host.size() < 9 + length)
        @(posedge usb_clk);
      message = new();
      header.delete();
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 9 + length; i++) begin
        value = to_host.pop_front();
        header.push_back(value);
        if (i >= 2 && i < 5 + length)
          crc = crc_update(crc, value);
        if (i >= 5 && i < 5 + length)
          message.payload.push_back(value);
      end
      message.kind = header[2];
      if (~crc != get_le(header, 5 + length, 4))
        fail($sformatf("upstream: crc of packet type %02x", message.kind));
      received.push_back(message);
    end
  end

  task automatic wait_for(input logic [7:0] kind, output Upstream message, input int timeout_us);
    time limit;
    limit = $time + timeout_us * 1000;
    message = null;
    while ($time < limit) begin
      foreach (received[i])
        if (received[i].kind == kind) begin
          message = received[i];
          received.delete(i);
          return;
        end
      @(posedge usb_clk);
    end
    fail($sformatf("no upstream packet of type %02x", kind));
  endtask

  task automatic drain_upstream();
    repeat (600)
      @(posedge usb_clk);
    received.delete();
  endtask

  // key_control model
  logic [31:0] registers [logic [15:0]];
  int          reserved_next = 3;
  logic [7:0]  reject_code = 8'h00;
  int          descriptors_seen = 0;
  logic [LENGTH_WIDTH-1:0] last_m;
  logic        last_bad_factor;

  logic [15:0] read_address;
  int          read_delay = 0;

  always @(posedge clk) begin
    reg_read_valid <= 1'b0;
    if (read_delay != 0) begin
      read_delay <= read_delay - 1;
      if (read_delay == 1) begin
        reg_read_valid <= 1'b1;
        reg_read_data <= registers.exists(read_address) ? registers[read_address] : 32'hBAD0_0000;
      end
    end
    if (reg_valid && reg_ready) begin
      if (reg_write) begin
        registers[reg_address] = reg_write_data;
      end else begin
        read_address <= reg_address;
        read_delay <= 3;
      end
    end
  end

  always @(posedge clk) begin
    if (descriptor_result_valid && descriptor_result_ready)
      descriptor_result_valid <= 1'b0;
    if (descriptor_valid && descriptor_ready) begin
      descriptors_seen++;
      last_m = descriptor_m;
      last_bad_factor = descriptor_bad_factor;
      descriptor_result_valid <= 1'b1;
      descriptor_result_accepted <= !descriptor_bad_factor && reject_code == 8'h00;
      descriptor_result_slot <= SLOT_WIDTH'(reserved_next);
      descriptor_result_code <= descriptor_bad_factor ? 8'h85 : reject_code;
    end
  end

  class SeedBeat;
    int          link;
    logic [31:0] sequence_number;
    int          slot;
    int          word;
    logic [31:0] data;
    bit          last;
    bit          abort;
  endclass

  SeedBeat seeds[$];
  int      seed_pace = 0;
  logic    seed_hold = 1'b0;

  always @(posedge clk)
    if (seed_pace != 0)
      seed_ready <= !seed_ready;
    else
      seed_ready <= !seed_hold;

  SeedBeat arriving;

  always @(posedge clk)
    if (seed_valid && seed_ready) begin
      SeedBeat beat;
      beat = new();
      beat.link = int'(seed_link);
      beat.sequence_number = seed_sequence;
      beat.slot = int'(seed_slot);
      beat.word = int'(seed_word);
      beat.data = seed_data;
      beat.last = seed_last;
      beat.abort = seed_abort;
      seeds.push_back(beat);
    end

  time zeroize_latency;
  int zeroize_pulses = 0;
  int core_zeroize_pulses = 0;
  time zeroize_usb_time;
  time zeroize_core_time;

  always @(posedge usb_clk)
    if (usb_zeroize) begin
      zeroize_pulses++;
      zeroize_usb_time = $time;
    end

  always @(posedge clk)
    if (command_zeroize) begin
      core_zeroize_pulses++;
      zeroize_core_time = $time;
    end

  // The report is driven on the falling edge. Driven at the rising edge, the executor's
  // registers saw it in the same edge and its combinational logic a clock later.
  task automatic send_report(input int link, input logic [31:0] sequence_number, input logic [7:0] code);
    @(negedge clk);
    report_valid <= 1'b1;
    report_link <= LINK_WIDTH'(link);
    report_sequence <= sequence_number;
    report_code <= code;
    do @(posedge clk); while (!report_ready);
    @(negedge clk);
    report_valid <= 1'b0;
  endtask

  // MDIO PHY model, registers at PHY address 1
  logic [15:0] mdio_registers [32];
  logic        mdio_drive_phy = 1'b0;
  logic        mdio_value = 1'b1;

  assign phy_mdio = mdio_drive_phy ? mdio_value : 1'bz;

  initial begin : mdio_phy
    logic [12:0] command;
    logic [15:0] data;
    int ones;
    for (int i = 0; i < 32; i++)
      mdio_registers[i] = 16'(16'h1000 + i);
    forever begin
      ones = 0;
      while (ones < 32) begin
        @(posedge phy_mdc);
        if (phy_mdio === 1'b1)
          ones++;
        else
          ones = 0;
      end
      do @(posedge phy_mdc); while (phy_mdio === 1'b1);
      for (int i = 12; i >= 0; i--) begin
        @(posedge phy_mdc);
        command[i] = phy_mdio;
      end
      // second start bit, opcode, phy and register address
      if (command[11:10] == 2'b10) begin
        @(posedge phy_mdc);
        #10.0;
        mdio_drive_phy = 1'b1;
        mdio_value = 1'b0;
        data = mdio_registers[command[4:0]];
        for (int i = 15; i >= 0; i--) begin
          @(posedge phy_mdc);
          #10.0;
          mdio_value = data[i];
        end
        @(posedge phy_mdc);
        #10.0;
        mdio_drive_phy = 1'b0;
      end else begin
        repeat (2) @(posedge phy_mdc);
        for (int i = 15; i >= 0; i--) begin
          @(posedge phy_mdc);
          data[i] = phy_mdio;
        end
        if (command[9:5] == 5'd1)
          mdio_registers[command[4:0]] = data;
      end
    end
  end

  // scenarios
  logic [15:0] epoch;

  task automatic read_status(output logic [15:0] value, output bit hunting, output logic [7:0] code);
    Upstream message;
    wait_for(8'hB0, message, 2000);
    if (message == null) begin
      value = '0;
      hunting = 1'b0;
      code = '0;
      return;
    end
    value = 16'(get_le(message.payload, 0, 2));
    hunting = message.payload[2][0];
    code = message.payload[3];
  endtask

  // statuses repeat while the bridge hunts, so the answer to a
  // resynchronization is the first one that no longer shows the hunt state
  task automatic resynchronize(input string reason, input logic [7:0] expect_code);
    bit hunting;
    logic [7:0] code;
    read_status(epoch, hunting, code);
    if (!hunting || code != expect_code)
      fail($sformatf("%s: status hunting %0d code %02x", reason, hunting, code));
    send_resync(plant == "resync" && reason == "crc" ? epoch + 1'b1 : epoch);
    for (int i = 0; i < 4 && hunting; i++)
      read_status(epoch, hunting, code);
    if (hunting)
      fail($sformatf("%s: resynchronization not taken", reason));
    received.delete();
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] value);
    Upstream message;
    send_register_read(address);
    wait_for(8'h81, message, 200);
    if (message != null && (get_le(message.payload, 0, 2) != 32'(address)
                            || get_le(message.payload, 2, 4) != value || message.payload[6] != 8'd0))
      fail($sformatf("register %04x reads %08x status %0d, expected %08x", address,
                     get_le(message.payload, 2, 4), message.payload[6], value));
  endtask

  // the drop counts of the register page, +plant=drop-address reads each one word higher
  task automatic check_drop_count(input logic [15:0] address, input logic [15:0] value, input string when);
    Upstream message;
    logic [15:0] shown = plant == "drop-address" ? address + 16'd4 : address;
    send_register_read(shown);
    wait_for(8'h81, message, 200);
    if (message != null && (get_le(message.payload, 0, 2) != 32'(shown)
                            || get_le(message.payload, 2, 4) != 32'(value) || message.payload[6] != 8'd0))
      fail($sformatf("%s: register %04x reads %08x status %0d, expected %08x", when, address,
                     get_le(message.payload, 2, 4), message.payload[6], 32'(value)));
  endtask

  // Port A's count steps once a clk_core clock. Every read must return a value that the
  // count held between the read's request and its answer.
  int unsigned port_a_steps = 0;

  always @(posedge clk)
    if (port_a_steps != 0) begin
      port_a_reports_dropped <= port_a_reports_dropped + 1'b1;
      port_a_steps <= port_a_steps - 1;
    end

  task automatic check_port_a_count(input int unsigned steps, output int reads);
    Upstream message;
    logic [15:0] shown = plant == "drop-address" ? 16'hFF28 : 16'hFF24;
    logic [15:0] start;
    logic [15:0] value;
    reads = 0;
    port_a_steps = steps;
    while (port_a_steps != 0) begin
      start = port_a_reports_dropped;
      send_register_read(shown);
      wait_for(8'h81, message, 200);
      if (message == null)
        return;
      reads++;
      value = 16'(get_le(message.payload, 2, 4));
      if (get_le(message.payload, 2, 4) > 32'hFFFF || 16'(value - start) > 16'(port_a_reports_dropped - start)) begin
        fail($sformatf("PORT_A_REPORTS_DROPPED reads %08x while the count went from %04x to %04x",
                       get_le(message.payload, 2, 4), start, port_a_reports_dropped));
        wait (port_a_steps == 0);
        break;
      end
    end
    check_drop_count(16'hFF24, port_a_reports_dropped, "port A count at rest");
  endtask

  task automatic reserve(input int link, input logic [31:0] sequence_number, input int n,
                         input logic [31:0] factor, input int slot, input logic [7:0] expect_result,
                         input int expect_m);
    Upstream message;
    reserved_next = slot;
    send_descriptor(link, sequence_number, n, factor, 32'h1234_5678);
    wait_for(8'h90, message, 200);
    if (message == null)
      return;
    if (message.payload[5] == 8'h00)
      slots[{4'(link), sequence_number}] = int'(message.payload[6]);
    if (message.payload[0] != 8'(link) || get_le(message.payload, 1, 4) != sequence_number
        || message.payload[5] != expect_result
        || (expect_result == 8'h00 && (message.payload[6] != 8'(slot)
                                        || get_le(message.payload, 7, 3) != 32'(expect_m))))
      fail($sformatf("descriptor (%0d, %0d): result %02x slot %0d m %0d, expected %02x m %0d", link,
                     sequence_number, message.payload[5], message.payload[6],
                     get_le(message.payload, 7, 3), expect_result, expect_m));
  endtask

  function automatic void make_words(ref logic [31:0] words[$], input int count, input int seed);
    words.delete();
    for (int i = 0; i < count; i++)
      words.push_back(32'(seed * 65536 + i) ^ 32'h5A5A_0000);
  endfunction

  task automatic expect_seed(input int link, input logic [31:0] sequence_number, input int slot,
                             input int word_offset, input logic [31:0] words[$], input bit last);
    int waited = 0;
    while (seeds.size() < words.size() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (seeds.size() < words.size()) begin
      fail($sformatf("seed (%0d, %0d): %0d of %0d words", link, sequence_number, seeds.size(), words.size()));
      seeds.delete();
      return;
    end
    foreach (words[i]) begin
      SeedBeat beat = seeds.pop_front();
      if (beat.abort || beat.link != link || beat.sequence_number != sequence_number || beat.slot != slot
          || beat.word != word_offset + i || beat.data != words[i]
          || beat.last != (last && i == words.size() - 1)) begin
        fail($sformatf("seed (%0d, %0d) word %0d: got link %0d sequence %0d slot %0d word %0d data %08x last %0d abort %0d",
                       link, sequence_number, i, beat.link, beat.sequence_number, beat.slot, beat.word,
                       beat.data, beat.last, beat.abort));
        seeds.delete();
        return;
      end
    end
  endtask

  task automatic expect_seed_report(input int link, input logic [31:0] sequence_number, input logic [7:0] code);
    Upstream message;
    wait_for(8'h91, message, 400);
    if (message != null && (message.payload[0] != 8'(link) || get_le(message.payload, 1, 4) != sequence_number
                            || message.payload[7] != code))
      fail($sformatf("seed report (%0d, %0d) code %02x, expected (%0d, %0d) %02x", message.payload[0],
                     get_le(message.payload, 1, 4), message.payload[7], link, sequence_number, code));
  endtask

  task automatic settle();
    while (to_card.size() != 0)
      @(posedge usb_clk);
    repeat (400)
      @(posedge usb_clk);
  endtask

  initial begin
    logic [31:0] words[$];
    logic [31:0] more[$];
    bit hunting;
    logic [7:0] code;
    Upstream message;

    void'($value$plusargs("plant=%s", plant));

    #200.0;
    usb_reset_in = 1'b0;
    core_reset_in = 1'b0;

    // after reset the bridge hunts until the host names the epoch
    send_register_write(16'h0020, 32'h1111_1111, 1'b0);
    settle();
    if (registers.exists(16'h0020))
      fail("startup: packet executed before resynchronization");
    resynchronize("startup", 8'hE3);

    // registers on the core bus and in the bridge
    send_register_write(16'h0010, 32'hCAFE_F00D, plant == "crc");
    check_register(16'h0010, 32'hCAFE_F00D);
    send_register_write(16'hFF04, 32'd1, 1'b0);
    check_register(16'hFF04, 32'd1);
    if (phy_reset_n !== 1'b1)
      fail("phy_reset_n not released by its register");

    // MDIO read and write through the PHY model
    send_register_write(16'hFF08, {5'd0, 1'b1, 5'd1, 5'd3, 16'd0}, 1'b0);
    repeat (3000) @(posedge usb_clk);
    check_register(16'hFF0C, {16'd0, 16'h1003});
    send_register_write(16'hFF08, {5'd0, 1'b0, 5'd1, 5'd9, 16'hBEEF}, 1'b0);
    repeat (3000) @(posedge usb_clk);
    if (mdio_registers[9] != 16'hBEEF)
      fail($sformatf("MDIO write gave %04x", mdio_registers[9]));

    // descriptors: m = floor(n f / 2^31), factor checks
    reserve(1, 32'd10, 1000, 32'h4000_0000, 3, 8'h00, 500);
    reserve(2, 32'd20, 1 << 20, 32'h7FFF_FFFF, 4, 8'h00, (1 << 20) - 1);
    reserve(2, 32'd21, 1000, 32'd1000, 5, 8'h85, 0);
    if (!last_bad_factor)
      fail("m = 0 not flagged");
    reserve(2, 32'd22, 1000, 32'h8040_0000, 5, 8'h85, 0);
    if (!last_bad_factor)
      fail("m > n not flagged");
    reserve(2, 32'd23, 0, 32'h4000_0000, 5, 8'hC0, 0);

    // a seed in reserved slot 3, in two chunks
    make_words(words, 1024, 1);
    if (plant == "seed")
      words[100] ^= 32'h8;
    send_seed(1, 32'd10, 0, words, 1'b0, 1'b0);
    if (plant == "seed")
      words[100] ^= 32'h8;
    expect_seed(1, 32'd10, 3, 0, words, 1'b0);
    make_words(more, 10, 2);
    send_seed(1, 32'd10, 1024, more, 1'b1, 1'b0);
    expect_seed(1, 32'd10, 3, 1024, more, 1'b1);

    // back-to-back full chunks at the USB rate while key_control takes one
    // word in two clocks
    reserve(1, 32'd11, 1 << 20, 32'h7FFF_FFFF, 9, 8'h00, (1 << 20) - 1);
    seed_pace = 1;
    for (int c = 0; c < 4; c++) begin
      make_words(words, 1024, 10 + c);
      send_seed(1, 32'd11, 1024 * c, words, c == 3, 1'b0);
    end
    for (int c = 0; c < 4; c++) begin
      make_words(words, 1024, 10 + c);
      expect_seed(1, 32'd11, 9, 1024 * c, words, c == 3);
    end
    seed_pace = 0;
    settle();
    foreach (received[i])
      if (received[i].kind == 8'h91)
        fail("full chunks at the USB rate: a chunk was refused");

    // chunks without a reservation are drained and reported
    send_seed(1, 32'd10, 1034, more, 1'b1, 1'b0);
    expect_seed_report(1, 32'd10, 8'hD0);
    send_seed(6, 32'd99, 0, words, 1'b0, 1'b0);
    expect_seed_report(6, 32'd99, 8'hD0);
    send_seed(2, 32'd20, 8, more, 1'b0, 1'b0);
    expect_seed_report(2, 32'd20, 8'hD1);
    settle();
    if (seeds.size() != 0)
      fail($sformatf("%0d seed words of rejected chunks reached key_control", seeds.size()));

    // block reports pass upstream
    send_report(2, 32'd20, 8'h83);
    wait_for(8'hA0, message, 100);
    if (message != null && (message.payload[0] != 8'd2 || get_le(message.payload, 1, 4) != 32'd20
                            || message.payload[5] != 8'h83))
      fail("block report contents");

    // a chunk that names a slot held by another block is refused
    slots[{4'd6, 32'd98}] = 3;
    send_seed(6, 32'd98, 0, more, 1'b0, 1'b0);
    expect_seed_report(6, 32'd98, 8'hD0);

    // a bad crc ends parsing until resynchronization, and nothing of it is used
    reserve(3, 32'd30, 5000, 32'h4000_0000, 6, 8'h00, 2500);
    send_seed(3, 32'd30, 0, words, 1'b0, 1'b1);
    send_register_write(16'h0030, 32'h3333_3333, 1'b0);
    settle();
    if (seeds.size() != 0 || registers.exists(16'h0030))
      fail("bad crc: packet data used");
    resynchronize("crc", 8'hE2);
    send_seed(3, 32'd30, 0, words, 1'b0, 1'b0);
    expect_seed(3, 32'd30, 6, 0, words, 1'b0);

    // zeroize behind a long seed while key_control holds the seed port
    seed_hold = 1'b1;
    longest_pause = 0;
    send_seed(3, 32'd30, 1024, words, 1'b0, 1'b0);
    send_seed(3, 32'd30, 2048, words, 1'b0, 1'b0);
    send_seed(3, 32'd30, 3072, words, 1'b0, 1'b0);
    begin
      int first_byte;
      time first_read;
      first_byte = bytes_read + to_card.size();
      send_empty(OP_ZEROIZE);
      if (plant == "pause") begin
        logic [7:0] tail[$];
        repeat (3)
          tail.push_front(to_card.pop_back());
        wait (bytes_read >= first_byte + 6);
        #3000.0;
        foreach (tail[i])
          to_card.push_back(tail[i]);
      end
      wait (bytes_read > first_byte);
      first_read = last_read_time;
      wait (zeroize_pulses == 1 && core_zeroize_pulses == 1);
      zeroize_latency = zeroize_core_time - first_read;
      if (zeroize_usb_time - first_read > 1000 || zeroize_core_time - first_read > 1000)
        fail($sformatf("zeroize took %0t to clk_usb and %0t to clk_core after its first byte",
                       zeroize_usb_time - first_read, zeroize_core_time - first_read));
    end
    if (longest_pause > 200)
      fail($sformatf("byte stream held for %0d clocks", longest_pause));
    zeroize = 1'b1;
    seed_hold = 1'b0;
    repeat (200) @(posedge clk);
    expect_seed(3, 32'd30, 6, 1024, words, 1'b0);
    expect_seed_report(3, 32'd30, 8'hD3);
    expect_seed_report(3, 32'd30, 8'hD3);
    send_seed(3, 32'd30, 2048, more, 1'b0, 1'b0);
    expect_seed_report(3, 32'd30, 8'hD4);
    settle();
    if (packets_dropped != 2)
      fail($sformatf("%0d packets dropped, expected 2", packets_dropped));
    check_drop_count(16'hFF20, 16'd2, "packets dropped");
    zeroize = 1'b0;
    send_empty(OP_CLEAR);
    settle();
    if (!command_clear_zeroized_seen)
      fail("clear zeroized not passed on");
    seeds.delete();
    received.delete();

    // a clk_usb reset in the middle of a seed chunk
    reserve(4, 32'd40, 1 << 20, 32'h4000_0000, 7, 8'h00, 1 << 19);
    reserve(5, 32'd50, 1000, 32'h4000_0000, 8, 8'h00, 500);
    make_words(words, 1024, 3);
    send_seed(4, 32'd40, 0, words, 1'b0, 1'b0);
    expect_seed(4, 32'd40, 7, 0, words, 1'b0);
    begin
      logic [7:0] bytes[$];
      logic [7:0] inner[$];
      logic [7:0] payload[$];
      // the chunk carries a whole zeroize packet among its words
      packet(inner, OP_ZEROIZE, payload, 1'b0);
      make_words(words, 1024, 4);
      for (int i = 0; i < inner.size(); i++)
        words[600 + i / 4][8 * (i % 4) +: 8] = inner[i];
      payload.delete();
      payload.push_back(8'd4);
      payload.push_back(8'd7);
      payload.push_back(8'd0);
      payload.push_back(8'd0);
      put_le(payload, 32'd40, 4);
      put_le(payload, 1024, 4);
      foreach (words[i])
        put_le(payload, words[i], 4);
      packet(bytes, OP_SEED, payload, 1'b0);
      foreach (bytes[i])
        to_card.push_back(bytes[i]);
      send_register_write(16'h0050, 32'h5555_5555, 1'b0);
      while (to_card.size() >= bytes.size() + 17 - 1000)
        @(posedge usb_clk);
      if (plant != "abort") begin
        usb_reset_in = 1'b1;
        repeat (4) @(posedge usb_clk);
        usb_reset_in = 1'b0;
      end
    end
    settle();
    begin
      int aborts;
      SeedBeat beat;
      aborts = 0;
      while (seeds.size() != 0) begin
        beat = seeds.pop_front();
        if (!beat.abort)
          fail("usb reset: seed word of the cut chunk delivered");
        else if (!((beat.link == 4 && beat.sequence_number == 32'd40 && beat.slot == 7)
                   || (beat.link == 5 && beat.sequence_number == 32'd50 && beat.slot == 8)))
          fail($sformatf("usb reset: abort of (%0d, %0d)", beat.link, beat.sequence_number));
        else
          aborts++;
      end
      if (aborts != 2)
        fail($sformatf("usb reset: %0d seeds aborted, expected 2", aborts));
    end
    if (zeroize_pulses != 1 || registers.exists(16'h0050))
      fail("usb reset: bytes after the reset were executed");
    expect_seed_report(4, 32'd40, 8'hD2);
    expect_seed_report(5, 32'd50, 8'hD2);
    resynchronize("usb reset", 8'hE3);
    send_register_write(16'h0060, 32'h6666_6666, 1'b0);
    check_register(16'h0060, 32'h6666_6666);
    check_drop_count(16'hFF20, 16'd2, "packets dropped after the clk_usb reset");

    // a core reset alone, then a command right after it
    core_reset_in = 1'b1;
    repeat (10) @(posedge clk);
    core_reset_in = 1'b0;
    send_register_write(16'h0070, 32'h7777_7777, 1'b0);
    check_register(16'h0070, 32'h7777_7777);
    check_drop_count(16'hFF20, 16'd2, "packets dropped after the clk_core reset");

    // reports while the host reads nothing
    // The report queue (64), the message crossing (16) and the response builder (1) keep
    // 81 reports, and the rest are dropped.
    host_reading = 1'b0;
    repeat (100)
      send_report(0, 32'd77, 8'h01);
    if (reports_dropped != 16'd19)
      fail($sformatf("%0d of 100 reports dropped while the host was away, 19 expected", reports_dropped));
    host_reading = 1'b1;
    drain_upstream();
    check_drop_count(16'hFF1C, 16'd19, "reports dropped");

    // port A's count through 70,000 steps, past its wrap
    begin
      int reads;
      check_port_a_count(70000, reads);
      $display("usb bridge: PORT_A_REPORTS_DROPPED read %0d times over 70,000 steps, %04x at rest",
               reads, port_a_reports_dropped);
      if (reads < 20)
        fail($sformatf("only %0d reads of PORT_A_REPORTS_DROPPED while it counted", reads));
    end

    $display("usb bridge: %0d bytes read, longest pause %0d clocks, %0d reports dropped, zeroize at clk_core %0t ps after its first byte",
             bytes_read, longest_pause, reports_dropped, zeroize_latency);
    if (errors == 0)
      $display("unit-usb: passed");
    else
      $display("unit-usb: failed (%0d errors)", errors);
    $finish;
  end

  logic command_clear_zeroized_seen = 1'b0;
  always @(posedge clk)
    if (command_clear_zeroized)
      command_clear_zeroized_seen <= 1'b1;

  initial forever begin
    #10000.0;
    if (plant == "debug") $display("[%0t] heartbeat to_card %0d to_host %0d", $time, to_card.size(), to_host.size());
  end

  initial begin
    #(20.0e6);
    $display("unit-usb: failed (time-out)");
    $finish;
  end

endmodule

`default_nettype wire
