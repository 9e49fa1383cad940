`default_nettype none

module lane_twiddle
  import card_pkg::*;
  import bank_map_pkg::LANES;
(
  input  logic                                 clk,
  input  logic                                 inverse,
  input  logic                                 swap,
  input  logic [9:0]                           exponent,
  input  logic [2:0]                           lane_permutation,
  input  logic [1:0]                           spread,
  output logic [LANES-1:0][RESIDUE_WIDTH-1:0]  twiddle
);

  localparam int unsigned ROW_WIDTH = LANES * RESIDUE_WIDTH;
  localparam int unsigned TABLE_ROWS = 512;

  function automatic longint unsigned multiply_mod(longint unsigned a, longint unsigned b);
    return (a * b) % longint'(MODULUS);
  endfunction

  function automatic longint unsigned power_mod(longint unsigned base, int unsigned exponent_value);
    longint unsigned result;
    result = 1;
    for (int i = 0; i < 32; i++) begin
      if (exponent_value[i])
        result = multiply_mod(result, base);
      base = multiply_mod(base, base);
    end
    return result;
  endfunction

  // row {negate, inverse, e mod 128}, column e / 128, entry +-w_11^(+-e) R mod p
  function automatic logic [TABLE_ROWS*ROW_WIDTH-1:0] build_table();
    logic [TABLE_ROWS*ROW_WIDTH-1:0] rows;
    longint unsigned root;
    root = power_mod(longint'(ROOT_2_21), 1024);
    for (int row = 0; row < TABLE_ROWS; row++)
      for (int column = 0; column < LANES; column++) begin
        int unsigned power;
        longint unsigned value;
        power = column * 128 + row % 128;
        if (row / 128 % 2 == 1)
          power = (2048 - power) % 2048;
        value = multiply_mod(power_mod(root, power), longint'(R_MOD_P));
        if (row >= 256)
          value = longint'(MODULUS) - value;
        rows[row*ROW_WIDTH + column*RESIDUE_WIDTH +: RESIDUE_WIDTH] = RESIDUE_WIDTH'(value);
      end
    return rows;
  endfunction

  localparam logic [TABLE_ROWS*ROW_WIDTH-1:0] TABLE = build_table();

  // lane bits of the column, by the number of window bits below the butterfly bit
  function automatic logic [2:0] spread_mask(logic [1:0] value);
    return 3'b111 << (2'd3 - value);
  endfunction

  logic [ROW_WIDTH-1:0] row_read;
  logic [ROW_WIDTH-1:0] row_data;
  logic [2:0]           column_xor_read;
  logic [2:0]           column_xor;
  logic [1:0]           spread_read;
  logic [1:0]           spread_data;
  logic [1:0]           spread_permuted;

  always_ff @(posedge clk) begin
    row_read <= TABLE[ROW_WIDTH*{swap, inverse, exponent[6:0]} +: ROW_WIDTH];
    column_xor_read <= (lane_permutation & spread_mask(spread)) | (exponent[9:7] & ~spread_mask(spread));
    spread_read <= spread;

    row_data <= row_read;
    column_xor <= column_xor_read;
    spread_data <= spread_read;
  end

  // columns permuted by xor, one 2:1 level per bit
  logic [LANES-1:0][RESIDUE_WIDTH-1:0] level_0;
  logic [LANES-1:0][RESIDUE_WIDTH-1:0] level_1;
  logic [LANES-1:0][RESIDUE_WIDTH-1:0] level_2;
  logic [LANES-1:0][RESIDUE_WIDTH-1:0] permuted;

  always_comb begin
    level_0 = row_data;
    for (int c = 0; c < LANES; c++)
      level_1[c] = column_xor[0] ? level_0[c ^ 1] : level_0[c];
    for (int c = 0; c < LANES; c++)
      level_2[c] = column_xor[1] ? level_1[c ^ 2] : level_1[c];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++)
      permuted[c] <= column_xor[2] ? level_2[c ^ 4] : level_2[c];
    spread_permuted <= spread_data;
  end

  // lane L takes column L with its common bits masked off
  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      twiddle[lane] <= permuted[3'(lane) & spread_mask(spread_permuted)];

endmodule

`default_nettype wire
