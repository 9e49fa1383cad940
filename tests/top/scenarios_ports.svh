  // PHY management over MDIO_COMMAND and MDIO_STATUS

  localparam logic [15:0] REG_MDIO_COMMAND = 16'hFF08;
  localparam logic [15:0] REG_MDIO_STATUS = 16'hFF0C;
  localparam logic [4:0]  PHY_ADDRESS_A = 5'd1;
  localparam logic [4:0]  PHY_ADDRESS_B = 5'd2;
  localparam logic [4:0]  PHY_DELAY_REGISTER = 5'd20;
  localparam logic [15:0] PHY_DELAY_BITS = 16'h0082;
  localparam longint unsigned PHY_RESET_WAIT = 64'd2_000_000_000;

  initial forever begin
    @(mdio_phy.errors);
    if (mdio_phy.errors != 0)
      fail($sformatf("MDIO PHY model reports %0d errors", mdio_phy.errors));
  end

  task automatic mdio_wait_idle(output logic [31:0] status);
    longint unsigned deadline = longint'($time) + 64'd1_000_000_000;
    host_register_read(REG_MDIO_STATUS, status);
    while (status[16] !== 1'b0 && longint'($time) < deadline)
      host_register_read(REG_MDIO_STATUS, status);
    if (status[16] !== 1'b0)
      fail($sformatf("MDIO_STATUS busy for 1 ms (%h)", status));
  endtask

  task automatic mdio_transaction(input bit read, input logic [4:0] phy_address,
                                  input logic [4:0] register_address, input logic [15:0] data,
                                  output logic [15:0] value);
    logic [31:0] status;
    mdio_wait_idle(status);
    host_register_write(REG_MDIO_COMMAND, {5'd0, read, phy_address, register_address, data});
    mdio_wait_idle(status);
    value = status[15:0];
  endtask

  // the host's set-up of both PHYs for internal delay on RXC and TXC
  task automatic phy_set_up();
    logic [31:0] value;
    logic [15:0] setting;
    logic [15:0] read_back;
    logic [4:0]  addresses[2] = '{PHY_ADDRESS_A, PHY_ADDRESS_B};

    host_register_write(REG_PHY_CONTROL, 32'h1);
    host_register_read(REG_PHY_CONTROL, value);
    if (value[0] !== 1'b1 || phy_reset_n !== 1'b1)
      fail($sformatf("PHY_CONTROL reads %h, phy_reset_n %b after the release", value, phy_reset_n));
    if (plant != "mdio_no_wait")
      #(PHY_RESET_WAIT);

    foreach (addresses[p]) begin
      mdio_transaction(1'b1, addresses[p], PHY_DELAY_REGISTER, 16'h0, setting);
      setting |= PHY_DELAY_BITS;
      mdio_transaction(1'b0, addresses[p], PHY_DELAY_REGISTER, setting, read_back);
      mdio_transaction(1'b1, addresses[p], PHY_DELAY_REGISTER, 16'h0, read_back);
      $display("PHY %0d register %0d: %h written, %h read back, %h in the PHY", addresses[p],
               PHY_DELAY_REGISTER, setting, read_back, mdio_phy.registers[p][PHY_DELAY_REGISTER]);
      if (read_back !== setting || mdio_phy.registers[p][PHY_DELAY_REGISTER] !== setting)
        fail($sformatf("PHY %0d register %0d: %h written, %h read back, %h in the PHY", addresses[p],
                       PHY_DELAY_REGISTER, setting, read_back, mdio_phy.registers[p][PHY_DELAY_REGISTER]));
    end
  endtask

  // The PHYs are put back into reset, and the set-up runs as after configuration. A read
  // while in reset, a command written while one runs and a PHY address without a PHY show
  // the edges of the procedure.
  task automatic scenario_mdio();
    logic [31:0]     value;
    logic [15:0]     data;
    longint unsigned frames;
    longint unsigned start = longint'($time);

    if (plant == "mdio_model_error")
      mdio_phy.error("planted model error");
    host_register_write(REG_PHY_CONTROL, 32'h0);
    host_register_read(REG_PHY_CONTROL, value);
    if (value[0] !== 1'b0 || phy_reset_n !== 1'b0 || !mdio_phy.in_reset)
      fail($sformatf("PHY_CONTROL reads %h, phy_reset_n %b after the reset", value, phy_reset_n));
    if (mdio_phy.registers[0][PHY_DELAY_REGISTER] !== mdio_phy.default_value(0, int'(PHY_DELAY_REGISTER)))
      fail("PHY A register not at its power-up value in reset");

    // no PHY answers in reset
    mdio_transaction(1'b1, PHY_ADDRESS_A, 5'd2, 16'h0, data);
    if (data !== 16'hFFFF || mdio_phy.ignored_frames != 1)
      fail($sformatf("MDIO read in reset gave %h, %0d frames ignored", data, mdio_phy.ignored_frames));

    phy_set_up();
    if (mdio_phy.ignored_frames != 1)
      fail($sformatf("%0d MDIO frames ignored by a PHY in reset or recovery", mdio_phy.ignored_frames - 1));
    $display("PHY set-up done %.3f ms after the reset was asserted, %0d MDIO frames",
             real'(longint'($time) - start) * 1.0e-9, mdio_phy.frames);

    // a command written while one runs is ignored
    frames = mdio_phy.frames;
    host_register_write(REG_MDIO_COMMAND, {5'd0, 1'b0, PHY_ADDRESS_B, 5'd4, 16'h1357});
    host_register_write(REG_MDIO_COMMAND, {5'd0, 1'b0, PHY_ADDRESS_B, 5'd4, 16'h2468});
    mdio_wait_idle(value);
    host_register_read(REG_MDIO_COMMAND, value);
    if (mdio_phy.frames != frames + 1 || mdio_phy.registers[1][4] !== 16'h1357 ||
        value !== {5'd0, 1'b0, PHY_ADDRESS_B, 5'd4, 16'h1357})
      fail($sformatf("second command while busy: %0d frames, register %h, MDIO_COMMAND %h",
                     mdio_phy.frames - frames, mdio_phy.registers[1][4], value));
    mdio_transaction(1'b1, PHY_ADDRESS_B, 5'd4, 16'h0, data);
    if (data !== 16'h1357)
      fail($sformatf("PHY B register 4 reads %h, 1357 written", data));

    // an address without a PHY reads ones
    mdio_transaction(1'b1, 5'd3, PHY_DELAY_REGISTER, 16'h0, data);
    if (data !== 16'hFFFF)
      fail($sformatf("read of PHY address 3 gave %h, no PHY there", data));
    if (mdio_phy.registers[0][PHY_DELAY_REGISTER] !== (mdio_phy.default_value(0, int'(PHY_DELAY_REGISTER)) | PHY_DELAY_BITS) ||
        mdio_phy.registers[1][PHY_DELAY_REGISTER] !== (mdio_phy.default_value(1, int'(PHY_DELAY_REGISTER)) | PHY_DELAY_BITS))
      fail("a PHY lost its delay setting");
    $display("MDIO: %0d frames, %0d reads and %0d writes taken by the PHYs, %0d ignored", mdio_phy.frames,
             mdio_phy.reads, mdio_phy.writes, mdio_phy.ignored_frames);
  endtask

`ifndef GATE_LEVEL
  // No port takes a transfer while the logic behind it is in reset. A side's own reset is
  // checked from its second clock edge in reset, and the far side's from the third, which
  // leaves the two synchronizer stages of the flush handshake and no more.
  `define PORTS_RESET_CHECK(NAME, CLOCK, SIGNAL, NEAR, FAR, WHAT) \
    int unsigned NAME``_near = 0; \
    int unsigned NAME``_far = 0; \
    longint unsigned NAME``_checked = 0; \
    always @(posedge CLOCK) begin \
      if (((NEAR) === 1'b1 && NAME``_near >= 1) || ((FAR) === 1'b1 && NAME``_far >= 2)) begin \
        NAME``_checked++; \
        if ((SIGNAL) !== 1'b0) begin \
          reset_check_failures[WHAT]++; \
          fail($sformatf("%s high while %s", WHAT, (NEAR) === 1'b1 ? "its own domain is in reset" : \
                         "the far domain is in reset")); \
        end \
      end \
      NAME``_near = (NEAR) === 1'b1 ? NAME``_near + 1 : 0; \
      NAME``_far = (FAR) === 1'b1 ? NAME``_far + 1 : 0; \
    end

  longint unsigned reset_check_failures[string];

  `define PORTS_FIFO_CHECK(NAME, FIFO, WRITE_RESET, READ_RESET) \
    `PORTS_RESET_CHECK(NAME``_write, FIFO.write_clk, FIFO.write_ready, WRITE_RESET, READ_RESET, \
                       `"FIFO.write_ready`") \
    `PORTS_RESET_CHECK(NAME``_read, FIFO.read_clk, FIFO.read_valid, READ_RESET, WRITE_RESET, \
                       `"FIFO.read_valid`")

  `define PORTS_RESET(DOMAIN) `CARD_CLOCK_RESET.reset_``DOMAIN

  `PORTS_FIFO_CHECK(fifo_port_a, card.key_receiver.crossing, `PORTS_RESET(rx_a), `PORTS_RESET(core))
  `PORTS_FIFO_CHECK(fifo_reports, card.report_sender.reports.report_crossing, `PORTS_RESET(core), `PORTS_RESET(mem_ports))
  `PORTS_FIFO_CHECK(fifo_credits, card.report_sender.reports.credit_crossing, `PORTS_RESET(core), `PORTS_RESET(mem_ports))
  `PORTS_FIFO_CHECK(fifo_emit, card.key_sender.emitter.request_crossing, `PORTS_RESET(core), `PORTS_RESET(mem_ports))
  `PORTS_FIFO_CHECK(fifo_command0, card.sram0.port.command_fifo, `PORTS_RESET(core), `PORTS_RESET(mem))
  `PORTS_FIFO_CHECK(fifo_response0, card.sram0.port.response_fifo, `PORTS_RESET(mem), `PORTS_RESET(core))
  `PORTS_FIFO_CHECK(fifo_command1, card.sram1.port.command_fifo, `PORTS_RESET(core), `PORTS_RESET(mem))
  `PORTS_FIFO_CHECK(fifo_response1, card.sram1.port.response_fifo, `PORTS_RESET(mem), `PORTS_RESET(core))
  `PORTS_FIFO_CHECK(fifo_host_command, card.host_bridge.command_crossing, `PORTS_RESET(usb), `PORTS_RESET(core))
  `PORTS_FIFO_CHECK(fifo_host_message, card.host_bridge.message_crossing, `PORTS_RESET(core), `PORTS_RESET(usb))

  // the SRAM controllers' core ports hold while clk_mem is in reset, and the register bus
  // while clk_core is
  `PORTS_RESET_CHECK(sram0_core_port, card.clk_core, card.sram_cmd_ready[0], `PORTS_RESET(core), `PORTS_RESET(mem),
                     "sram0 cmd_ready")
  `PORTS_RESET_CHECK(sram1_core_port, card.clk_core, card.sram_cmd_ready[1], `PORTS_RESET(core), `PORTS_RESET(mem),
                     "sram1 cmd_ready")
  `PORTS_RESET_CHECK(register_bus, card.clk_core, card.reg_ready, `PORTS_RESET(core), 1'b0, "reg_ready")

  // no received frame leaves the receive framing in reset
  `PORTS_RESET_CHECK(port_a_receive, card.clk_rx_a, card.gmii_a_rx_dv, `PORTS_RESET(rx_a), 1'b0, "port A gmii_rx_dv")
  `PORTS_RESET_CHECK(port_b_receive, card.clk_rx_b, card.gmii_b_rx_dv, `PORTS_RESET(rx_b), 1'b0, "port B gmii_rx_dv")

  // the memory-side pins at every clk_mem edge
  int unsigned mem_reset_edges = 0;
  longint unsigned mem_pins_checked = 0;

  always @(card.clk_mem) begin
    if (`PORTS_RESET(mem) === 1'b1 && mem_reset_edges >= 2) begin
      mem_pins_checked++;
      if (sram0_ce_n !== 1'b1 || sram1_ce_n !== 1'b1 || rgmii_a_tx_ctl !== 1'b0 || rgmii_b_tx_ctl !== 1'b0) begin
        reset_check_failures["memory pins"]++;
        fail($sformatf("clk_mem in reset: CE# %b %b, TX_CTL %b %b", sram0_ce_n, sram1_ce_n,
                       rgmii_a_tx_ctl, rgmii_b_tx_ctl));
      end
    end
    mem_reset_edges = `PORTS_RESET(mem) === 1'b1 ? mem_reset_edges + 1 : 0;
  end

  final
    report_reset_checks();

  function automatic void report_reset_checks();
    $display("edges checked in reset: port A FIFO %0d/%0d, SRAM FIFOs %0d/%0d %0d/%0d, host FIFOs %0d/%0d %0d/%0d, core ports %0d %0d, register bus %0d, receive framing %0d %0d, memory pins %0d",
             fifo_port_a_write_checked, fifo_port_a_read_checked, fifo_command0_write_checked,
             fifo_command0_read_checked, fifo_response0_write_checked, fifo_response0_read_checked,
             fifo_host_command_write_checked, fifo_host_command_read_checked,
             fifo_host_message_write_checked, fifo_host_message_read_checked,
             sram0_core_port_checked, sram1_core_port_checked, register_bus_checked,
             port_a_receive_checked, port_b_receive_checked, mem_pins_checked);
    foreach (reset_check_failures[name])
      $display("reset check failed: %s at %0d edges", name, reset_check_failures[name]);
  endfunction

  // clk_usb: a byte waits in the FIFO chip throughout the reset and is taken after it
  longint unsigned usb_bytes_at_reset;
  longint unsigned usb_reset_end;

  task automatic usb_reset_offer();
    bit offered = 1'b0;
    usb_bytes_at_reset = usb.bytes_to_card;
    if (plant == "usb_read_in_reset") begin
      `TB_FORCE(usb_oe_n, 1'b0);
      `TB_FORCE(usb_rd_n, 1'b0);
    end
    while (`PORTS_RESET(usb) === 1'b1) begin
      @(posedge usb_clk);
      offered |= (usb_rxf_n === 1'b0 && `PORTS_RESET(usb) === 1'b1);
      if (plant == "usb_read_in_reset" && usb.bytes_to_card > usb_bytes_at_reset + 2) begin
        `TB_RELEASE(usb_oe_n);
        `TB_RELEASE(usb_rd_n);
      end
    end
    usb_reset_end = longint'($time);
    if (plant == "usb_read_in_reset") begin
      `TB_RELEASE(usb_oe_n);
      `TB_RELEASE(usb_rd_n);
    end
    if (!offered)
      fail("no byte offered by the FIFO chip during the clk_usb reset");
    if (usb.bytes_to_card != usb_bytes_at_reset)
      fail($sformatf("%0d bytes taken from the FIFO chip during the clk_usb reset",
                     usb.bytes_to_card - usb_bytes_at_reset));
  endtask

  task automatic usb_reset_during();
    fork
      usb_reset_offer();
    join_none
  endtask

  task automatic usb_reset_after();
    int unsigned edges = 0;
    while (usb.bytes_to_card == usb_bytes_at_reset && edges < 8) begin
      @(posedge usb_clk);
      edges++;
    end
    if (usb.bytes_to_card == usb_bytes_at_reset)
      fail("the byte offered during the clk_usb reset was not taken after it");
    else
      $display("byte offered during the clk_usb reset taken %.1f ns after the release",
               real'(longint'($time) - usb_reset_end) * 1.0e-3);
  endtask

  // clk_rx_a: a whole block sent during the reset is neither acknowledged, reported nor bound
  block_entry rx_a_probe;

  task automatic rx_a_reset_during();
    ether_frame frames[$];
    longint unsigned checked = fifo_port_a_read_checked + port_a_receive_checked;
    rx_a_probe = add_block(4, 82, load_case("n257_m200_p22"), EXPECT_NOT_EMITTED);
    block_frames(rx_a_probe, default_options(), frames);
    if (plant == "rx_a_in_reset") begin
      `TB_FORCE(card.port_a_phy_rx.reset, 1'b0);
      `TB_FORCE(card.key_receiver.rx_reset, 1'b0);
    end
    foreach (frames[i])
      phy_a.send(frames[i]);
    wait_port_a_idle();
    #200_000;
    if (plant == "rx_a_in_reset") begin
      `TB_RELEASE(card.port_a_phy_rx.reset);
      `TB_RELEASE(card.key_receiver.rx_reset);
    end
    if (`PORTS_RESET(rx_a) !== 1'b1)
      fail("clk_rx_a left reset before the block sent during it had ended");
    else
      $display("block %s sent on port A within the clk_rx_a reset", rx_a_probe.name());
    if (fifo_port_a_read_checked + port_a_receive_checked == checked)
      fail("port A's receive framing and FIFO were not checked during the clk_rx_a reset");
  endtask

  // a slot bound at the first frame stays bound until its descriptor or its timeout
  task automatic rx_a_reset_after();
    int bound = -1;
    for (int i = 0; i < int'(card_pkg::KEY_SLOTS); i++)
      if (card.control.key_meta[i].state != 0 && int'(card.control.key_meta[i].link) == int'(rx_a_probe.link) &&
          card.control.key_number[i] == rx_a_probe.sequence_number)
        bound = i;
    $display("block %s sent during the clk_rx_a reset: %0d and %0d acknowledgements, %0d and %0d reports, %s",
             rx_a_probe.name(), rx_a_probe.port_a_accepted, rx_a_probe.host_accepted,
             rx_a_probe.port_a_reports, rx_a_probe.host_reports,
             bound < 0 ? "no key slot bound" : $sformatf("bound to key slot %0d", bound));
    if (rx_a_probe.port_a_accepted != 0 || rx_a_probe.host_accepted != 0 ||
        rx_a_probe.port_a_reports != 0 || rx_a_probe.host_reports != 0 || bound >= 0)
      fail($sformatf("block %s sent during the clk_rx_a reset was taken", rx_a_probe.name()));
  endtask

  // clk_core: a register read arrives while the core is held in reset. It must be answered
  // after the reset or refused by the bridge (code 0xE4), never answered from the reset.
  longint unsigned core_probe_sent;
  longint unsigned core_reset_end;
  int unsigned     core_statuses_before;

  task automatic core_reset_during();
    logic [7:0]      payload[$];
    longint unsigned taken = usb.bytes_to_card;
    longint unsigned checked = register_bus_checked + fifo_host_command_write_checked;
    `TB_FORCE(`CARD_CLOCK_RESET.request_reset_core, 1'b1);
    if (plant == "register_in_reset")
      `TB_FORCE(card.reg_ready, 1'b1);
    if (plant == "fifo_in_reset")
      `TB_FORCE(card.host_bridge.command_crossing.write_ready, 1'b1);
    core_statuses_before = status_queue.size();
    put_le(payload, 32'(REG_KEY_STATUS), 2);
    put_le(payload, 0, 2);
    host_send(OP_REGISTER_READ, payload);
    core_probe_sent = longint'($time);
    #10_000_000;
    if (plant == "register_in_reset")
      `TB_RELEASE(card.reg_ready);
    if (plant == "fifo_in_reset")
      `TB_RELEASE(card.host_bridge.command_crossing.write_ready);
    $display("%0d bytes of a register read taken from the FIFO chip during the clk_core reset",
             usb.bytes_to_card - taken);
    if (`PORTS_RESET(core) !== 1'b1 || register_queue.size() != 0)
      fail("clk_core left reset or a register answer came while the read was held in reset");
    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_core);
    while (`PORTS_RESET(core) !== 1'b0) @(`CARD_WATCHED);
    core_reset_end = longint'($time);
    if (register_bus_checked + fifo_host_command_write_checked == checked)
      fail("the register bus and host FIFO were not checked during the clk_core reset");
  endtask

  // The read sent in the first cycle after the reset takes the first answer of the same
  // register, so a second answer, or the refusal, is the probe's.
  task automatic core_reset_after();
    bit refused = 1'b0;
    bit answered = 1'b0;
    longint unsigned deadline = longint'($time) + 64'd2_000_000_000;
    while (!refused && !answered && longint'($time) < deadline) begin
      #1_000_000;
      for (int i = core_statuses_before; i < status_queue.size(); i++)
        refused |= (status_queue[i].code == 32'hE4);
      answered = register_queue.size() != 0;
    end
    if (answered) begin
      upstream_message answer = register_queue.pop_front();
      if (answer.address != REG_KEY_STATUS)
        fail($sformatf("register answer for %04h after the clk_core reset", answer.address));
      $display("register read sent during the clk_core reset answered after it");
    end else if (refused)
      $display("register read sent during the clk_core reset refused by the bridge (E4)");
    else
      fail("register read sent during the clk_core reset neither answered nor refused");
  endtask

  // clk_rx_b: a frame arriving during the reset does not leave the receive framing
  task automatic rx_b_reset_during();
    ether_frame frame = new;
    longint unsigned checked = port_b_receive_checked;
    for (int i = 0; i < 200; i++)
      frame.bytes.push_back(8'(i));
    if (plant == "rx_b_in_reset")
      `TB_FORCE(card.port_b_phy_rx.reset, 1'b0);
    phy_b.send(frame);
    while (!phy_b.idle())
      #100_000;
    #200_000;
    if (plant == "rx_b_in_reset")
      `TB_RELEASE(card.port_b_phy_rx.reset);
    if (`PORTS_RESET(rx_b) !== 1'b1)
      fail("clk_rx_b left reset before the frame sent during it had ended");
    if (port_b_receive_checked == checked)
      fail("port B's receive framing was not checked during the clk_rx_b reset");
  endtask

  // clk_mem: held for 20 us while a job runs. No SRAM access and no frame starts, and the
  // core's SRAM commands and port A reports meet no ready port.
  task automatic mem_reset_during();
    longint unsigned offered_commands = 0;
    longint unsigned offered_reports = 0;
    longint unsigned checked = sram0_core_port_checked + mem_pins_checked + fifo_command0_write_checked;
    `TB_FORCE(`CARD_CLOCK_RESET.request_reset_mem, 1'b1);
    for (int i = 0; i < 1800; i++) begin
      @(posedge card.clk_core);
      offered_commands += (card.sram_cmd_valid != 2'b00);
      offered_reports += card.report_sender.report_valid;
      if (plant == "sram_in_reset" && i == 900)
        `TB_FORCE(sram0_ce_n, 1'b0);
      if (plant == "sram_in_reset" && i == 910)
        `TB_RELEASE(sram0_ce_n);
    end
    `TB_RELEASE(`CARD_CLOCK_RESET.request_reset_mem);
    $display("clk_mem reset: SRAM commands offered in %0d and port A reports in %0d of 1800 core clocks",
             offered_commands, offered_reports);
    if (offered_commands + offered_reports == 0)
      fail("no SRAM command or port A report offered during the clk_mem reset");
    if (sram0_core_port_checked + mem_pins_checked + fifo_command0_write_checked == checked)
      fail("the SRAM ports and memory pins were not checked during the clk_mem reset");
  endtask
`endif
