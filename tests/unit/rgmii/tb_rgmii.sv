`default_nettype none

module tb_rgmii;
  import card_pkg::*;

  int errors = 0;
  string plant = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] error: %s", $time, message);
  endtask

  // crc-32, bit-serial, checked against the standard check value at start
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ (((crc[0] ^ data[i]) == 1'b1) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  function automatic logic [31:0] crc_of(input logic [7:0] bytes[$], input int first, input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++)
      crc = crc_update(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] block_crc_of(input logic [31:0] words[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (words[i])
      for (int b = 0; b < 4; b++)
        crc = crc_update(crc, words[i][8*b +: 8]);
    return ~crc;
  endfunction

  // clocks
  // The receive clocks of both PHY models drift against clk_mem. The loopback
  // PHY sweeps from -100 to +100 ppm and back.
  logic clk_mem = 1'b0;
  logic clk_core = 1'b0;
  logic rxc_a = 1'b0;
  logic rxc_b = 1'b0;
  real  ppm_a = 60.0;
  real  ppm_b = -100.0;
  real  ppm_b_step = 2.0;

  always #4.0 clk_mem = ~clk_mem;
  always #(1000.0 / 90.0 / 2.0) clk_core = ~clk_core;
  always #(4.0 * (1.0 + ppm_a * 1.0e-6)) rxc_a = ~rxc_a;
  always #(4.0 * (1.0 + ppm_b * 1.0e-6)) rxc_b = ~rxc_b;

  initial forever begin
    #2000.0;
    ppm_b = ppm_b + ppm_b_step;
    if (ppm_b >= 100.0 || ppm_b <= -100.0)
      ppm_b_step = -ppm_b_step;
  end

  // resets
  logic mem_reset_in = 1'b1;
  logic core_reset_in = 1'b1;
  logic rx_reset_a_in = 1'b1;
  logic rx_reset_b_in = 1'b1;
  logic mem_reset;
  logic core_reset;
  logic rx_reset_a;
  logic rx_reset_b;
  logic clk_rx_a;
  logic clk_rx_b;

  reset_sync mem_reset_sync (.clk(clk_mem), .async_reset_in(mem_reset_in), .reset_out(mem_reset));
  reset_sync core_reset_sync (.clk(clk_core), .async_reset_in(core_reset_in), .reset_out(core_reset));
  reset_sync rx_reset_a_sync (.clk(clk_rx_a), .async_reset_in(rx_reset_a_in), .reset_out(rx_reset_a));
  reset_sync rx_reset_b_sync (.clk(clk_rx_b), .async_reset_in(rx_reset_b_in), .reset_out(rx_reset_b));

  // port A receive: frame source, rgmii_rx, key_frame_rx
  logic [3:0] rxd_a = '0;
  logic       rx_ctl_a = 1'b0;
  logic [7:0] gmii_rxd_a;
  logic       gmii_rx_dv_a;
  logic       gmii_rx_er_a;

  rgmii_rx receive_a (
    .rgmii_rxc   (rxc_a),
    .rgmii_rx_ctl(rx_ctl_a),
    .rgmii_rxd   (rxd_a),
    .reset       (rx_reset_a),
    .clk_rx      (clk_rx_a),
    .gmii_rxd    (gmii_rxd_a),
    .gmii_rx_dv  (gmii_rx_dv_a),
    .gmii_rx_er  (gmii_rx_er_a)
  );

  logic                    zeroize = 1'b0;
  logic                    zeroize_async_held = 1'b0;
  logic                    kf_valid_a;
  logic                    kf_ready_a = 1'b1;
  logic [1:0]              kf_kind_a;
  logic [LINK_WIDTH-1:0]   kf_link_a;
  logic [31:0]             kf_sequence_a;
  logic [LENGTH_WIDTH-1:0] kf_offset_a;
  logic [LENGTH_WIDTH-1:0] kf_block_bits_a;
  logic                    kf_final_a;
  logic [7:0]              kf_epoch_a;
  logic [6:0]              kf_generation_a;
  logic [31:0]             kf_data_a;
  logic                    kf_frame_ok_a;
  logic [31:0]             kf_block_crc_a;
  logic [31:0]             good_a;
  logic [31:0]             fcs_error_a;
  logic [31:0]             length_error_a;
  logic [31:0]             header_error_a;
  logic [31:0]             receive_error_a;
  logic [31:0]             overflow_a;

  key_frame_rx #(.ACCEPT_TYPE(8'h01)) frame_rx_a (
    .clk_rx              (clk_rx_a),
    .rx_reset            (rx_reset_a),
    .gmii_rxd            (gmii_rxd_a),
    .gmii_rx_dv          (gmii_rx_dv_a),
    .gmii_rx_er          (gmii_rx_er_a),
    .clk                 (clk_core),
    .reset               (core_reset),
    .zeroize             (zeroize),
    .zeroize_async       (zeroize || zeroize_async_held),
    .kf_valid            (kf_valid_a),
    .kf_ready            (kf_ready_a),
    .kf_kind             (kf_kind_a),
    .kf_link             (kf_link_a),
    .kf_sequence         (kf_sequence_a),
    .kf_offset           (kf_offset_a),
    .kf_block_bits       (kf_block_bits_a),
    .kf_final            (kf_final_a),
    .kf_epoch            (kf_epoch_a),
    .kf_generation       (kf_generation_a),
    .kf_data             (kf_data_a),
    .kf_frame_ok         (kf_frame_ok_a),
    .kf_block_crc        (kf_block_crc_a),
    .frames_good         (good_a),
    .frames_fcs_error    (fcs_error_a),
    .frames_length_error (length_error_a),
    .frames_header_error (header_error_a),
    .frames_receive_error(receive_error_a),
    .frames_overflow     (overflow_a)
  );

  // port A transmit: reports and credits
  logic                  report_valid = 1'b0;
  logic                  report_ready;
  logic [LINK_WIDTH-1:0] report_link = '0;
  logic [31:0]           report_sequence = '0;
  logic [7:0]            report_code = '0;
  logic                  credit_valid = 1'b0;
  logic                  credit_ready;
  logic [LINK_WIDTH-1:0] credit_link = '0;
  logic [7:0]            credit_free = '0;
  logic [31:0]           credit_sequence = '0;
  logic                  credit_sequence_valid = 1'b0;
  logic [15:0]           credit_epoch = '0;
  logic [13:0]           credit_generation = '0;
  logic [7:0]            gmii_txd_a;
  logic                  gmii_tx_en_a;
  logic                  gmii_tx_er_a;
  logic                  txc_a;
  logic                  tx_ctl_a;
  logic [3:0]            txd_a;
  logic [31:0]           sent_a;
  logic [31:0]           underruns_a;

  key_frame_tx #(
    .MODE               (0),
    .SOURCE_ADDRESS     (48'h02_00_00_00_00_0A),
    .CREDIT_REFRESH_LOG2(12)
  ) frame_tx_a (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_link    (report_link),
    .report_sequence(report_sequence),
    .report_code    (report_code),
    .credit_valid   (credit_valid),
    .credit_ready   (credit_ready),
    .credit_link    (credit_link),
    .credit_free    (credit_free),
    .credit_sequence(credit_sequence),
    .credit_sequence_valid(credit_sequence_valid),
    .credit_epoch   (credit_epoch),
    .credit_generation(credit_generation),
    .emit_valid     (1'b0),
    .emit_ready     (),
    .emit_link      ('0),
    .emit_sequence  ('0),
    .emit_n         ('0),
    .emit_m         ('0),
    .emit_done      (),
    .clk            (clk_mem),
    .reset          (mem_reset),
    .stage_read     (),
    .stage_address  (),
    .stage_data     ('0),
    .gmii_txd       (gmii_txd_a),
    .gmii_tx_en     (gmii_tx_en_a),
    .gmii_tx_er     (gmii_tx_er_a),
    .frames_sent    (sent_a),
    .underruns      (underruns_a)
  );

  rgmii_tx transmit_a (
    .clk         (clk_mem),
    .reset       (mem_reset),
    .gmii_txd    (gmii_txd_a),
    .gmii_tx_en  (gmii_tx_en_a),
    .gmii_tx_er  (gmii_tx_er_a),
    .rgmii_txc   (txc_a),
    .rgmii_tx_ctl(tx_ctl_a),
    .rgmii_txd   (txd_a)
  );

  // port B transmit: emitter and output stage model
  logic                    emit_valid = 1'b0;
  logic                    emit_ready;
  logic [LINK_WIDTH-1:0]   emit_link = '0;
  logic [31:0]             emit_sequence = '0;
  logic [LENGTH_WIDTH-1:0] emit_n = '0;
  logic [LENGTH_WIDTH-1:0] emit_m = '0;
  logic                    emit_done;
  logic                    stage_read;
  logic [16:0]             stage_address;
  logic [7:0]              stage_data;
  logic [7:0]              gmii_txd_b;
  logic                    gmii_tx_en_b;
  logic                    gmii_tx_er_b;
  logic                    txc_b;
  logic                    tx_ctl_b;
  logic [3:0]              txd_b;
  logic [31:0]             sent_b;
  logic [31:0]             underruns_b;

  logic [7:0] stage_memory [131072];
  logic [7:0] stage_first;
  logic [7:0] stage_second;

  always_ff @(posedge clk_mem) begin
    if (stage_read)
      stage_first <= stage_memory[stage_address];
    stage_second <= stage_first;
  end
  assign stage_data = stage_second;

  key_frame_tx #(
    .MODE          (1),
    .SOURCE_ADDRESS(48'h02_00_00_00_00_0B)
  ) frame_tx_b (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .report_valid   (1'b0),
    .report_ready   (),
    .report_link    ('0),
    .report_sequence('0),
    .report_code    ('0),
    .credit_valid   (1'b0),
    .credit_ready   (),
    .credit_link    ('0),
    .credit_free    ('0),
    .credit_sequence('0),
    .credit_sequence_valid(1'b0),
    .credit_epoch   ('0),
    .credit_generation('0),
    .emit_valid     (emit_valid),
    .emit_ready     (emit_ready),
    .emit_link      (emit_link),
    .emit_sequence  (emit_sequence),
    .emit_n         (emit_n),
    .emit_m         (emit_m),
    .emit_done      (emit_done),
    .clk            (clk_mem),
    .reset          (mem_reset),
    .stage_read     (stage_read),
    .stage_address  (stage_address),
    .stage_data     (stage_data),
    .gmii_txd       (gmii_txd_b),
    .gmii_tx_en     (gmii_tx_en_b),
    .gmii_tx_er     (gmii_tx_er_b),
    .frames_sent    (sent_b),
    .underruns      (underruns_b)
  );

  rgmii_tx transmit_b (
    .clk         (clk_mem),
    .reset       (mem_reset),
    .gmii_txd    (gmii_txd_b),
    .gmii_tx_en  (gmii_tx_en_b),
    .gmii_tx_er  (gmii_tx_er_b),
    .rgmii_txc   (txc_b),
    .rgmii_tx_ctl(tx_ctl_b),
    .rgmii_txd   (txd_b)
  );

  // port B loopback receive
  logic [3:0] rxd_b = '0;
  logic       rx_ctl_b = 1'b0;
  logic [7:0] gmii_rxd_b;
  logic       gmii_rx_dv_b;
  logic       gmii_rx_er_b;

  rgmii_rx receive_b (
    .rgmii_rxc   (rxc_b),
    .rgmii_rx_ctl(rx_ctl_b),
    .rgmii_rxd   (rxd_b),
    .reset       (rx_reset_b),
    .clk_rx      (clk_rx_b),
    .gmii_rxd    (gmii_rxd_b),
    .gmii_rx_dv  (gmii_rx_dv_b),
    .gmii_rx_er  (gmii_rx_er_b)
  );

  logic                    kf_valid_b;
  logic                    kf_ready_b = 1'b1;
  logic [1:0]              kf_kind_b;
  logic [LINK_WIDTH-1:0]   kf_link_b;
  logic [31:0]             kf_sequence_b;
  logic [LENGTH_WIDTH-1:0] kf_offset_b;
  logic [LENGTH_WIDTH-1:0] kf_block_bits_b;
  logic                    kf_final_b;
  logic [7:0]              kf_epoch_b;
  logic [6:0]              kf_generation_b;
  logic [31:0]             kf_data_b;
  logic                    kf_frame_ok_b;
  logic [31:0]             kf_block_crc_b;
  logic [31:0]             good_b;
  logic [31:0]             fcs_error_b;
  logic [31:0]             length_error_b;
  logic [31:0]             header_error_b;
  logic [31:0]             receive_error_b;
  logic [31:0]             overflow_b;

  key_frame_rx #(.ACCEPT_TYPE(8'h11)) frame_rx_b (
    .clk_rx              (clk_rx_b),
    .rx_reset            (rx_reset_b),
    .gmii_rxd            (gmii_rxd_b),
    .gmii_rx_dv          (gmii_rx_dv_b),
    .gmii_rx_er          (gmii_rx_er_b),
    .clk                 (clk_core),
    .reset               (core_reset),
    .zeroize             (1'b0),
    .zeroize_async       (1'b0),
    .kf_valid            (kf_valid_b),
    .kf_ready            (kf_ready_b),
    .kf_kind             (kf_kind_b),
    .kf_link             (kf_link_b),
    .kf_sequence         (kf_sequence_b),
    .kf_offset           (kf_offset_b),
    .kf_block_bits       (kf_block_bits_b),
    .kf_final            (kf_final_b),
    .kf_epoch            (kf_epoch_b),
    .kf_generation       (kf_generation_b),
    .kf_data             (kf_data_b),
    .kf_frame_ok         (kf_frame_ok_b),
    .kf_block_crc        (kf_block_crc_b),
    .frames_good         (good_b),
    .frames_fcs_error    (fcs_error_b),
    .frames_length_error (length_error_b),
    .frames_header_error (header_error_b),
    .frames_receive_error(receive_error_b),
    .frames_overflow     (overflow_b)
  );

  // PHY receive drivers: one symbol {er, dv, byte} a clock, idle when empty,
  // data centred between the RXC edges
  logic [9:0] symbols_a[$];
  logic [9:0] symbols_b[$];

  initial begin : drive_a
    logic [9:0] symbol;
    forever begin
      @(negedge rxc_a);
      symbol = symbols_a.size() != 0 ? symbols_a.pop_front() : 10'd0;
      #2.0;
      rxd_a = symbol[3:0];
      rx_ctl_a = symbol[8];
      @(posedge rxc_a);
      #2.0;
      rxd_a = symbol[7:4];
      rx_ctl_a = symbol[8] ^ symbol[9];
    end
  end

  initial begin : drive_b
    logic [9:0] symbol;
    forever begin
      @(negedge rxc_b);
      symbol = symbols_b.size() != 0 ? symbols_b.pop_front() : 10'd0;
      #2.0;
      rxd_b = symbol[3:0];
      rx_ctl_b = symbol[8];
      @(posedge rxc_b);
      #2.0;
      rxd_b = symbol[7:4];
      rx_ctl_b = symbol[8] ^ symbol[9];
    end
  end

  task automatic send_symbols_a(input logic [7:0] bytes[$], input int error_at);
    foreach (bytes[i])
      symbols_a.push_back({i == error_at, 1'b1, bytes[i]});
    repeat (12)
      symbols_a.push_back(10'd0);
  endtask

  // wire frames
  localparam logic [47:0] PEER_ADDRESS = 48'h02_00_00_00_00_55;

  typedef enum int {
    FAULT_NONE, FAULT_FCS, FAULT_RUNT, FAULT_OVERSIZE, FAULT_ETHERTYPE, FAULT_LINK,
    FAULT_OFFSET, FAULT_COUNT, FAULT_SHORT, FAULT_RX_ER, FAULT_PREAMBLE, FAULT_TYPE, FAULT_TOP_LINK
  } fault_t;

  function automatic void put_le(ref logic [7:0] bytes[$], input logic [31:0] value, input int count);
    for (int i = 0; i < count; i++)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  function automatic void build_frame(ref logic [7:0] bytes[$], input logic [7:0] frame_type,
                                      input int link, input logic [31:0] sequence_number, input int offset,
                                      input int block_bits, input logic [31:0] words[$],
                                      input bit final_frame, input logic [31:0] block_crc,
                                      input fault_t fault, input logic [7:0] epoch = 8'd0,
                                      input logic [6:0] generation = 7'd0);
    logic [7:0] body[$];
    logic [31:0] fcs;
    int count;
    count = words.size();
    for (int i = 5; i >= 0; i--)
      body.push_back(8'hFF);
    for (int i = 5; i >= 0; i--)
      body.push_back(PEER_ADDRESS[8*i +: 8]);
    body.push_back(fault == FAULT_ETHERTYPE ? 8'h08 : 8'h88);
    body.push_back(fault == FAULT_ETHERTYPE ? 8'h00 : 8'hB5);
    body.push_back(fault == FAULT_TYPE ? 8'h21 : frame_type);
    body.push_back(fault == FAULT_LINK ? 8'(LINKS) : fault == FAULT_TOP_LINK ? 8'd15 : 8'(link));
    put_le(body, sequence_number, 4);
    put_le(body, fault == FAULT_OFFSET ? offset + 8 : offset, 3);
    put_le(body, block_bits, 3);
    put_le(body, fault == FAULT_COUNT ? 369 : count, 2);
    body.push_back({generation, final_frame});
    body.push_back(epoch);
    foreach (words[i])
      put_le(body, words[i], 4);
    if (final_frame)
      put_le(body, block_crc, 4);
    while (body.size() < 60)
      body.push_back(8'd0);
    if (fault == FAULT_OVERSIZE)
      while (body.size() < 1520)
        body.push_back(8'hA5);
    if (fault == FAULT_RUNT)
      while (body.size() > 40)
        void'(body.pop_back());
    if (fault == FAULT_SHORT)
      repeat (8)
        void'(body.pop_back());
    fcs = crc_of(body, 0, body.size());
    if (fault == FAULT_FCS)
      fcs = fcs ^ 32'h0000_0100;
    put_le(body, fcs, 4);
    bytes.delete();
    for (int i = 0; i < 7; i++)
      bytes.push_back(fault == FAULT_PREAMBLE && i == 3 ? 8'h57 : 8'h55);
    bytes.push_back(8'hD5);
    foreach (body[i])
      bytes.push_back(body[i]);
  endfunction

  // expected frames on a kf stream
  class KeyFrame;
    int          link;
    logic [31:0] sequence_number;
    int          offset;
    int          block_bits;
    bit          final_frame;
    logic [7:0]  epoch;
    logic [6:0]  generation;
    logic [31:0] words[$];
    logic [31:0] block_crc;
    bit          either;
  endclass

  KeyFrame expected_a[$];
  KeyFrame expected_b[$];
  int delivered_a = 0;
  int delivered_b = 0;

  task automatic compare_frame(input string port, ref KeyFrame expected[$], input KeyFrame got);
    KeyFrame want;
    if (expected.size() == 0) begin
      fail($sformatf("%s: unexpected frame link %0d sequence_number %0d offset %0d", port, got.link,
                     got.sequence_number, got.offset));
      return;
    end
    want = expected.pop_front();
    // a frame across the fall of zeroize may arrive as header and end beats alone
    if (want.either && got.words.size() == 0 && got.block_crc == 32'd0) begin
      want.words.delete();
      want.block_crc = 32'd0;
    end
    if (got.link != want.link || got.sequence_number != want.sequence_number || got.offset != want.offset
        || got.block_bits != want.block_bits || got.final_frame != want.final_frame
        || got.epoch != want.epoch || got.generation != want.generation || got.words.size() != want.words.size())
      fail($sformatf("%s: frame header link %0d/%0d sequence_number %0d/%0d offset %0d/%0d n %0d/%0d final %0d/%0d epoch %0d/%0d generation %0d/%0d words %0d/%0d",
                     port, got.link, want.link, got.sequence_number, want.sequence_number, got.offset, want.offset,
                     got.block_bits, want.block_bits, got.final_frame, want.final_frame, got.epoch, want.epoch,
                     got.generation, want.generation, got.words.size(), want.words.size()));
    else begin
      foreach (want.words[i])
        if (got.words[i] !== want.words[i]) begin
          fail($sformatf("%s: word %0d of frame at offset %0d is %08x, expected %08x", port, i,
                         want.offset, got.words[i], want.words[i]));
          break;
        end
      if (want.final_frame && got.block_crc !== want.block_crc)
        fail($sformatf("%s: block crc %08x, expected %08x", port, got.block_crc, want.block_crc));
    end
  endtask

  // kf collectors
  KeyFrame collecting_a;
  int      last_words_a = 0;
  KeyFrame collecting_b;

  always @(posedge clk_core) begin
    if (kf_valid_a && kf_ready_a) begin
      case (kf_kind_a)
        2'd0: begin
          if (collecting_a != null)
            fail("A: header beat inside a frame");
          collecting_a = new();
          collecting_a.link = int'(kf_link_a);
          collecting_a.sequence_number = kf_sequence_a;
          collecting_a.offset = int'(kf_offset_a);
          collecting_a.block_bits = int'(kf_block_bits_a);
          collecting_a.final_frame = kf_final_a;
          collecting_a.epoch = kf_epoch_a;
          collecting_a.generation = kf_generation_a;
        end
        2'd1:
          if (collecting_a == null)
            fail("A: data beat outside a frame");
          else begin
            if (zeroize)
              fail($sformatf("A: data beat %08x while zeroized", kf_data_a));
            collecting_a.words.push_back(kf_data_a);
          end
        2'd2:
          if (collecting_a == null)
            fail("A: end beat outside a frame");
          else begin
            if (!kf_frame_ok_a)
              fail("A: end beat without frame_ok");
            collecting_a.block_crc = kf_block_crc_a;
            last_words_a = collecting_a.words.size();
            compare_frame("A", expected_a, collecting_a);
            delivered_a++;
            collecting_a = null;
          end
        default: fail("A: kind 3");
      endcase
    end
  end

  always @(posedge clk_core) begin
    if (kf_valid_b && kf_ready_b) begin
      case (kf_kind_b)
        2'd0: begin
          if (collecting_b != null)
            fail("B: header beat inside a frame");
          collecting_b = new();
          collecting_b.link = int'(kf_link_b);
          collecting_b.sequence_number = kf_sequence_b;
          collecting_b.offset = int'(kf_offset_b);
          collecting_b.block_bits = int'(kf_block_bits_b);
          collecting_b.final_frame = kf_final_b;
          collecting_b.epoch = kf_epoch_b;
          collecting_b.generation = kf_generation_b;
        end
        2'd1:
          if (collecting_b == null)
            fail("B: data beat outside a frame");
          else
            collecting_b.words.push_back(kf_data_b);
        2'd2:
          if (collecting_b == null)
            fail("B: end beat outside a frame");
          else begin
            collecting_b.block_crc = kf_block_crc_b;
            compare_frame("B", expected_b, collecting_b);
            delivered_b++;
            collecting_b = null;
          end
        default: fail("B: kind 3");
      endcase
    end
  end

  // stream rules: fields hold while valid waits
  logic        held_valid_a = 1'b0;
  logic [31:0] held_data_a;
  logic [1:0]  held_kind_a;

  always @(posedge clk_core) begin
    if (held_valid_a && kf_valid_a && (kf_data_a !== held_data_a || kf_kind_a !== held_kind_a))
      fail("A: beat changed while waiting");
    held_valid_a <= kf_valid_a && !kf_ready_a && !zeroize;
    held_data_a <= kf_data_a;
    held_kind_a <= kf_kind_a;
  end

  // wire capture of the transmit pins, 2 ns after each TXC edge as the PHY samples
  logic [7:0] wire_a[$];
  logic [7:0] wire_b[$];
  logic [7:0] frames_a[$][$];
  logic [7:0] frames_b[$][$];
  int idle_a = 100;
  int idle_b = 100;
  int gap_violations = 0;

  task automatic capture(input logic [3:0] low, input logic low_en, input logic [3:0] high,
                         input logic high_ctl, ref logic [7:0] bytes[$], ref int idle,
                         ref logic [7:0] frames[$][$], input bit loop_back);
    if (low_en) begin
      if (bytes.size() == 0 && idle < 12)
        gap_violations++;
      if (high_ctl == low_en)
        bytes.push_back({high, low});
      else begin
        fail("transmit error symbol on the wire");
        bytes.push_back({high, low});
      end
      idle = 0;
    end else begin
      if (bytes.size() != 0) begin
        frames.push_back(bytes);
        if (loop_back) begin
          foreach (bytes[i])
            symbols_b.push_back({2'b01, bytes[i]});
          repeat (12)
            symbols_b.push_back(10'd0);
        end
        bytes.delete();
      end
      idle++;
    end
  endtask

  logic [3:0] low_a;
  logic       en_a;
  logic [3:0] low_b;
  logic       en_b;

  always @(posedge txc_a) begin
    #2.0;
    low_a = txd_a;
    en_a = tx_ctl_a;
  end

  always @(negedge txc_a) begin
    #2.0;
    capture(low_a, en_a, txd_a, tx_ctl_a, wire_a, idle_a, frames_a, 1'b0);
  end

  always @(posedge txc_b) begin
    #2.0;
    low_b = txd_b;
    en_b = tx_ctl_b;
  end

  always @(negedge txc_b) begin
    #2.0;
    capture(low_b, en_b, txd_b, tx_ctl_b, wire_b, idle_b, frames_b, 1'b1);
  end

  // wire frame checks, independent of key_frame_rx
  function automatic bit wire_frame_good(input logic [7:0] bytes[$], input logic [47:0] source);
    int length;
    logic [31:0] fcs;
    if (bytes.size() < 8)
      return 1'b0;
    for (int i = 0; i < 7; i++)
      if (bytes[i] != 8'h55)
        return 1'b0;
    if (bytes[7] != 8'hD5)
      return 1'b0;
    length = bytes.size() - 8;
    if (length < 64 || length > 1518)
      return 1'b0;
    fcs = {bytes[8 + length - 1], bytes[8 + length - 2], bytes[8 + length - 3], bytes[8 + length - 4]};
    if (crc_of(bytes, 8, length - 4) != fcs)
      return 1'b0;
    for (int i = 0; i < 6; i++)
      if (bytes[8 + i] != 8'hFF || bytes[14 + i] != source[8*(5-i) +: 8])
        return 1'b0;
    if (bytes[20] != 8'h88 || bytes[21] != 8'hB5 || bytes[37] != 8'h00)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] field(input logic [7:0] bytes[$], input int first, input int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++)
      value[8*i +: 8] = bytes[8 + first + i];
    return value;
  endfunction

  // checker self-test: each wire check rejects a planted bad frame
  task automatic checker_self_test();
    logic [7:0] bytes[$];
    logic [31:0] words[$];
    words.push_back(32'h1234_5678);
    if (crc_of('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}, 0, 9) != 32'hCBF43926)
      fail("self-test: crc check value");
    build_frame(bytes, 8'h11, 1, 5, 0, 32, words, 1'b1, block_crc_of(words), FAULT_NONE);
    for (int i = 0; i < 6; i++)
      bytes[14 + i] = PEER_ADDRESS[8*(5-i) +: 8];
    if (!wire_frame_good(bytes, PEER_ADDRESS))
      fail("self-test: good frame rejected");
    bytes[30] = bytes[30] ^ 8'h01;
    if (wire_frame_good(bytes, PEER_ADDRESS))
      fail("self-test: corrupted frame accepted");
    build_frame(bytes, 8'h11, 1, 5, 0, 32, words, 1'b1, block_crc_of(words), FAULT_PREAMBLE);
    for (int i = 0; i < 6; i++)
      bytes[14 + i] = PEER_ADDRESS[8*(5-i) +: 8];
    if (wire_frame_good(bytes, PEER_ADDRESS))
      fail("self-test: bad preamble accepted");

    // two frames eleven idle bytes apart
    begin
      logic [7:0] scratch[$];
      logic [7:0] scratch_frames[$][$];
      int idle = 100;
      capture(4'h5, 1'b1, 4'h5, 1'b1, scratch, idle, scratch_frames, 1'b0);
      repeat (11)
        capture(4'h0, 1'b0, 4'h0, 1'b0, scratch, idle, scratch_frames, 1'b0);
      capture(4'h5, 1'b1, 4'h5, 1'b1, scratch, idle, scratch_frames, 1'b0);
      if (gap_violations != 1)
        fail("self-test: short gap not seen");
      gap_violations = 0;
    end
  endtask

  // port A receive scenarios
  int expect_fcs = 0;
  int expect_length = 0;
  int expect_header = 0;
  int expect_receive = 0;
  int expect_overflow = 0;
  int expect_good = 0;

  task automatic send_key_frame(input int link, input logic [31:0] sequence_number, input int word_offset,
                                input int block_bits, input logic [31:0] words[$],
                                input bit final_frame, input logic [31:0] block_crc,
                                input fault_t fault, input bit expect_delivery, input bit header_only = 1'b0);
    logic [7:0] bytes[$];
    KeyFrame frame;
    // the epoch byte and the generation tag are passed on, never checked
    logic [7:0] epoch = 8'(sequence_number * 37 + word_offset);
    logic [6:0] generation = 7'(sequence_number * 13 + 32'(link) * 5 + 1);
    build_frame(bytes, 8'h01, link, sequence_number, 32 * word_offset, block_bits, words, final_frame,
                block_crc, fault, epoch, generation);
    if (plant == "payload" && fault == FAULT_NONE && word_offset == 0 && link == 3) begin
      bytes[40] = bytes[40] ^ 8'h10;
      repeat (4)
        void'(bytes.pop_back());
      put_le(bytes, crc_of(bytes, 8, bytes.size() - 8), 4);
    end
    send_symbols_a(bytes, fault == FAULT_RX_ER ? 50 : -1);
    if (expect_delivery || (plant == "fcs" && fault == FAULT_FCS)) begin
      frame = new();
      frame.link = link;
      frame.sequence_number = sequence_number;
      frame.offset = 32 * word_offset;
      frame.block_bits = block_bits;
      frame.final_frame = final_frame;
      frame.epoch = (plant == "epoch" && link == 3) ? epoch ^ 8'h40 : epoch;
      frame.generation = (plant == "tag" && link == 5) ? generation ^ 7'h40 : generation;
      if (!header_only)
        frame.words = words;
      frame.block_crc = final_frame && !header_only ? block_crc : 32'd0;
      frame.either = either_expected;
      expected_a.push_back(frame);
      if (!either_expected)
        expect_good++;
    end
    case (fault)
      FAULT_FCS: expect_fcs++;
      FAULT_RUNT, FAULT_OVERSIZE, FAULT_SHORT: expect_length++;
      FAULT_ETHERTYPE, FAULT_LINK, FAULT_OFFSET, FAULT_COUNT, FAULT_TYPE, FAULT_TOP_LINK:
        if (!(plant == "counter" && fault == FAULT_LINK))
          expect_header++;
      FAULT_RX_ER, FAULT_PREAMBLE: expect_receive++;
      default: ;
    endcase
  endtask

  // a block as frames of up to 368 words
  class Block;
    int          link;
    logic [31:0] sequence_number;
    int          block_bits;
    logic [31:0] words[$];
    logic [31:0] crc;
    int          next_word;
  endclass

  function automatic Block make_block(input int link, input logic [31:0] sequence_number, input int block_bits);
    Block block = new();
    int count = (block_bits + 31) / 32;
    block.link = link;
    block.sequence_number = sequence_number;
    block.block_bits = block_bits;
    for (int i = 0; i < count; i++)
      block.words.push_back($urandom());
    if (block_bits % 32 != 0)
      block.words[count - 1] &= (32'd1 << (block_bits % 32)) - 1;
    block.crc = block_crc_of(block.words);
    block.next_word = 0;
    return block;
  endfunction

  task automatic send_next_frame(input Block block, input fault_t fault, input bit expect_delivery,
                                 input bit header_only = 1'b0);
    logic [31:0] words[$];
    int count;
    bit final_frame;
    count = block.words.size() - block.next_word;
    if (count > 368)
      count = 368;
    final_frame = block.next_word + count == block.words.size();
    for (int i = 0; i < count; i++)
      words.push_back(block.words[block.next_word + i]);
    send_key_frame(block.link, block.sequence_number, block.next_word, block.block_bits, words,
                   final_frame, block.crc, fault, expect_delivery, header_only);
    block.next_word += count;
  endtask

  task automatic wait_symbols_a();
    while (symbols_a.size() != 0)
      @(posedge rxc_a);
    repeat (200)
      @(posedge clk_core);
  endtask

  // a frame sent while this is set may arrive whole, as header and end beats alone, or not at all
  bit either_expected = 1'b0;

  // payload words written into the crossing while zeroized
  bit zeroized_watch = 1'b0;
  int zeroized_words = 0;

  always @(posedge clk_rx_a)
    if (zeroized_watch && frame_rx_a.crossing.write_valid && frame_rx_a.crossing.write_ready &&
        frame_rx_a.crossing.write_data[33:32] == 2'd0 && frame_rx_a.crossing.write_data[31:0] != 32'd0)
      zeroized_words++;

  string straddle_outcomes[$];

  // held frame ends
  // Port A's crossing is shown full from the end of a good frame, so that its end entry
  // waits while the frames behind it arrive. The force is released in every case.
  localparam logic [1:0] ENTRY_WORD = 2'd0;
  localparam logic [1:0] ENTRY_HEADER = 2'd1;
  localparam logic [1:0] ENTRY_END = 2'd2;

  bit         entry_watch = 1'b0;
  logic [1:0] entries_seen[$];
  bit         crossing_held = 1'b0;

  always @(posedge clk_core)
    if (entry_watch && frame_rx_a.entry_fire)
      entries_seen.push_back(frame_rx_a.entry_tag);

  typedef int counts_t [6];

  localparam string COUNTER_NAMES [6] = '{"good", "fcs", "length", "header", "receive", "overflow"};

  function automatic counts_t counts_a();
    counts_t counts = '{int'(good_a), int'(fcs_error_a), int'(length_error_a), int'(header_error_a),
                        int'(receive_error_a), int'(overflow_a)};
    return counts;
  endfunction

  // the counter of a frame that loses its words, in the order above
  function automatic int held_counter(input fault_t fault);
    case (fault)
      FAULT_NONE: return 5;
      FAULT_FCS: return 1;
      FAULT_RUNT, FAULT_OVERSIZE, FAULT_SHORT: return 2;
      FAULT_RX_ER, FAULT_PREAMBLE: return 4;
      default: return 3;
    endcase
  endfunction

  function automatic int entries_tagged(input logic [1:0] tag);
    int count = 0;
    foreach (entries_seen[i])
      if (entries_seen[i] == tag)
        count++;
    return count;
  endfunction

  // A good frame whose end entry then waits. The force goes on at its end, seen between
  // clk_rx edges.
  task automatic hold_behind_good_frame(input logic [31:0] sequence_number, output counts_t counts_before,
                                        output int delivered_before);
    Block block;
    counts_before = counts_a();
    delivered_before = delivered_a;
    entries_seen.delete();
    crossing_held = 1'b0;
    fork
      begin
        do @(negedge clk_rx_a); while (frame_rx_a.finish !== 1'b1);
        force frame_rx_a.crossing.full = 1'b1;
        crossing_held = 1'b1;
      end
    join_none
    block = make_block(4, sequence_number, 64);
    send_next_frame(block, FAULT_NONE, 1'b1);
  endtask

  task automatic check_counts(input string name, input counts_t counts_before, input counts_t rise);
    counts_t counts_after = counts_a();
    for (int c = 0; c < 6; c++)
      if (counts_after[c] - counts_before[c] != rise[c])
        fail($sformatf("held ends (%s): frames_%s rose by %0d, expected %0d", name, COUNTER_NAMES[c],
                       counts_after[c] - counts_before[c], rise[c]));
  endtask

  // A good frame, then the frames of faults while its end entry waits, then two good
  // frames after the release. Up to 255 held ends are counted per counter.
  task automatic held_ends(input string name, input fault_t faults[$], input int block_bits);
    Block    block;
    counts_t counts_before;
    counts_t counts_after;
    counts_t rise = '{default: 0};
    int      sent [6] = '{default: 0};
    int      delivered_before;
    int      ends = 1;

    hold_behind_good_frame(32'd600, counts_before, delivered_before);
    foreach (faults[i]) begin
      block = make_block(faults[i] == FAULT_NONE ? i % 3 : 6, 32'(610 + i), block_bits);
      send_next_frame(block, faults[i], 1'b0);
      sent[held_counter(faults[i])]++;
    end

    // count limit, with the run's expected totals moved to match
    for (int c = 1; c < 6; c++) begin
      rise[c] = sent[c] > 255 ? 255 : sent[c];
      ends += rise[c];
    end
    rise[0] = 1;
    expect_overflow += rise[5];
    expect_fcs -= sent[1] - rise[1];
    expect_length -= sent[2] - rise[2];
    expect_header -= sent[3] - rise[3];
    expect_receive -= sent[4] - rise[4];

    // nothing leaves the crossing while the first end entry waits
    wait (crossing_held);
    repeat (100)
      @(posedge clk_core);
    entry_watch = 1'b1;
    wait_symbols_a();
    if (entries_seen.size() != 0 || delivered_a != delivered_before)
      fail($sformatf("held ends (%s): %0d entries and %0d frames passed the held crossing", name,
                     entries_seen.size(), delivered_a - delivered_before));

    release frame_rx_a.crossing.full;
    repeat (3000)
      @(posedge clk_core);
    entry_watch = 1'b0;
    if (entries_tagged(ENTRY_HEADER) != 3 || entries_tagged(ENTRY_WORD) != 0
        || entries_tagged(ENTRY_END) != ends)
      fail($sformatf("held ends (%s): %0d header, %0d word and %0d end entries after the release, expected 3, 0 and %0d",
                     name, entries_tagged(ENTRY_HEADER), entries_tagged(ENTRY_WORD),
                     entries_tagged(ENTRY_END), ends));
    if (delivered_a - delivered_before != 1)
      fail($sformatf("held ends (%s): %0d frames delivered, expected the first alone", name,
                     delivered_a - delivered_before));
    check_counts(name, counts_before, rise);

    // normal delivery after the release
    block = make_block(5, 32'd620, 20000);
    send_next_frame(block, FAULT_NONE, 1'b1);
    send_next_frame(block, FAULT_NONE, 1'b1);
    wait_symbols_a();
    repeat (1000)
      @(posedge clk_core);
    if (delivered_a - delivered_before != 3)
      fail($sformatf("held ends (%s): %0d of 2 frames delivered after the release", name,
                     delivered_a - delivered_before - 1));
    rise[0] = 3;
    check_counts(name, counts_before, rise);
    counts_after = counts_a();
    $display("held ends (%s): %0d frames held, %0d end entries after the release, counters rose by good %0d fcs %0d length %0d header %0d receive %0d overflow %0d",
             name, faults.size(), entries_tagged(ENTRY_END), counts_after[0] - counts_before[0],
             counts_after[1] - counts_before[1], counts_after[2] - counts_before[2], counts_after[3] - counts_before[3],
             counts_after[4] - counts_before[4], counts_after[5] - counts_before[5]);
  endtask

  // A 368-word frame that starts while an end entry waits, released 3 us later, has lost
  // its words and ends after the waiting entry is written, so it is counted as an overflow.
  task automatic held_end_straddle();
    Block    block;
    counts_t counts_before;
    int      delivered_before;

    hold_behind_good_frame(32'd630, counts_before, delivered_before);
    block = make_block(7, 32'd631, 368 * 32);
    send_next_frame(block, FAULT_NONE, 1'b0);
    expect_overflow++;
    wait (crossing_held);
    repeat (20)
      @(posedge clk_core);
    entry_watch = 1'b1;
    #3000.0;
    if (frame_rx_a.byte_index < 11'd200 || frame_rx_a.byte_index > 11'd1400)
      fail($sformatf("held ends (straddle): released at byte %0d, not inside the long frame", frame_rx_a.byte_index));
    release frame_rx_a.crossing.full;
    wait_symbols_a();
    entry_watch = 1'b0;
    if (entries_tagged(ENTRY_HEADER) != 3 || entries_tagged(ENTRY_WORD) != 0
        || entries_tagged(ENTRY_END) != 2)
      fail($sformatf("held ends (straddle): %0d header, %0d word and %0d end entries, expected 3, 0 and 2",
                     entries_tagged(ENTRY_HEADER), entries_tagged(ENTRY_WORD),
                     entries_tagged(ENTRY_END)));
    if (delivered_a - delivered_before != 1)
      fail($sformatf("held ends (straddle): %0d frames delivered, expected the first alone",
                     delivered_a - delivered_before));
    check_counts("straddle", counts_before, '{1, 0, 0, 0, 0, 1});
    block = make_block(5, 32'd632, 64);
    send_next_frame(block, FAULT_NONE, 1'b1);
    wait_symbols_a();
    check_counts("straddle", counts_before, '{2, 0, 0, 0, 0, 1});
  endtask

  task automatic port_a_receive();
    Block blocks[$];
    Block block;
    bit busy;
    logic [31:0] words[$];

    // interleaved links
    blocks.push_back(make_block(0, 32'd100, 20000));
    blocks.push_back(make_block(3, 32'd7, 100));
    blocks.push_back(make_block(7, 32'hFFFF_FFF0, 12000));
    blocks.push_back(make_block(5, 32'd1, 1));
    blocks.push_back(make_block(2, 32'd9, 11776));
    blocks.push_back(make_block(8, 32'd3, 12000));
    blocks.push_back(make_block(9, 32'h7FFF_FFFF, 40));
    blocks.push_back(make_block(10, 32'd0, 368 * 32));
    blocks.push_back(make_block(LINKS - 1, 32'd12, 700));
    do begin
      busy = 1'b0;
      foreach (blocks[i])
        if (blocks[i].next_word < blocks[i].words.size()) begin
          send_next_frame(blocks[i], FAULT_NONE, 1'b1);
          busy = 1'b1;
        end
    end while (busy);
    wait_symbols_a();

    // a block of 2^20 bits keeps its length through the header entries
    for (int i = 0; i < 368; i++)
      words.push_back($urandom());
    send_key_frame(6, 32'd77, 0, 1 << 20, words, 1'b0, 32'd0, FAULT_NONE, 1'b1);
    words.delete();
    for (int i = 0; i < 16; i++)
      words.push_back($urandom());
    send_key_frame(6, 32'd77, (1 << 15) - 16, 1 << 20, words, 1'b1, 32'h89AB_CDEF, FAULT_NONE, 1'b1);
    send_key_frame(4, 32'd78, 0, (1 << 20) - 1, words, 1'b0, 32'd0, FAULT_NONE, 1'b1);
    wait_symbols_a();

    // damaged frames between good ones; the middle frame of a block goes missing
    block = make_block(4, 32'd55, 3 * 368 * 32);
    send_next_frame(block, FAULT_NONE, 1'b1);
    send_next_frame(block, FAULT_FCS, 1'b0);
    send_next_frame(block, FAULT_NONE, 1'b1);
    for (int f = FAULT_RUNT; f <= FAULT_TOP_LINK; f++) begin
      block = make_block(6, 32'(1000 + f), 700);
      send_next_frame(block, fault_t'(f), 1'b0);
      block = make_block(1, 32'(2000 + f), 64);
      send_next_frame(block, FAULT_NONE, 1'b1);
    end
    wait_symbols_a();

    // buffer overflow while key_control stalls, the first two frames fit
    kf_ready_a = 1'b0;
    for (int i = 0; i < 5; i++) begin
      block = make_block(2, 32'(300 + i), 368 * 32 * 2);
      send_next_frame(block, FAULT_NONE, i < 2);
    end
    expect_overflow += 3;
    wait_symbols_a();
    kf_ready_a = 1'b1;
    repeat (2000)
      @(posedge clk_core);

    // held frame ends: every fault, several of them twice, then more than 255 of two
    // kinds, then a frame across the release
    held_ends("mixed", '{FAULT_NONE, FAULT_FCS, FAULT_RUNT, FAULT_ETHERTYPE, FAULT_NONE, FAULT_RX_ER,
                         FAULT_FCS, FAULT_OVERSIZE, FAULT_LINK, FAULT_RUNT, FAULT_PREAMBLE, FAULT_SHORT,
                         FAULT_ETHERTYPE, FAULT_NONE, FAULT_TOP_LINK, FAULT_RX_ER, FAULT_OFFSET, FAULT_COUNT,
                         FAULT_TYPE}, 700);
    begin
      fault_t faults[$];
      repeat (257)
        faults.push_back(FAULT_RUNT);
      repeat (256)
        faults.push_back(FAULT_NONE);
      repeat (2)
        faults.push_back(FAULT_FCS);
      held_ends("limit", faults, 64);
    end
    held_end_straddle();

    // zeroization clears committed frames
    kf_ready_a = 1'b0;
    block = make_block(3, 32'd400, 2000);
    send_next_frame(block, FAULT_NONE, 1'b0);
    expect_good++;
    wait_symbols_a();
    if (plant != "zeroize") begin
      @(posedge clk_core);
      zeroize = 1'b1;
      repeat (1100)
        @(posedge clk_core);
      zeroize = 1'b0;
    end
    repeat (5)
      @(posedge clk_core);
    begin
      int nonzero = 0;
      for (int i = 0; i < 1024; i++)
        if (frame_rx_a.memory[i] != 32'd0)
          nonzero++;
      if (nonzero != 0 || frame_rx_a.fetch_data != 32'd0)
        fail($sformatf("A: %0d buffer words not cleared by zeroization", nonzero));
    end
    kf_ready_a = 1'b1;
    block = make_block(3, 32'd401, 64);
    send_next_frame(block, FAULT_NONE, 1'b1);
    wait_symbols_a();

    // frames received while zeroized reach key_control as a header beat and an end beat,
    // and no payload word enters the crossing or the buffer
    @(posedge clk_core);
    zeroize = 1'b1;
    repeat (100)
      @(posedge clk_core);
    zeroized_watch = 1'b1;
    block = make_block(9, 32'd700, 3 * 368 * 32);
    send_next_frame(block, FAULT_NONE, 1'b1, 1'b1);
    send_next_frame(block, FAULT_NONE, 1'b1, 1'b1);
    block = make_block(10, 32'd701, 40);
    send_next_frame(block, FAULT_FCS, 1'b0);
    block = make_block(5, 32'd702, 40);
    send_next_frame(block, FAULT_NONE, 1'b1, 1'b1);
    block = make_block(6, 32'd703, 64);
    send_next_frame(block, FAULT_TOP_LINK, 1'b0);
    block = make_block(11, 32'hFFFF_FFFF, 1 << 20);
    send_next_frame(block, FAULT_NONE, 1'b1, 1'b1);
    wait_symbols_a();
    zeroized_watch = 1'b0;
    begin
      int stored = 0;
      int buffered = 0;
      for (int i = 0; i < 16; i++)
        if (frame_rx_a.crossing.clearable.storage[i] != '0)
          stored++;
      for (int i = 0; i < 1024; i++)
        if (frame_rx_a.memory[i] != 32'd0)
          buffered++;
      if (zeroized_words != 0 || stored != 0 || buffered != 0)
        fail($sformatf("A: while zeroized %0d payload words entered the crossing, %0d crossing entries and %0d buffer words not zero",
                       zeroized_words, stored, buffered));
    end
    zeroize = 1'b0;
    repeat (20)
      @(posedge clk_core);
    block = make_block(9, 32'd704, 3000);
    send_next_frame(block, FAULT_NONE, 1'b1);
    wait_symbols_a();

    // zeroize falls from 3 us before to 13 us after the start of a 368-word frame, which
    // takes 12.2 us on the line
    either_expected = 1'b1;
    for (int k = 0; k < 9; k++) begin
      int delivered_before = delivered_a;
      real fall = 2000.0 * k - 3000.0;
      zeroize = 1'b1;
      repeat (1100)
        @(posedge clk_core);
      block = make_block(7, 32'(800 + k), 368 * 32);
      if (fall < 0.0) begin
        zeroize = 1'b0;
        #(-fall);
      end
      fork
        send_next_frame(block, FAULT_NONE, 1'b1);
        begin
          #(fall < 0.0 ? 0.0 : fall);
          zeroize = 1'b0;
        end
      join
      wait_symbols_a();
      repeat (1000)
        @(posedge clk_core);
      if (delivered_a == delivered_before) begin
        void'(expected_a.pop_back());
        expect_overflow++;
      end else
        expect_good++;
      straddle_outcomes.push_back(delivered_a == delivered_before ? "lost" :
                                  last_words_a == 0 ? "header only" : "whole");
    end

    // The receive domain sees the fall 1 us after the core, far later than on the card,
    // so that the frame's first words are stopped after the core has opened it.
    begin
      int delivered_before = delivered_a;
      zeroize = 1'b1;
      zeroize_async_held = 1'b1;
      repeat (1100)
        @(posedge clk_core);
      zeroize = 1'b0;
      block = make_block(7, 32'd809, 368 * 32);
      fork
        send_next_frame(block, FAULT_NONE, 1'b1);
        begin
          #1000.0;
          zeroize_async_held = 1'b0;
        end
      join
      wait_symbols_a();
      repeat (1000)
        @(posedge clk_core);
      if (delivered_a == delivered_before) begin
        void'(expected_a.pop_back());
        expect_overflow++;
      end else
        expect_good++;
      straddle_outcomes.push_back(delivered_a == delivered_before ? "lost" :
                                  last_words_a == 0 ? "header only" : "whole");
    end
    either_expected = 1'b0;
    $display("frames across the fall of zeroize: %p", straddle_outcomes);

    // zeroize rises 2 to 10 us into a 368-word frame, which then ends while zeroized and
    // must arrive as its header and end beats
    for (int k = 1; k <= 5; k++) begin
      block = make_block(8, 32'(820 + k), 368 * 32);
      fork
        send_next_frame(block, FAULT_NONE, 1'b1, 1'b1);
        begin
          #(2000.0 * k);
          zeroize = 1'b1;
        end
      join
      wait_symbols_a();
      repeat (1100)
        @(posedge clk_core);
      zeroize = 1'b0;
      repeat (100)
        @(posedge clk_core);
    end

    // receive reset across a frame
    block = make_block(0, 32'd500, 368 * 32);
    begin
      logic [7:0] bytes[$];
      build_frame(bytes, 8'h01, 0, 32'd500, 0, 368 * 32, block.words, 1'b1, block.crc, FAULT_NONE);
      send_symbols_a(bytes, -1);
      repeat (600)
        @(posedge rxc_a);
      rx_reset_a_in = 1'b1;
      wait_symbols_a();
      rx_reset_a_in = 1'b0;
    end
    block = make_block(1, 32'd501, 20000);
    send_next_frame(block, FAULT_NONE, 1'b1);
    send_next_frame(block, FAULT_NONE, 1'b1);
    wait_symbols_a();
  endtask

  // port B emission scenarios
  function automatic bit stage_bit(input int address);
    return stage_memory[address / 8][address % 8];
  endfunction

  int emitted_blocks = 0;

  task automatic emit_block(input int link, input logic [31:0] sequence_number, input int n, input int m);
    logic [31:0] words[$];
    logic [31:0] crc;
    int start;
    int count;
    int frames = 0;
    start = (n - 1) % (1 << 20);
    count = (m + 31) / 32;
    for (int w = 0; w < count; w++) begin
      logic [31:0] word = '0;
      for (int j = 0; j < 32; j++)
        if (32 * w + j < m)
          word[j] = stage_bit((start + 32 * w + j) % (1 << 20));
      words.push_back(word);
    end
    crc = block_crc_of(words);
    for (int w = 0; w < count; w += 368) begin
      KeyFrame frame = new();
      frame.link = link;
      frame.sequence_number = sequence_number;
      frame.offset = 32 * w;
      frame.block_bits = m;
      frame.final_frame = w + 368 >= count;
      frame.epoch = 8'd0;
      for (int i = w; i < w + 368 && i < count; i++)
        frame.words.push_back(words[i]);
      frame.block_crc = frame.final_frame ? crc : 32'd0;
      expected_b.push_back(frame);
      frames++;
    end
    if (plant == "stage" && emitted_blocks == 2)
      stage_memory[(start / 8 + 3) % 131072] ^= 8'h04;

    @(posedge clk_core);
    emit_valid <= 1'b1;
    emit_link <= LINK_WIDTH'(link);
    emit_sequence <= sequence_number;
    emit_n <= LENGTH_WIDTH'(n);
    emit_m <= LENGTH_WIDTH'(m);
    do @(posedge clk_core); while (!emit_ready);
    emit_valid <= 1'b0;
    begin
      int waited = 0;
      while (!emit_done && waited < 200000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!emit_done)
        fail($sformatf("B: block n %0d m %0d not done", n, m));
    end

    // no final key stays in the emitter
    begin
      int nonzero = 0;
      for (int i = 0; i < 512; i++)
        if (frame_tx_b.emitter.word_memory[i] != 32'd0)
          nonzero++;
      if (frame_tx_b.emitter.head_data != 32'd0 || frame_tx_b.emitter.memory_out != 32'd0)
        nonzero++;
      if (plant == "residue")
        nonzero++;
      if (nonzero != 0)
        fail($sformatf("B: %0d emitter words left after block n %0d m %0d", nonzero, n, m));
    end
    emitted_blocks++;
  endtask

  task automatic port_b_emit();
    emit_block(1, 32'd10, 1, 1);
    emit_block(2, 32'd11, 33, 33);
    emit_block(3, 32'd12, 1000, 777);
    emit_block(4, 32'd13, 1 << 20, 1 << 20);
    emit_block(5, 32'd14, (1 << 20) - 3, 400);
    emit_block(6, 32'd15, 65, 64);
    emit_block(7, 32'd16, 12345, 9999);
    emit_block(0, 32'd17, 200000, 11777);
    emit_block(LINKS - 1, 32'd18, 8, 9 - 1);
    repeat (3000)
      @(posedge clk_core);
  endtask

  // port A transmit scenarios
  logic [31:0] grant_expected[LINKS];
  logic [31:0] state_expected[LINKS];
  logic [31:0] last_grant[LINKS];
  logic [31:0] last_state[LINKS];
  int reports_sent = 0;
  int reports_seen = 0;
  int credit_frames = 0;
  logic [31:0] report_expected[$];

  task automatic send_report(input int link, input logic [31:0] sequence_number, input logic [7:0] code);
    @(posedge clk_core);
    report_valid <= 1'b1;
    report_link <= LINK_WIDTH'(link);
    report_sequence <= sequence_number;
    report_code <= code;
    do @(posedge clk_core); while (!report_ready);
    report_valid <= 1'b0;
    report_expected.push_back({24'(link), plant == "report" ? code ^ 8'h01 : code});
    report_expected.push_back(sequence_number);
    reports_sent++;
  endtask

  // the grant a link must show: acknowledged sequence plus credit when set, zero when unset
  task automatic send_credit(input int link, input bit credit, input bit set, input logic [31:0] acknowledged,
                             input logic [15:0] epoch, input logic [13:0] generation);
    @(posedge clk_core);
    credit_valid <= 1'b1;
    credit_link <= LINK_WIDTH'(link);
    credit_free <= {7'd0, credit};
    credit_sequence <= acknowledged;
    credit_sequence_valid <= set;
    credit_epoch <= epoch;
    credit_generation <= generation;
    do @(posedge clk_core); while (!credit_ready);
    credit_valid <= 1'b0;
    grant_expected[link] = set ? acknowledged + (plant == "grant" ? 32'd0 : 32'(credit)) : 32'd0;
    state_expected[link] = {epoch, plant == "generation" && link == 9 ? generation ^ 14'h2000 : generation, credit, set};
  endtask

  task automatic compare_credit_table(input string phase);
    for (int i = 0; i < LINKS; i++)
      if (last_grant[i] != grant_expected[i] || last_state[i] != state_expected[i])
        fail($sformatf("A transmit (%s): link %0d grant %08x state %08x, expected %08x %08x", phase, i,
                       last_grant[i], last_state[i], grant_expected[i], state_expected[i]));
  endtask

  task automatic port_a_transmit();
    int frames_before;
    send_report(2, 32'd40, 8'h00);
    send_report(7, 32'hDEAD_BEEF, 8'h81);
    for (int i = 0; i < LINKS - 1; i++)
      send_credit(i, i % 2 == 1, i != 2, 32'd1000 * i + 7, 16'd1, 14'(32'd1237 * i + 32'h2001));
    repeat (3 << 12)
      @(posedge clk_mem);
    check_port_a_frames();
    if (credit_frames != 0)
      fail($sformatf("A transmit: %0d credit frames before every link was written", credit_frames));

    send_credit(LINKS - 1, 1'b1, 1'b1, 32'hFFFF_FFFF, 16'd1, 14'h3FFF);
    send_report(0, 32'd1, 8'h01);
    send_credit(1, 1'b0, 1'b1, 32'd5000, 16'd1, 14'd1);
    send_credit(2, 1'b1, 1'b0, 32'd77, 16'd1, 14'd0);
    repeat (12000)
      @(posedge clk_mem);
    check_port_a_frames();
    compare_credit_table("epoch 1");
    if (credit_frames < 3)
      fail($sformatf("A transmit: %0d credit frames, refresh missing", credit_frames));

    // a new epoch: nothing is sent until every link has its new state
    frames_before = credit_frames;
    send_credit(3, 1'b1, 1'b0, 32'd123, 16'd2, 14'd0);
    repeat (3 << 12)
      @(posedge clk_mem);
    check_port_a_frames();
    if (credit_frames > frames_before + 1 || last_state[0][31:16] != 16'd1)
      fail($sformatf("A transmit: %0d credit frames with the table in two epochs", credit_frames - frames_before));
    for (int i = 0; i < LINKS; i++)
      if (i != 3)
        send_credit(i, 1'b1, i > 3, 32'h8000_0000 + 32'(i), 16'd2, 14'(32'h1555 << (i % 2)));
    repeat (12000)
      @(posedge clk_mem);
    check_port_a_frames();
    compare_credit_table("epoch 2");
  endtask

  int last_credit_sequence = -1;

  task automatic check_port_a_frames();
    while (frames_a.size() != 0) begin
      logic [7:0] bytes[$];
      bytes = frames_a.pop_front();
      if (!wire_frame_good(bytes, 48'h02_00_00_00_00_0A)) begin
        fail("A transmit: malformed frame");
        continue;
      end
      if (bytes[22] == 8'h21) begin
        logic [31:0] first;
        logic [31:0] second;
        if (report_expected.size() < 2) begin
          fail("A transmit: unexpected report");
          continue;
        end
        first = report_expected.pop_front();
        second = report_expected.pop_front();
        if (bytes[23] != first[15:8] || field(bytes, 16, 4) != second || field(bytes, 26, 2) != 1
            || field(bytes, 30, 4) != {24'd0, first[7:0]})
          fail($sformatf("A transmit: report link %0d sequence_number %08x code %02x", bytes[23],
                         field(bytes, 16, 4), bytes[38]));
        reports_seen++;
      end else if (bytes[22] == 8'h22) begin
        if (field(bytes, 26, 2) != 2 * LINKS)
          fail("A transmit: credit frame count");
        if (int'(field(bytes, 16, 4)) <= last_credit_sequence)
          fail("A transmit: credit sequence_number does not advance");
        last_credit_sequence = int'(field(bytes, 16, 4));
        for (int i = 0; i < LINKS; i++) begin
          last_grant[i] = field(bytes, 30 + 8 * i, 4);
          last_state[i] = field(bytes, 34 + 8 * i, 4);
          if (last_state[i][31:16] != last_state[0][31:16])
            fail($sformatf("A transmit: link %0d in epoch %0d, link 0 in %0d", i, last_state[i][31:16],
                           last_state[0][31:16]));
          if (!last_state[i][0] && last_grant[i] != '0)
            fail($sformatf("A transmit: unset link %0d with grant %08x", i, last_grant[i]));
        end
        credit_frames++;
      end else begin
        fail($sformatf("A transmit: type %02x", bytes[22]));
      end
    end
  endtask

  task automatic check_port_b_frames();
    while (frames_b.size() != 0) begin
      logic [7:0] bytes[$];
      bytes = frames_b.pop_front();
      if (plant == "wire" && frames_b.size() == 0)
        bytes[45] = bytes[45] ^ 8'h80;
      if (!wire_frame_good(bytes, 48'h02_00_00_00_00_0B))
        fail("B transmit: malformed frame");
      else if (bytes[22] != 8'h11)
        fail("B transmit: type");
    end
  endtask

  logic started = 1'b0;
  int finished = 0;

  // a table not yet written for every link, or written in two epochs, sends no credit frame
  initial begin
    wait (started);
    if (plant == "incomplete")
      force frame_tx_a.reports.table_complete = 1'b1;
  end

  // the zeroized path with its delivery, its word block or its fill taken out
  initial begin
    wait (started);
    if (plant == "header_only")
      force frame_rx_a.header_only_deliver = 1'b0;
    if (plant == "zeroized_words")
      force frame_rx_a.words_blocked = 1'b0;
    if (plant == "fill")
      force frame_rx_a.fill_left = '0;
    if (plant == "overlap")
      force frame_rx_a.frame_zeroized = 1'b0;
  end

  initial begin
    wait (started);
    port_a_receive();
    finished++;
  end

  initial begin
    wait (started);
    port_b_emit();
    finished++;
  end

  initial begin
    wait (started);
    port_a_transmit();
    finished++;
  end

  initial begin
    void'($value$plusargs("plant=%s", plant));
    checker_self_test();

    #100.0;
    mem_reset_in = 1'b0;
    core_reset_in = 1'b0;
    rx_reset_a_in = 1'b0;
    rx_reset_b_in = 1'b0;
    for (int i = 0; i < 131072; i++)
      stage_memory[i] = 8'($urandom());
    repeat (100)
      @(posedge clk_core);

    started = 1'b1;
    wait (finished == 3);

    repeat (2000)
      @(posedge clk_core);
    check_port_a_frames();
    check_port_b_frames();

    if (expected_a.size() != 0)
      fail($sformatf("A: %0d frames not delivered, first link %0d sequence %0d offset %0d", expected_a.size(),
                     expected_a[0].link, expected_a[0].sequence_number, expected_a[0].offset));
    if (expected_b.size() != 0)
      fail($sformatf("B: %0d frames not delivered", expected_b.size()));
    if (good_a != 32'(expect_good) || fcs_error_a != 32'(expect_fcs) || length_error_a != 32'(expect_length)
        || header_error_a != 32'(expect_header) || receive_error_a != 32'(expect_receive)
        || overflow_a != 32'(expect_overflow))
      fail($sformatf("A counters good %0d/%0d fcs %0d/%0d length %0d/%0d header %0d/%0d receive %0d/%0d overflow %0d/%0d",
                     good_a, expect_good, fcs_error_a, expect_fcs, length_error_a, expect_length,
                     header_error_a, expect_header, receive_error_a, expect_receive,
                     overflow_a, expect_overflow));
    if (good_b != 32'(delivered_b) || fcs_error_b != 0 || length_error_b != 0 || header_error_b != 0
        || receive_error_b != 0 || overflow_b != 0)
      fail("B: loopback counters show dropped frames");
    if (underruns_a != 0 || underruns_b != 0)
      fail("transmit underrun");
    if (gap_violations != 0)
      fail($sformatf("%0d inter-frame gaps shorter than 12 bytes", gap_violations));
    if (reports_seen != reports_sent)
      fail($sformatf("A transmit: %0d of %0d reports seen", reports_seen, reports_sent));
    compare_credit_table("end");

    $display("port A: %0d frames delivered, port B: %0d blocks, %0d frames looped back, %0d credit frames",
             delivered_a, emitted_blocks, delivered_b, credit_frames);
    if (errors == 0)
      $display("unit-rgmii: passed");
    else
      $display("unit-rgmii: failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(30.0e6);
    $display("unit-rgmii: failed (time-out)");
    $finish;
  end

endmodule

`default_nettype wire
