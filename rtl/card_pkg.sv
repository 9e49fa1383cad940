package card_pkg;

  // field and transform
  localparam int unsigned RESIDUE_WIDTH = 25;
  localparam logic [24:0] MODULUS = 25'd23068673;
  localparam logic [24:0] R_MOD_P = 25'd4003654;
  localparam logic [24:0] ROOT_2_21 = 25'd177147;
  localparam int unsigned MAX_LOG_LENGTH = 21;
  localparam int unsigned MAX_LOG_SEGMENT = 11;

  // blocks
  localparam int unsigned MAX_BLOCK_BITS = 1 << 20;
  localparam int unsigned LENGTH_WIDTH = 21;
  localparam int unsigned LINKS = 12;
  localparam int unsigned LINK_WIDTH = 4;
  localparam int unsigned KEY_SLOTS = 16;
  localparam int unsigned SEED_SLOTS = 16;
  localparam int unsigned SLOT_WIDTH = 4;

  // sram map, per device
  localparam int unsigned SRAM_ADDRESS_WIDTH = 22;
  localparam logic [21:0] ARRAY_A_BASE = 22'h000000;
  localparam logic [21:0] ARRAY_B_BASE = 22'h100000;
  localparam logic [21:0] KEY_SLOT_BASE = 22'h200000;
  localparam logic [21:0] KEY_SLOT_STRIDE = 22'h004000;
  localparam logic [21:0] SEED_SLOT_BASE = 22'h240000;
  localparam logic [21:0] SEED_SLOT_STRIDE = 22'h008000;

endpackage
