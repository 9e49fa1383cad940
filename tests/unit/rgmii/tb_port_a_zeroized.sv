`default_nettype none

module tb_port_a_zeroized;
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

  function automatic logic [31:0] crc_of_bytes(input logic [7:0] bytes[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i])
      crc = crc_update(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] crc_of_words(input logic [31:0] words[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (words[i])
      for (int b = 0; b < 4; b++)
        crc = crc_update(crc, words[i][8*b +: 8]);
    return ~crc;
  endfunction

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic core_reset_in = 1'b1;
  logic rx_reset_in = 1'b1;
  logic core_reset;
  logic rx_reset;

  always #(1000.0 / 90.0 / 2.0) clk_core = ~clk_core;
  always #4.0 clk_rx = ~clk_rx;

  reset_sync core_reset_sync (.clk(clk_core), .async_reset_in(core_reset_in), .reset_out(core_reset));
  reset_sync rx_reset_sync (.clk(clk_rx), .async_reset_in(rx_reset_in), .reset_out(rx_reset));

  // key_frame_rx into key_control
  logic [7:0]              gmii_rxd = '0;
  logic                    gmii_rx_dv = 1'b0;
  logic                    zeroize = 1'b0;
  logic                    kf_valid;
  logic                    kf_ready;
  logic [1:0]              kf_kind;
  logic [LINK_WIDTH-1:0]   kf_link;
  logic [31:0]             kf_sequence;
  logic [LENGTH_WIDTH-1:0] kf_offset;
  logic [LENGTH_WIDTH-1:0] kf_block_bits;
  logic                    kf_final;
  logic [7:0]              kf_epoch;
  logic [6:0]              kf_generation;
  logic [31:0]             kf_data;
  logic                    kf_frame_ok;
  logic [31:0]             kf_block_crc;
  logic [5:0][31:0]        counters;

  key_frame_rx receiver (
    .clk_rx              (clk_rx),
    .rx_reset            (rx_reset),
    .gmii_rxd            (gmii_rxd),
    .gmii_rx_dv          (gmii_rx_dv),
    .gmii_rx_er          (1'b0),
    .clk                 (clk_core),
    .reset               (core_reset),
    .zeroize             (zeroize),
    .zeroize_async       (zeroize),
    .kf_valid            (kf_valid),
    .kf_ready            (kf_ready),
    .kf_kind             (kf_kind),
    .kf_link             (kf_link),
    .kf_sequence         (kf_sequence),
    .kf_offset           (kf_offset),
    .kf_block_bits       (kf_block_bits),
    .kf_final            (kf_final),
    .kf_epoch            (kf_epoch),
    .kf_generation       (kf_generation),
    .kf_data             (kf_data),
    .kf_frame_ok         (kf_frame_ok),
    .kf_block_crc        (kf_block_crc),
    .frames_good         (counters[0]),
    .frames_fcs_error    (counters[1]),
    .frames_length_error (counters[2]),
    .frames_header_error (counters[3]),
    .frames_receive_error(counters[4]),
    .frames_overflow     (counters[5])
  );

  logic                  output_clear_request;
  logic                  ingest_valid;
  logic                  report_valid;
  logic [LINK_WIDTH-1:0] report_link;
  logic [31:0]           report_sequence;
  logic [7:0]            report_code;
  logic                  credit_valid;
  logic [LINK_WIDTH-1:0] credit_link;
  logic [7:0]            credit_free;
  logic [31:0]           credit_sequence;
  logic                  credit_sequence_valid;
  logic [15:0]           credit_epoch;
  logic [13:0]           credit_generation;

  key_control #(.TICK_LOG2(12)) control (
    .clk                       (clk_core),
    .reset                     (core_reset),
    .zeroize                   (zeroize),
    .discard_done              (),
    .output_clear_request      (output_clear_request),
    .output_clear_done         (output_clear_request),
    .emitter_busy              (1'b0),
    .kf_valid                  (kf_valid),
    .kf_ready                  (kf_ready),
    .kf_kind                   (kf_kind),
    .kf_link                   (kf_link),
    .kf_sequence               (kf_sequence),
    .kf_offset                 (kf_offset),
    .kf_block_bits             (kf_block_bits),
    .kf_final                  (kf_final),
    .kf_epoch                  (kf_epoch),
    .kf_generation             (kf_generation),
    .kf_data                   (kf_data),
    .kf_frame_ok               (kf_frame_ok),
    .kf_block_crc              (kf_block_crc),
    .descriptor_valid          (1'b0),
    .descriptor_ready          (),
    .descriptor_link           ('0),
    .descriptor_sequence       ('0),
    .descriptor_n              ('0),
    .descriptor_m              ('0),
    .descriptor_bad_factor     (1'b0),
    .descriptor_seed_crc       ('0),
    .descriptor_result_valid   (),
    .descriptor_result_ready   (1'b1),
    .descriptor_result_accepted(),
    .descriptor_result_slot    (),
    .descriptor_result_code    (),
    .seed_valid                (1'b0),
    .seed_ready                (),
    .seed_link                 ('0),
    .seed_sequence             ('0),
    .seed_slot                 ('0),
    .seed_word                 ('0),
    .seed_data                 ('0),
    .seed_last                 (1'b0),
    .seed_abort                (1'b0),
    .job_valid                 (),
    .job_ready                 (1'b1),
    .job_key_slot              (),
    .job_seed_slot             (),
    .job_n                     (),
    .job_m                     (),
    .done_valid                (1'b0),
    .done_error                (1'b0),
    .ingest_valid              (ingest_valid),
    .ingest_ready              (1'b1),
    .ingest_seed               (),
    .ingest_slot               (),
    .ingest_word               (),
    .ingest_data               (),
    .emit_valid                (),
    .emit_ready                (1'b1),
    .emit_link                 (),
    .emit_sequence             (),
    .emit_n                    (),
    .emit_m                    (),
    .emit_done                 (1'b0),
    .report_valid              (report_valid),
    .report_ready              (1'b1),
    .report_link               (report_link),
    .report_sequence           (report_sequence),
    .report_code               (report_code),
    .credit_valid              (credit_valid),
    .credit_ready              (1'b1),
    .credit_link               (credit_link),
    .credit_free               (credit_free),
    .credit_sequence           (credit_sequence),
    .credit_sequence_valid     (credit_sequence_valid),
    .credit_epoch              (credit_epoch),
    .credit_generation         (credit_generation),
    .status_word               ('0),
    .conflict_stalls           ('0),
    .perf_job_clocks           ('0),
    .control_word              (),
    .usb_reset_seen            (1'b0),
    .block_active              (),
    .reg_valid                 (1'b0),
    .reg_ready                 (),
    .reg_write                 (1'b0),
    .reg_address               ('0),
    .reg_write_data            ('0),
    .reg_read_valid            (),
    .reg_read_data             ()
  );

  // reports, credit beats and words seen while zeroized
  string       reports[$];
  logic [15:0] epoch = '0;
  logic [13:0] generation [16];
  bit          link_set [16];
  logic [31:0] acknowledged [16];
  int          ingested_zeroized = 0;
  int          data_zeroized = 0;

  always @(posedge clk_core) begin
    if (report_valid)
      reports.push_back($sformatf("(%0d, %0d) %02x", report_link, report_sequence, report_code));
    if (credit_valid) begin
      epoch = credit_epoch;
      generation[credit_link] = credit_generation;
      link_set[credit_link] = credit_sequence_valid;
      acknowledged[credit_link] = credit_sequence;
    end
    if (zeroize && ingest_valid)
      ingested_zeroized++;
    if (zeroize && kf_valid && kf_kind == 2'd1)
      data_zeroized++;
  end

  function automatic int times_reported(input string report);
    int count = 0;
    foreach (reports[i])
      if (reports[i] == report)
        count++;
    return count;
  endfunction

  // frames on the gmii side, each tagged with the link's generation and the epoch
  logic [7:0] line[$];

  always @(posedge clk_rx) begin
    #0.5;
    gmii_rx_dv = line.size() != 0;
    gmii_rxd = line.size() != 0 ? line.pop_front() : 8'd0;
  end

  function automatic void put_le(ref logic [7:0] bytes[$], input logic [31:0] value, input int count);
    for (int i = 0; i < count; i++)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  task automatic send_frame(input int link, input logic [31:0] sequence_number, input int word_offset,
                            input int block_bits, input logic [31:0] words[$], input bit final_frame,
                            input logic [31:0] block_crc);
    logic [7:0] body[$];
    repeat (6)
      body.push_back(8'hFF);
    repeat (6)
      body.push_back(8'h02);
    body.push_back(8'h88);
    body.push_back(8'hB5);
    body.push_back(8'h01);
    body.push_back(8'(link));
    put_le(body, sequence_number, 4);
    put_le(body, 32 * word_offset, 3);
    put_le(body, block_bits, 3);
    put_le(body, words.size(), 2);
    body.push_back({generation[link][6:0], final_frame});
    body.push_back(epoch[7:0]);
    foreach (words[i])
      put_le(body, words[i], 4);
    if (final_frame)
      put_le(body, block_crc, 4);
    while (body.size() < 60)
      body.push_back(8'd0);
    put_le(body, crc_of_bytes(body), 4);
    repeat (7)
      line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (body[i])
      line.push_back(body[i]);
    while (line.size() != 0)
      @(posedge clk_rx);
    repeat (300)
      @(posedge clk_core);
  endtask

  // a block in one frame, or the first frames of it in thirds
  task automatic send_block(input int link, input logic [31:0] sequence_number, input int block_bits,
                            input int frames);
    logic [31:0] block[$];
    logic [31:0] words[$];
    int total = (block_bits + 31) / 32;
    int per_frame = frames == 1 ? total : (total + 2) / 3;
    int next = 0;
    for (int i = 0; i < total; i++)
      block.push_back($urandom());
    if (block_bits % 32 != 0)
      block[total - 1] &= (32'd1 << (block_bits % 32)) - 1;
    for (int f = 0; f < frames && next < total; f++) begin
      int count = next + per_frame > total ? total - next : per_frame;
      words.delete();
      for (int i = 0; i < count; i++)
        words.push_back(block[next + i]);
      send_frame(link, sequence_number, next, block_bits, words, next + count == total, crc_of_words(block));
      next += count;
    end
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant == "drop")
      force receiver.header_only_deliver = 1'b0;

    #100.0;
    core_reset_in = 1'b0;
    rx_reset_in = 1'b0;
    repeat (3000)
      @(posedge clk_core);

    // a block bound before the zeroization is discarded by it
    send_block(3, 32'd0, 64, 1);
    zeroize = 1'b1;
    repeat (2000)
      @(posedge clk_core);
    if (times_reported("(3, 0) 00") != 1 || times_reported("(3, 0) 8a") != 1)
      fail("block (3, 0) not accepted and then discarded as zeroized");

    // first frames while zeroized are acknowledged and their blocks retired as zeroized
    send_block(4, 32'd10, 64, 1);
    send_block(5, 32'd20, 96 * 32, 2);
    repeat (2000)
      @(posedge clk_core);
    if (times_reported("(4, 10) 8a") != 1 || times_reported("(5, 20) 8a") != 1)
      fail("blocks (4, 10) and (5, 20) not each retired as zeroized once");
    if (!link_set[4] || acknowledged[4] != 32'd10 || !link_set[5] || acknowledged[5] != 32'd20)
      fail($sformatf("acknowledged sequences %0d %0d set %0d %0d, expected 10 and 20", acknowledged[4],
                     acknowledged[5], link_set[4], link_set[5]));
    if (ingested_zeroized != 0 || data_zeroized != 0)
      fail($sformatf("%0d words ingested and %0d data beats while zeroized", ingested_zeroized, data_zeroized));

    // the next block after the clear, under the link's new generation
    zeroize = 1'b0;
    repeat (3000)
      @(posedge clk_core);
    send_block(4, 32'd11, 64, 1);
    if (times_reported("(4, 11) 00") != 1)
      fail($sformatf("block (4, 11) not accepted after the clear under generation %0d", generation[4]));
    if (counters[0] != 32'd5 || counters[1] != 32'd0 || counters[2] != 32'd0 || counters[3] != 32'd0
        || counters[4] != 32'd0 || counters[5] != 32'd0)
      fail($sformatf("frame counters %0d %0d %0d %0d %0d %0d, expected 5 good", counters[0], counters[1],
                     counters[2], counters[3], counters[4], counters[5]));

    $display("%0d reports: %p", reports.size(), reports);
    if (errors == 0)
      $display("unit-port-a-zeroized: passed");
    else
      $display("unit-port-a-zeroized: failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(5.0e6);
    $display("unit-port-a-zeroized: failed (time-out)");
    $finish;
  end

endmodule

`default_nettype wire
