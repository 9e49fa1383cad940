`timescale 1ps / 1ps

// Field-level view of the frames and packets at the card's ports. The byte layouts are in
// card_protocol_pkg.
package protocol_types_pkg;

  class key_frame;
    int unsigned link;
    int unsigned sequence_number;
    int unsigned offset;
    int unsigned block_bits;
    bit          final_frame;
    logic [31:0] words[$];
    logic [31:0] block_crc;
  endclass

  typedef enum int {
    UP_DESCRIPTOR_RESULT,
    UP_SEED_RESULT,
    UP_REPORT,
    UP_REGISTER,
    UP_COMMAND_RESULT,
    UP_UNKNOWN
  } upstream_kind_t;

  class upstream_message;
    upstream_kind_t kind;
    int unsigned    link;
    int unsigned    sequence_number;
    int unsigned    code;
    int unsigned    slot;
    logic [15:0]    address;
    logic [31:0]    data;
    bit             accepted;
  endclass

endpackage
