`timescale 1ps / 1ps
`default_nettype none

// The card in Icarus with four-state values: one short block through the host and both
// ports, with every control output checked for X and Z from the end of power-up. Icarus
// takes no classes or queues of queues, so this testbench keeps its streams in plain queues
// and repeats the few packet and frame layouts it needs.
module tb_four_state;

  string       case_path = "build/top/cases/n9_m8_p13.txt";
  string       verdict_name = "top-four-state";
  int unsigned errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] error: %s", $time, message);
  endtask

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // case
  int unsigned n;
  int unsigned m;
  logic [31:0] key[$];
  logic [31:0] seed[$];
  logic [31:0] expected[$];

  logic [31:0] words_read[$];

  task automatic read_words(input int fd);
    string       name;
    int unsigned count;
    logic [31:0] word;
    words_read.delete();
    void'($fscanf(fd, " %s %d", name, count));
    for (int i = 0; i < count; i++) begin
      void'($fscanf(fd, " %h", word));
      words_read.push_back(word);
    end
  endtask

  task automatic load_case();
    int    fd;
    string line;
    string name;
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", case_path));
      return;
    end
    void'($fgets(line, fd));
    void'($fscanf(fd, " %s %d", name, n));
    void'($fscanf(fd, " %s %d", name, m));
    read_words(fd);
    key = words_read;
    read_words(fd);
    seed = words_read;
    read_words(fd);
    expected = words_read;
    $fclose(fd);
  endtask

  // clocks and pins
  logic clk_ref = 1'b0;
  always #20000 clk_ref = !clk_ref;

  wire        usb_clk;
  wire  [7:0] usb_data;
  wire        usb_rxf_n;
  wire        usb_txe_n;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;
  wire  [3:0] led;
  wire        rgmii_a_rxc;
  wire        rgmii_a_rx_ctl;
  wire  [3:0] rgmii_a_rxd;
  wire        rgmii_a_txc;
  wire        rgmii_a_tx_ctl;
  wire  [3:0] rgmii_a_txd;
  wire        rgmii_b_rxc;
  wire        rgmii_b_rx_ctl;
  wire  [3:0] rgmii_b_rxd;
  wire        rgmii_b_txc;
  wire        rgmii_b_tx_ctl;
  wire  [3:0] rgmii_b_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        sram0_clk;
  wire [21:0] sram0_address;
  wire [35:0] sram0_dq;
  wire        sram0_ce_n;
  wire        sram0_we_n;
  wire        sram0_adv_ld_n;
  wire        sram0_oe_n;
  wire        sram1_clk;
  wire [21:0] sram1_address;
  wire [35:0] sram1_dq;
  wire        sram1_ce_n;
  wire        sram1_we_n;
  wire        sram1_adv_ld_n;
  wire        sram1_oe_n;

  card_top card (
    .clk_ref(clk_ref), .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n), .led(led),
    .rgmii_a_rxc(rgmii_a_rxc), .rgmii_a_rx_ctl(rgmii_a_rx_ctl), .rgmii_a_rxd(rgmii_a_rxd),
    .rgmii_a_txc(rgmii_a_txc), .rgmii_a_tx_ctl(rgmii_a_tx_ctl), .rgmii_a_txd(rgmii_a_txd),
    .rgmii_b_rxc(rgmii_b_rxc), .rgmii_b_rx_ctl(rgmii_b_rx_ctl), .rgmii_b_rxd(rgmii_b_rxd),
    .rgmii_b_txc(rgmii_b_txc), .rgmii_b_tx_ctl(rgmii_b_tx_ctl), .rgmii_b_txd(rgmii_b_txd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
    .sram0_clk(sram0_clk), .sram0_address(sram0_address), .sram0_dq(sram0_dq),
    .sram0_ce_n(sram0_ce_n), .sram0_we_n(sram0_we_n), .sram0_adv_ld_n(sram0_adv_ld_n),
    .sram0_oe_n(sram0_oe_n),
    .sram1_clk(sram1_clk), .sram1_address(sram1_address), .sram1_dq(sram1_dq),
    .sram1_ce_n(sram1_ce_n), .sram1_we_n(sram1_we_n), .sram1_adv_ld_n(sram1_adv_ld_n),
    .sram1_oe_n(sram1_oe_n)
  );

  // The start-up wipe takes 34 ms of simulated time, too long for Icarus in the full suite,
  // so make skips it through +skip_start_wipe, which holds its request inactive from time zero.
  // Without the plusarg the host waits for the wipe to clear itself.
  initial
    if ($test$plusargs("skip_start_wipe"))
      force card.zeroization.start_request = 1'b0;

  sram_model #(.NAME("sram0")) sram0 (
    .clk(sram0_clk), .address(sram0_address), .dq(sram0_dq), .ce_n(sram0_ce_n),
    .we_n(sram0_we_n), .adv_ld_n(sram0_adv_ld_n), .oe_n(sram0_oe_n)
  );

  sram_model #(.NAME("sram1")) sram1 (
    .clk(sram1_clk), .address(sram1_address), .dq(sram1_dq), .ce_n(sram1_ce_n),
    .we_n(sram1_we_n), .adv_ld_n(sram1_adv_ld_n), .oe_n(sram1_oe_n)
  );

  rgmii_phy_simple phy_a (
    .rxc(rgmii_a_rxc), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd),
    .txc(rgmii_a_txc), .tx_ctl(rgmii_a_tx_ctl), .txd(rgmii_a_txd)
  );

  rgmii_phy_simple phy_b (
    .rxc(rgmii_b_rxc), .rx_ctl(rgmii_b_rx_ctl), .rxd(rgmii_b_rxd),
    .txc(rgmii_b_txc), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd)
  );

  usb_fifo_model #(.NAME("usb")) usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  pullup mdio_pull (phy_mdio);

  // control outputs, from the end of power-up
  bit x_check = 1'b0;
  int unsigned unknown_events = 0;

  wire [79:0] control_outputs = {
    usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, led,
    rgmii_a_txc, rgmii_a_tx_ctl, rgmii_a_txd, rgmii_b_txc, rgmii_b_tx_ctl, rgmii_b_txd,
    phy_mdc, phy_reset_n,
    sram0_clk, sram0_address, sram0_ce_n, sram0_we_n, sram0_adv_ld_n, sram0_oe_n,
    sram1_clk, sram1_address, sram1_ce_n, sram1_we_n, sram1_adv_ld_n, sram1_oe_n
  };

  always @(control_outputs)
    if (x_check && ^control_outputs === 1'bx) begin
      unknown_events++;
      fail($sformatf("control output unknown: %b", control_outputs));
    end

  // Icarus fails on queues that live in an automatic scope, so the streams are static.
  logic [7:0] payload[$];
  logic [7:0] bytes[$];

  // host packets
  task automatic host_packet(input logic [7:0] opcode, input int length);
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [7:0]  header[3];
    header[0] = opcode;
    header[1] = length[7:0];
    header[2] = length[15:8];
    usb.to_card.push_back(8'hA5);
    usb.to_card.push_back(8'h5A);
    for (int i = 0; i < 3; i++) begin
      usb.to_card.push_back(header[i]);
      crc = crc_update(crc, header[i]);
    end
    for (int i = 0; i < length; i++) begin
      usb.to_card.push_back(payload[i]);
      crc = crc_update(crc, payload[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      usb.to_card.push_back(crc[8*i +: 8]);
  endtask

  // upstream packets: the fields this run needs
  logic [7:0] up[$];
  int         last_status_hunting = -1;
  logic [15:0] last_epoch;
  int         descriptor_code = -1;
  int         descriptor_slot = -1;
  int         block_report = -1;

  always begin
    #1_000_000;
    while (usb.to_host.size() != 0)
      up.push_back(usb.to_host.pop_front());
    while (up.size() >= 5 && up.size() >= 9 + {up[4], up[3]}) begin
      int length;
      length = {up[4], up[3]};
      if (up[0] !== 8'hA5 || up[1] !== 8'h5A) begin
        fail($sformatf("upstream byte %h where a packet starts", up[0]));
        void'(up.pop_front());
      end else begin
        case (up[2])
          8'hB0: begin
            last_epoch = {up[6], up[5]};
            last_status_hunting = up[7] & 8'h01;
          end
          8'h90: begin
            descriptor_code = up[10];
            descriptor_slot = up[11];
          end
          8'hA0:
            if (up[10] != 8'h00)
              block_report = up[10];
          default: ;
        endcase
        if (^up[2] === 1'bx)
          fail("upstream packet type unknown");
        repeat (9 + length) void'(up.pop_front());
      end
    end
  end

  // port A frame: preamble, header, words, block CRC, padding, check sequence
  task automatic send_key_frame();
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [31:0] block_crc = 32'hFFFFFFFF;
    int unsigned words = (n + 31) / 32;

    bytes.delete();
    for (int i = 0; i < 6; i++)
      bytes.push_back(8'hFF);
    bytes.push_back(8'h02);
    for (int i = 0; i < 4; i++)
      bytes.push_back(8'h00);
    bytes.push_back(8'h0A);
    bytes.push_back(8'h88);
    bytes.push_back(8'hB5);
    bytes.push_back(8'h01);
    bytes.push_back(8'h00);
    for (int i = 0; i < 4; i++)
      bytes.push_back(i == 0 ? 8'h01 : 8'h00);
    for (int i = 0; i < 3; i++)
      bytes.push_back(8'h00);
    for (int i = 0; i < 3; i++)
      bytes.push_back(n[8*i +: 8]);
    bytes.push_back(words[7:0]);
    bytes.push_back(words[15:8]);
    bytes.push_back(8'h01);
    // epoch 1, that of the power-on initialization
    bytes.push_back(8'h01);
    for (int w = 0; w < words; w++) begin
      logic [31:0] word;
      word = key[w];
      for (int b = 0; b < 4; b++) begin
        bytes.push_back(word[8*b +: 8]);
        block_crc = crc_update(block_crc, word[8*b +: 8]);
      end
    end
    block_crc = ~block_crc;
    for (int b = 0; b < 4; b++)
      bytes.push_back(block_crc[8*b +: 8]);
    while (bytes.size() < 60)
      bytes.push_back(8'h00);
    foreach (bytes[i])
      crc = crc_update(crc, bytes[i]);
    crc = ~crc;
    for (int b = 0; b < 4; b++)
      bytes.push_back(crc[8*b +: 8]);

    for (int i = 0; i < 7; i++)
      phy_a.send_stream.push_back(9'h155);
    phy_a.send_stream.push_back(9'h1D5);
    foreach (bytes[i])
      phy_a.send_stream.push_back({1'b1, bytes[i]});
    for (int i = 0; i < 12; i++)
      phy_a.send_stream.push_back(9'h000);
  endtask

  // port B frame against the reference output
  task automatic check_port_b();
    logic [9:0] entry;
    int         start;
    int         count;
    logic [31:0] word;

    bytes.delete();
    while (phy_b.received.size() != 0) begin
      entry = phy_b.received.pop_front();
      if (entry[9])
        break;
      bytes.push_back(entry[7:0]);
    end
    start = 0;
    while (start < bytes.size() && bytes[start] == 8'h55)
      start++;
    if (start != 7 || bytes[start] !== 8'hD5) begin
      fail("port B frame without its preamble");
      return;
    end
    start++;
    if (bytes.size() < start + 34 || bytes[start + 14] !== 8'h11) begin
      fail("port B frame is not a final-key frame");
      return;
    end
    count = {bytes[start + 27], bytes[start + 26]};
    if (count != (m + 31) / 32)
      fail($sformatf("port B frame with %0d words", count));
    for (int w = 0; w < count && w < expected.size(); w++) begin
      word = {bytes[start + 33 + 4 * w], bytes[start + 32 + 4 * w], bytes[start + 31 + 4 * w],
              bytes[start + 30 + 4 * w]};
      if (word !== expected[w])
        fail($sformatf("final key word %0d is %h, %h expected", w, word, expected[w]));
    end
  endtask

  task automatic wait_status();
    longint unsigned deadline = longint'($time) + 64'd3_000_000_000;
    while (last_status_hunting == -1 && longint'($time) < deadline)
      #1_000_000;
    if (last_status_hunting == -1)
      fail("no status packet");
  endtask

  initial begin
    logic [31:0] factor;
    logic [31:0] seed_crc;
    int unsigned seed_words;

    seed_crc = 32'hFFFFFFFF;
    void'($value$plusargs("case=%s", case_path));
    load_case();
    seed_words = (n + m + 30) / 32;

    #30_000_000;
    x_check = 1'b1;
    if (^control_outputs === 1'bx)
      fail($sformatf("control output unknown at the end of power-up: %b", control_outputs));
    sram0.checks_enabled = 1'b1;
    sram1.checks_enabled = 1'b1;
    usb.checks_enabled = 1'b1;
    phy_a.checks_enabled = 1'b1;
    phy_b.checks_enabled = 1'b1;

    // end of the start-up wipe
    if (!$test$plusargs("skip_start_wipe")) begin
      wait (card.zeroization.zeroize === 1'b0);
      last_status_hunting = -1;
    end

    // resynchronization
    wait_status();
    payload = '{last_epoch[7:0], last_epoch[15:8], 8'h00, 8'h00};
    last_status_hunting = -1;
    host_packet(8'h30, 4);
    wait_status();
    if (last_status_hunting != 0)
      fail("bridge still hunting");

    // PHY_CONTROL, descriptor, seed, key
    payload = '{8'h04, 8'hFF, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
    host_packet(8'h01, 8);
    factor = 32'((({32'(m), 31'b0}) + 63'(n) - 1) / 63'(n));
    for (int w = 0; w < seed_words; w++) begin
      logic [31:0] word;
      word = seed[w];
      for (int b = 0; b < 4; b++)
        seed_crc = crc_update(seed_crc, word[8*b +: 8]);
    end
    seed_crc = ~seed_crc;
    payload = '{8'h00, n[7:0], n[15:8], n[23:16], 8'h01, 8'h00, 8'h00, 8'h00,
                factor[7:0], factor[15:8], factor[23:16], factor[31:24],
                seed_crc[7:0], seed_crc[15:8], seed_crc[23:16], seed_crc[31:24]};
    host_packet(8'h10, 16);
    for (int t = 0; t < 3000 && descriptor_code == -1; t++)
      #1_000_000;
    if (descriptor_code != 0)
      fail($sformatf("descriptor refused with %h", descriptor_code));
    payload = '{8'h00, 8'(descriptor_slot), 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int w = 0; w < seed_words; w++) begin
      logic [31:0] word;
      word = seed[w];
      for (int b = 0; b < 4; b++)
        payload.push_back(word[8*b +: 8]);
    end
    host_packet(8'h11, 12 + 4 * seed_words);
    send_key_frame();

    for (int t = 0; t < 10000 && block_report == -1; t++)
      #1_000_000;
    if (block_report != 8'h01)
      fail($sformatf("block report %h, emitted expected", block_report));
    #10_000_000;
    check_port_b();

    if (sram0.errors + sram1.errors + usb.errors != 0)
      fail($sformatf("%0d board model errors", sram0.errors + sram1.errors + usb.errors));
    if (phy_a.unknown_samples + phy_b.unknown_samples != 0)
      fail($sformatf("%0d unknown samples on the transmit pins",
                     phy_a.unknown_samples + phy_b.unknown_samples));
    $display("%0d unknown control output events after power-up, %.3f ms simulated", unknown_events,
             real'($time) * 1.0e-9);
    if (errors == 0)
      $display("%s: passed", verdict_name);
    else
      $display("%s: failed (%0d errors)", verdict_name, errors);
    $finish;
  end

  initial begin
    #(64'd60_000_000_000);
    fail("time-out at 60 ms of simulated time");
    $display("%s: failed (%0d errors)", verdict_name, errors);
    $finish;
  end

endmodule

`default_nettype wire
