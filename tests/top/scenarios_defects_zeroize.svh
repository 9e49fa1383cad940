  // parity errors in consecutive clk_core clocks, and the clk_usb reset requested through CONTROL

`ifndef GATE_LEVEL
  // The faulted reads land in a transform pass of the n = 2000 job, on array A.
  localparam int unsigned     PARITY_READS_SKIPPED = 1000;
  localparam int unsigned     PARITY_FAULT_BIT = 13;
  localparam longint unsigned PARITY_STATUS_DELAY = 64'd100_000_000;
  localparam longint unsigned PARITY_WIPE_WINDOW = 64'd200_000_000;
  localparam longint unsigned PARITY_WIPE_WRITES = 64'd10_000;
  localparam int              CONTROL_RESET_USB = 4;

  // arbiter probe
  bit              parity_watching = 1'b0;
  int unsigned     parity_clocks;
  int unsigned     parity_first_run;
  logic [1:0]      parity_devices;
  longint unsigned parity_first_time;

  task automatic watch_parity_errors();
    bit run_over = 1'b0;
    parity_clocks = 0;
    parity_first_run = 0;
    parity_devices = 2'b00;
    parity_first_time = 0;
    while (parity_watching) begin
      @(posedge card.clk_core);
      if (card.sequencer.parity_error !== 2'b00) begin
        parity_clocks++;
        parity_devices |= card.sequencer.parity_error;
        if (parity_first_time == 0)
          parity_first_time = longint'($time);
        if (!run_over)
          parity_first_run++;
      end else if (parity_first_time != 0)
        run_over = 1'b1;
    end
  endtask

  // The block's job meets count failing reads of one device in a row. +plant=parity-one
  // makes a single read fail while count are expected.
  task automatic parity_consecutive_case(input int unsigned count, input int device, input int index,
                                         input bit complete);
    block_entry entry;
    block_entry waiting;
    int code;
    int slot;
    int unsigned reads = plant == "parity-one" ? 1 : count;
    logic [31:0] status;
    longint unsigned first_read;
    longint unsigned deadline;
    longint unsigned writes0;
    longint unsigned writes1;
    longint unsigned credits_before;
    longint unsigned fault_edges[$];
    longint unsigned fault_times[$];
    logic [21:0] fault_addresses[$];

    entry = add_block(0, 30 + index, load_case("n2000_m1000_p25"), EXPECT_DISCARD);
    entry.discard_codes = '{REPORT_PARITY, REPORT_ZEROIZED};
    waiting = add_block(1, 30 + index, load_case("n64_m33_p24"), EXPECT_DISCARD);
    waiting.discard_codes = '{REPORT_ZEROIZED};
    send_block(waiting, default_options());
    deadline = longint'($time) + 64'd5_000_000_000;
    while (waiting.host_accepted == 0 && longint'($time) < deadline)
      #1_000_000;
    if (waiting.host_accepted == 0)
      fail($sformatf("key of %s not accepted within 5 ms", waiting.name()));

    host_descriptor(entry, factor_for(entry.source.n, entry.source.m), code, slot);
    if (code != RESULT_ACCEPTED)
      fail($sformatf("descriptor of %s refused with %02h", entry.name(), code));
    arm_zeroize_check($sformatf("%0d failing reads in a row on sram%0d", reads, device));
    parity_watching = 1'b1;
    fork
      watch_parity_errors();
    join_none
    if (device == 0)
      sram0.arm_read_fault(reads, PARITY_READS_SKIPPED, PARITY_FAULT_BIT, longint'($time));
    else
      sram1.arm_read_fault(reads, PARITY_READS_SKIPPED, PARITY_FAULT_BIT, longint'($time));
    host_seed(entry, slot, SEED_CHUNK_WORDS_MAX);
    send_block(entry, default_options());

    // the faulted reads at the pins
    deadline = longint'($time) + 64'd20_000_000_000;
    while ((device == 0 ? sram0.read_fault_count : sram1.read_fault_count) != 0 &&
           longint'($time) < deadline)
      #100_000;
    if (device == 0) begin
      fault_edges = sram0.read_fault_edges;
      fault_times = sram0.read_fault_times;
      fault_addresses = sram0.read_fault_addresses;
    end else begin
      fault_edges = sram1.read_fault_edges;
      fault_times = sram1.read_fault_times;
      fault_addresses = sram1.read_fault_addresses;
    end
    if (fault_times.size() != reads) begin
      fail($sformatf("%0d of %0d faulted reads of sram%0d made within 20 ms", fault_times.size(), reads,
                     device));
      parity_watching = 1'b0;
      return;
    end
    first_read = fault_times[0];
    zeroize_trigger_time = first_read;
    writes0 = sram0.writes;
    writes1 = sram1.writes;
    foreach (fault_times[i])
      $display("failing read %0d of sram%0d at %.6f ms, address %h, edge %0d", i, device,
               real'(fault_times[i]) * 1.0e-9, fault_addresses[i], fault_edges[i]);

    // the arbiter's parity errors, one a clk_core clock
    #20_000_000;
    $display("arbiter parity_error high in %0d clk_core clocks, %0d in the first run, devices %b, first %.0f ns after the first failing read",
             parity_clocks, parity_first_run, parity_devices,
             real'(longint'(parity_first_time) - longint'(first_read)) * 1.0e-3);
    if (parity_first_run != count || parity_clocks != count || parity_devices != 2'(1 << device))
      fail($sformatf("parity_error in %0d clocks (%0d consecutive) on devices %b, %0d consecutive on sram%0d expected",
                     parity_clocks, parity_first_run, parity_devices, count, device));

    // zeroized for the parity error
    if (longint'($time) < first_read + PARITY_STATUS_DELAY)
      #(first_read + PARITY_STATUS_DELAY - longint'($time));
    credits_before = credit_frames_while_zeroized;
    zeroization_started();
    read_status_word(status);
    $display("ZEROIZE_STATUS %h %.1f us after the first failing read", status,
             real'(longint'($time) - longint'(first_read)) * 1.0e-6);
    if (!status[ZEROIZE_STATUS_ZEROIZED] || !status[ZEROIZE_STATUS_PARITY])
      fail($sformatf("card not zeroized for the parity error, ZEROIZE_STATUS %h", status));

    // both wipes running
    if (longint'($time) < first_read + PARITY_WIPE_WINDOW)
      #(first_read + PARITY_WIPE_WINDOW - longint'($time));
    $display("SRAM writes in the %.0f us after the first failing read: %0d and %0d",
             real'(PARITY_WIPE_WINDOW) * 1.0e-6, sram0.writes - writes0, sram1.writes - writes1);
    if (sram0.writes - writes0 < PARITY_WIPE_WRITES || sram1.writes - writes1 < PARITY_WIPE_WRITES)
      fail($sformatf("wipes not running %.0f us after the first failing read (%0d and %0d writes)",
                     real'(PARITY_WIPE_WINDOW) * 1.0e-6, sram0.writes - writes0, sram1.writes - writes1));

    // credits withdrawn, both blocks reported and neither emitted
    deadline = longint'($time) + 64'd1_500_000_000;
    while (credit_frames_while_zeroized == credits_before && longint'($time) < deadline)
      #1_000_000;
    if (credit_frames_while_zeroized == credits_before)
      fail("no credit frame on port A within 1.5 ms of the zeroization");
    wait_outcomes(2.0);
    parity_watching = 1'b0;
    if (entry.emitted != 0 || waiting.emitted != 0)
      fail("a block of the parity case was emitted");
    if (!complete)
      return;

    // wipes done within 50 ms of the first failing read, then the clear
    zeroize_and_clear(1'b0);
  endtask

  task automatic scenario_parity_consecutive(input int unsigned count, input int device);
    parity_consecutive_case(count, device, 0, 1'b0);
  endtask

  // both cases with their wipes and clears, then a block emitted
  task automatic scenario_parity_consecutive_wipe();
    block_entry entry;
    parity_consecutive_case(2, 0, 0, 1'b1);
    parity_consecutive_case(3, 1, 1, 1'b1);
    entry = add_block(0, 32, load_case("n2000_m1000_p25"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(20.0);
  endtask

  // clk_usb reset watch; a byte is put in the FIFO chip as the first reset starts
  bit              usb_reset_watching = 1'b0;
  longint unsigned usb_reset_rises[$];
  longint unsigned usb_reset_falls[$];
  longint unsigned usb_bytes_at_rise;

  task automatic watch_usb_reset();
    while (usb_reset_watching) begin
      @(`CARD_CLOCK_RESET.reset_usb);
      if (`CARD_CLOCK_RESET.reset_usb === 1'b1) begin
        usb_reset_rises.push_back(longint'($time));
        if (usb_reset_rises.size() == 1) begin
          usb.to_card.push_back(8'h00);
          usb_bytes_at_rise = usb.bytes_to_card;
        end
      end else
        usb_reset_falls.push_back(longint'($time));
    end
  endtask

  // The host requests a clk_usb reset through CONTROL bit 4. The reset must end by itself,
  // the bridge hunts and reads again, and the host resynchronizes and reads CONTROL back.
  // +plant=usb_read_in_reset pulls OE# and RD# low during the reset.
  task automatic scenario_control_reset_usb();
    block_entry entry;
    logic [31:0] value;
    longint unsigned queued;
    longint unsigned offered_at;
    longint unsigned asserted;
    longint unsigned released;
    longint unsigned deadline;
    longint unsigned bytes_before;
    int unsigned statuses_before;
    int unsigned errors_before;
    int unsigned edges;
    bit hunt_seen = 1'b0;
    bit offered = 1'b0;

    host_register_read(REG_CONTROL, value);
    if (value !== 32'h0)
      fail($sformatf("CONTROL reads %h before the write", value));
    statuses_before = status_queue.size();
    usb_reset_rises.delete();
    usb_reset_falls.delete();
    usb_reset_watching = 1'b1;
    fork
      watch_usb_reset();
    join_none
    queued = longint'($time);
    host_register_write(REG_CONTROL, 32'(1 << CONTROL_RESET_USB));

    // the reset, with a byte waiting in the FIFO chip throughout
    deadline = queued + 64'd20_000_000;
    while (usb_reset_rises.size() == 0 && longint'($time) < deadline)
      @(posedge usb_clk);
    if (usb_reset_rises.size() == 0) begin
      fail("no clk_usb reset within 20 us of queueing the CONTROL write");
      usb_reset_watching = 1'b0;
      return;
    end
    asserted = usb_reset_rises[0];
    if (plant == "usb_read_in_reset") begin
      `TB_FORCE(usb_oe_n, 1'b0);
      `TB_FORCE(usb_rd_n, 1'b0);
    end
    deadline = asserted + 64'd100_000_000;
    while (`CARD_CLOCK_RESET.reset_usb === 1'b1 && longint'($time) < deadline) begin
      @(posedge usb_clk);
      if (`CARD_CLOCK_RESET.reset_usb !== 1'b1)
        break;
      offered |= usb_rxf_n === 1'b0;
      if (usb.bytes_to_card != usb_bytes_at_rise) begin
        fail($sformatf("%0d bytes taken from the FIFO chip while clk_usb is in reset",
                       usb.bytes_to_card - usb_bytes_at_rise));
        usb_bytes_at_rise = usb.bytes_to_card;
      end
    end
    if (plant == "usb_read_in_reset") begin
      `TB_RELEASE(usb_oe_n);
      `TB_RELEASE(usb_rd_n);
    end
    if (!offered)
      fail("no byte offered by the FIFO chip during the clk_usb reset");
    if (`CARD_CLOCK_RESET.reset_usb === 1'b1) begin
      fail($sformatf("clk_usb still in reset %.0f us after the CONTROL write was queued",
                     real'(longint'($time) - queued) * 1.0e-6));
    end else begin
      released = usb_reset_falls.size() != 0 ? usb_reset_falls[0] : longint'($time);
      $display("clk_usb reset from %.3f to %.3f us after the CONTROL write was queued",
               real'(asserted - queued) * 1.0e-6, real'(released - queued) * 1.0e-6);
      edges = 0;
      while (usb.bytes_to_card == usb_bytes_at_rise && edges < 8) begin
        @(posedge usb_clk);
        edges++;
      end
      if (usb.bytes_to_card == usb_bytes_at_rise)
        fail("the byte waiting through the clk_usb reset was not taken after it");
      else
        $display("byte waiting through the reset taken %.1f ns after the release",
                 real'(longint'($time) - released) * 1.0e-3);
    end

    // 64 bytes 100 us after the write are read, as the bridge hunts
    if (longint'($time) < queued + 64'd100_000_000)
      #(queued + 64'd100_000_000 - longint'($time));
    offered_at = longint'($time);
    bytes_before = usb.bytes_to_card;
    repeat (64)
      usb.to_card.push_back(8'h00);
    deadline = longint'($time) + 64'd3_000_000_000;
    while (usb.bytes_to_card < bytes_before + 64 && longint'($time) < deadline)
      #1_000_000;
    if (usb.bytes_to_card < bytes_before + 64)
      fail($sformatf("%0d of 64 bytes read from the FIFO chip within 3 ms", usb.bytes_to_card - bytes_before));
    else
      $display("64 bytes read within %.0f us of being offered", real'(longint'($time) - offered_at) * 1.0e-6);
    usb.to_card.delete();

    // the status of the reset
    deadline = longint'($time) + 64'd3_000_000_000;
    while (!hunt_seen && longint'($time) < deadline) begin
      for (int i = statuses_before; i < status_queue.size(); i++)
        if (!status_queue[i].accepted && status_queue[i].code == 8'hE3)
          hunt_seen = 1'b1;
      if (!hunt_seen)
        #1_000_000;
    end
    if (!hunt_seen)
      fail("no status with the hunt bit and code E3 after the CONTROL write");

    // resynchronization, CONTROL read back, and the card not zeroized by the reset
    host_resynchronize(64'd5_000_000_000);
    errors_before = errors;
    host_register_read(REG_CONTROL, value);
    if (errors != errors_before)
      fail("CONTROL not read back after the clk_usb reset");
    else begin
      $display("CONTROL reads %h after the clk_usb reset", value);
      if (value[CONTROL_RESET_USB] !== 1'b0)
        fail($sformatf("CONTROL reads %h after the clk_usb reset, bit 4 clear expected", value));
    end
    errors_before = errors;
    host_register_read(REG_ZEROIZE_STATUS, value);
    if (errors != errors_before)
      fail("ZEROIZE_STATUS not read after the clk_usb reset");
    else if (value[ZEROIZE_STATUS_ZEROIZED] !== 1'b0)
      fail($sformatf("card zeroized after a clk_usb reset, ZEROIZE_STATUS %h", value));

    if (usb_reset_rises.size() != 1)
      fail($sformatf("%0d clk_usb resets after one CONTROL write", usb_reset_rises.size()));
    usb_reset_watching = 1'b0;

    entry = add_block(0, 120, load_case("n64_m33_p24"), EXPECT_EMIT);
    apply_output_plant(entry, 0);
    offer_block(entry, 1'b0, default_options());
    wait_outcomes(5.0);
  endtask
`endif
