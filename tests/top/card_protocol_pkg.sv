`timescale 1ps / 1ps

// Byte layouts of the key port frames and of the host's command packets, as the interface
// manual gives them.
package card_protocol_pkg;
  import board_pkg::*;
  import protocol_types_pkg::*;

  localparam int unsigned LINKS = 12;
  localparam int unsigned GENERATION_WIDTH = 14;
  localparam int unsigned FRAME_WORDS_MAX = 368;

  // frame types
  localparam logic [7:0] TYPE_KEY_DATA = 8'h01;
  localparam logic [7:0] TYPE_FINAL_KEY = 8'h11;
  localparam logic [7:0] TYPE_REPORT = 8'h21;
  localparam logic [7:0] TYPE_CREDITS = 8'h22;

  // report codes of key_control, and those of a descriptor discarded without its key
  localparam int REPORT_ACCEPTED = 8'h00;
  localparam int REPORT_EMITTED = 8'h01;
  localparam int REPORT_BLOCK_CRC = 8'h80;
  localparam int REPORT_LENGTH = 8'h81;
  localparam int REPORT_MISSING_FRAME = 8'h82;
  localparam int REPORT_FRAME_ERROR = 8'h83;
  localparam int REPORT_FRAME_TIMEOUT = 8'h84;
  localparam int REPORT_SEED_TIMEOUT = 8'h85;
  localparam int REPORT_SEED_CRC = 8'h86;
  localparam int REPORT_SEED_ORDER = 8'h87;
  localparam int REPORT_SEED_ABORT = 8'h88;
  localparam int REPORT_PARITY = 8'h89;
  localparam int REPORT_ZEROIZED = 8'h8A;
  localparam int REPORT_DESCRIPTOR_SEED_ABORT = 8'hA8;
  localparam int REPORT_DESCRIPTOR_ZEROIZED = 8'hAA;
  localparam int REPORT_STALE_KEY = 8'hB0;
  localparam int REPORT_SEED_REFUSED = 8'hB1;

  // descriptor results
  localparam int RESULT_ACCEPTED = 8'h00;
  localparam int RESULT_STALE = 8'h90;
  localparam int RESULT_DUPLICATE = 8'h91;
  localparam int RESULT_NO_SEED_SLOT = 8'h92;
  localparam int RESULT_BAD_FACTOR = 8'h93;
  localparam int RESULT_ZEROIZED = 8'h94;
  localparam int RESULT_BAD_LINK = 8'h95;
  localparam int RESULT_LENGTH = 8'h96;

  // registers of key_control; the order of the reset request bits is that of clock_reset
  localparam logic [15:0] REG_CONTROL = 16'h1000;
  localparam logic [15:0] REG_ZEROIZE_STATUS = 16'h1004;
  localparam logic [15:0] REG_KEY_STATUS = 16'h1008;
  localparam logic [15:0] REG_PHY_CONTROL = 16'hFF04;
  localparam logic [15:0] REG_ACKNOWLEDGED = 16'h121C;
  localparam logic [15:0] REG_LINK_STRIDE = 16'h0020;
  localparam int ZEROIZE_STATUS_WIPE_DONE0 = 6;
  localparam int ZEROIZE_STATUS_WIPE_DONE1 = 7;
  localparam int ZEROIZE_STATUS_FAILURE = 8;
  localparam int ZEROIZE_STATUS_ZEROIZED = 9;
  localparam int ZEROIZE_STATUS_DISCARD_DONE = 11;
  localparam int CONTROL_RESET_MEM = 0;
  localparam int CONTROL_RESET_CORE = 1;
  localparam int CONTROL_RESET_RX_A = 2;
  localparam int CONTROL_RESET_RX_B = 3;

  // SRAM map of the microarchitecture, per device
  localparam logic [21:0] SEED_SLOT_BASE = 22'h240000;
  localparam logic [21:0] SEED_SLOT_STRIDE = 22'h008000;

  function automatic void put_le(ref logic [7:0] bytes[$], input logic [31:0] value, input int size);
    for (int i = 0; i < size; i++)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [31:0] get_le(input logic [7:0] bytes[$], input int first, input int size);
    logic [31:0] value = '0;
    for (int i = 0; i < size; i++)
      value[8*i +: 8] = bytes[first + i];
    return value;
  endfunction

  // block CRC over packed words, least significant byte first
  function automatic logic [31:0] block_crc_of(input logic [31:0] words[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (words[i])
      for (int b = 0; b < 4; b++)
        crc = crc32_update(crc, words[i][8*b +: 8]);
    return ~crc;
  endfunction

  function automatic ether_frame frame_from(input logic [7:0] frame_type, input key_frame fields,
                                            input logic [47:0] source);
    ether_frame frame = new;
    for (int i = 0; i < 6; i++)
      frame.bytes.push_back(8'hFF);
    for (int i = 5; i >= 0; i--)
      frame.bytes.push_back(source[8*i +: 8]);
    frame.bytes.push_back(8'h88);
    frame.bytes.push_back(8'hB5);
    frame.bytes.push_back(frame_type);
    frame.bytes.push_back(8'(fields.link));
    put_le(frame.bytes, fields.sequence_number, 4);
    put_le(frame.bytes, fields.offset, 3);
    put_le(frame.bytes, fields.block_bits, 3);
    put_le(frame.bytes, fields.words.size(), 2);
    frame.bytes.push_back({7'b0, fields.final_frame});
    frame.bytes.push_back(8'h00);
    foreach (fields.words[i])
      put_le(frame.bytes, fields.words[i], 4);
    if (fields.final_frame)
      put_le(frame.bytes, fields.block_crc, 4);
    while (frame.bytes.size() < 60)
      frame.bytes.push_back(8'h00);
    return frame;
  endfunction

  function automatic ether_frame key_data_frame(input key_frame fields);
    return frame_from(TYPE_KEY_DATA, fields, 48'h02000000000A);
  endfunction

  // Splits a received frame into its fields. Returns the type, or 0 when the header is not
  // that of the card.
  function automatic logic [7:0] parse_frame(input ether_frame frame, output key_frame fields,
                                             output string problem);
    logic [7:0] frame_type;
    int         count;
    int         needed;
    fields = new;
    problem = "";
    if (frame.bytes.size() < 30) begin
      problem = $sformatf("%0d bytes, shorter than the header", frame.bytes.size());
      return 8'h00;
    end
    if (frame.bytes[12] != 8'h88 || frame.bytes[13] != 8'hB5) begin
      problem = $sformatf("EtherType %h%h", frame.bytes[12], frame.bytes[13]);
      return 8'h00;
    end
    frame_type = frame.bytes[14];
    fields.link = frame.bytes[15];
    fields.sequence_number = get_le(frame.bytes, 16, 4);
    fields.offset = get_le(frame.bytes, 20, 3);
    fields.block_bits = get_le(frame.bytes, 23, 3);
    count = get_le(frame.bytes, 26, 2);
    fields.final_frame = frame.bytes[28][0];
    if (frame.bytes[28][7:1] != 0 || frame.bytes[29] != 0)
      problem = "flags or reserved byte not zero";
    needed = 30 + 4 * count + ((fields.final_frame && frame_type != TYPE_REPORT) ? 4 : 0);
    if (frame.bytes.size() < needed) begin
      problem = $sformatf("%0d bytes for %0d words", frame.bytes.size(), count);
      return 8'h00;
    end
    for (int i = 0; i < count; i++)
      fields.words.push_back(get_le(frame.bytes, 30 + 4 * i, 4));
    if (fields.final_frame)
      fields.block_crc = get_le(frame.bytes, 30 + 4 * count, 4);
    if (frame.bytes.size() > 60 && frame.bytes.size() != needed)
      problem = $sformatf("%0d bytes, %0d expected", frame.bytes.size(), needed);
    return frame_type;
  endfunction

  // Credit frame: for link i, word 2i is the grant and word 2i + 1 holds set (bit 0), the
  // credit (bit 1), the link's credit generation (bits 15:2) and the epoch (bits 31:16).
  localparam int CREDIT_SET = 0;
  localparam int CREDIT_BIT = 1;

  class credit_view;
    longint unsigned             start_time;
    int unsigned                 number;
    logic [15:0]                 epoch;
    bit                          set[LINKS];
    bit                          credit[LINKS];
    logic [31:0]                 grant[LINKS];
    logic [GENERATION_WIDTH-1:0] generation[LINKS];

    function automatic logic [31:0] acknowledged(input int unsigned link);
      return grant[link] - 32'(credit[link]);
    endfunction

    // block s is shown acknowledged when the link is set and s - ACKNOWLEDGED <= 0
    function automatic bit shows_acknowledged(input int unsigned link, input logic [31:0] s);
      logic [31:0] ahead = s - acknowledged(link);
      return set[link] && $signed(ahead) <= 0;
    endfunction

    function automatic credit_view copy();
      credit_view view = new;
      view.start_time = start_time;
      view.number = number;
      view.epoch = epoch;
      view.set = set;
      view.credit = credit;
      view.grant = grant;
      view.generation = generation;
      return view;
    endfunction

    function automatic void take_link(input credit_view other, input int unsigned link);
      set[link] = other.set[link];
      credit[link] = other.credit[link];
      grant[link] = other.grant[link];
      generation[link] = other.generation[link];
    endfunction
  endclass

  // signed difference of two generations, modulo 2^14
  function automatic int generation_step(input logic [GENERATION_WIDTH-1:0] newer,
                                         input logic [GENERATION_WIDTH-1:0] older);
    logic [GENERATION_WIDTH-1:0] step = newer - older;
    return int'($signed(step));
  endfunction

  function automatic credit_view parse_credits(input key_frame fields, input longint unsigned start_time,
                                               output string problem);
    credit_view view = new;
    problem = "";
    if (fields.words.size() != 2 * LINKS) begin
      problem = $sformatf("%0d words, %0d expected", fields.words.size(), 2 * LINKS);
      return null;
    end
    if (fields.link != 0 || fields.offset != 0 || fields.block_bits != 0 || fields.final_frame)
      problem = "link, offset, length or last flag not zero";
    view.start_time = start_time;
    view.number = fields.sequence_number;
    view.epoch = fields.words[1][31:16];
    for (int unsigned i = 0; i < LINKS; i++) begin
      logic [31:0] status = fields.words[2 * i + 1];
      view.grant[i] = fields.words[2 * i];
      view.set[i] = status[CREDIT_SET];
      view.credit[i] = status[CREDIT_BIT];
      view.generation[i] = status[15:2];
      if (status[31:16] != view.epoch)
        problem = $sformatf("link %0d epoch %0d, link 0 epoch %0d", i, status[31:16], view.epoch);
      if (!status[CREDIT_SET] && view.grant[i] != 0)
        problem = $sformatf("link %0d unset with grant %0d", i, view.grant[i]);
    end
    return view;
  endfunction

  // The sender rule for the first frame of block s. unset_used: the link has started a
  // block under an unset grant of the view's epoch.
  function automatic bit credit_allows(input credit_view view, input int unsigned link,
                                       input logic [31:0] s, input bit unset_used);
    logic [31:0] ahead;
    if (view == null)
      return 1'b0;
    ahead = s - view.grant[link];
    if (view.set[link])
      return $signed(ahead) <= 0;
    return view.credit[link] && !unset_used;
  endfunction

  // command packets
  localparam logic [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_READ = 8'h02;
  localparam logic [7:0] OP_STATUS_REQUEST = 8'h03;
  localparam logic [7:0] OP_DESCRIPTOR = 8'h10;
  localparam logic [7:0] OP_SEED_CHUNK = 8'h11;
  localparam logic [7:0] OP_ZEROIZE = 8'h20;
  localparam logic [7:0] OP_CLEAR_ZEROIZED = 8'h21;
  localparam logic [7:0] OP_RESYNCHRONIZE = 8'h30;

  localparam logic [7:0] UP_REGISTER_DATA = 8'h81;
  localparam logic [7:0] UP_DESCRIPTOR = 8'h90;
  localparam logic [7:0] UP_SEED_REPORT = 8'h91;
  localparam logic [7:0] UP_BLOCK_REPORT = 8'hA0;
  localparam logic [7:0] UP_STATUS = 8'hB0;
  localparam logic [7:0] UP_PACKET_DROPPED = 8'hB1;

  localparam int unsigned SEED_CHUNK_WORDS_MAX = 1024;

  function automatic void command_packet(input logic [7:0] opcode, input logic [7:0] payload[$],
                                         ref logic [7:0] bytes[$]);
    logic [7:0] covered[$];
    covered.push_back(opcode);
    put_le(covered, payload.size(), 2);
    foreach (payload[i])
      covered.push_back(payload[i]);
    bytes.push_back(8'hA5);
    bytes.push_back(8'h5A);
    foreach (covered[i])
      bytes.push_back(covered[i]);
    put_le(bytes, crc32_of(covered), 4);
  endfunction

  // seed CRC: as the block CRC, over the ceil((n + m - 1) / 32) packed seed words
  function automatic logic [31:0] seed_crc_of(input logic [31:0] words[$]);
    return block_crc_of(words);
  endfunction

endpackage
