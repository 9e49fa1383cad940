package bank_map_pkg;

  localparam int unsigned BANKS = 16;
  localparam int unsigned BANK_ROWS = 512;
  localparam int unsigned LANES = 8;
  localparam int unsigned BUFFER_POINTS = 8192;

  typedef logic [12:0] address_t;
  typedef logic [3:0]  bank_t;
  typedef logic [8:0]  row_t;
  typedef logic [8:0]  clock_index_t;

  // The 16 operands of one clock share every address bit outside a window of
  // four consecutive bits, and the window holds the butterfly bit.
  typedef struct packed {
    logic [12:0] low_mask;
    logic [12:0] high_mask;
    logic [3:0]  exponent_shift;
    logic [1:0]  rotation;
    logic [1:0]  spread;
  } stage_parameters_t;

  // address bit t goes to bank bit t mod 4
  function automatic bank_t address_bank(address_t address);
    return address[3:0] ^ address[7:4] ^ address[11:8] ^ {3'b000, address[12]};
  endfunction

  function automatic row_t address_row(address_t address);
    return address[12:4];
  endfunction

  // highest_start is where the window starts at most, l - 4, or 0 when l < 4
  function automatic stage_parameters_t window_parameters(logic [3:0] butterfly_bit, logic [3:0] highest_start);
    stage_parameters_t parameters;
    logic [3:0] window_low;
    logic [12:0] low_mask;
    logic [12:0] high_mask;

    window_low = butterfly_bit < highest_start ? butterfly_bit : highest_start;
    for (int t = 0; t < 13; t++) begin
      low_mask[t] = 5'(t) < {1'b0, window_low};
      high_mask[t] = 5'(t) >= {1'b0, window_low} + 5'd4;
    end
    parameters.low_mask = low_mask;
    parameters.high_mask = high_mask;
    parameters.exponent_shift = 4'd10 - butterfly_bit;
    parameters.rotation = butterfly_bit[1:0] + 2'd1;
    parameters.spread = 2'(butterfly_bit - window_low);
    return parameters;
  endfunction

  function automatic logic [3:0] window_top(logic [3:0] log_segment);
    return log_segment < 4'd4 ? 4'd0 : log_segment - 4'd4;
  endfunction

  // stage s of a segment of 2^l points pairs addresses that differ in bit l - 1 - s
  function automatic stage_parameters_t stage_parameters(logic [3:0] log_segment, logic [3:0] stage);
    return window_parameters(log_segment - 4'd1 - stage, window_top(log_segment));
  endfunction

endpackage
