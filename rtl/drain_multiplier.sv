`default_nettype none

module drain_multiplier
  import card_pkg::R_MOD_P;
  import card_pkg::ROOT_2_21;
  import card_pkg::MODULUS;
  import arith_pkg::MONT_LATENCY;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [1:0][24:0] in_data,
  input  logic             in_last,

  input  logic [1:0]       op,
  input  logic             op_inverse,
  input  logic [4:0]       op_log_length,
  input  logic [3:0]       op_log_segment,
  input  logic             op_first_segment,

  input  logic             mul_valid,
  output logic             mul_ready,
  input  logic [1:0][24:0] mul_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [1:0][24:0] out_data,
  output logic             out_last
);

  localparam logic [1:0] OP_TWIDDLE = 2'b01;
  localparam logic [1:0] OP_POINTWISE = 2'b10;

  // one chain per register of the recurrence loop, two seeds per chain
  localparam int unsigned CHAINS = MONT_LATENCY + 1;
  localparam int unsigned SEEDS = 2 * CHAINS;
  localparam int unsigned SEED_BITS = $clog2(SEEDS);
  localparam int unsigned PHASE_BITS = $clog2(CHAINS);
  localparam int unsigned TABLE_DEPTH = 1 << (5 + SEED_BITS);
  localparam int unsigned TWIDDLE_DEPTH = 1 << $clog2(2 * CHAINS);
  localparam int unsigned RESULT_DEPTH = 1 << $clog2(MONT_LATENCY + 3);
  localparam int unsigned TWIDDLE_COUNT_BITS = $clog2(TWIDDLE_DEPTH) + 1;
  localparam int unsigned RESULT_COUNT_BITS = $clog2(RESULT_DEPTH) + 1;

  // ratio tables, entry {inverse, L - 12, c} = w_L^(+-(2c + odd)) in Montgomery form
  function automatic logic [24:0] ratio(int unsigned address, int unsigned odd);
    int unsigned index;
    int unsigned length_index;
    int unsigned exponent;
    logic [63:0] result;
    logic [63:0] base;

    index = address % (1 << SEED_BITS);
    length_index = (address >> SEED_BITS) % 16;
    if (length_index > 9)
      return '0;
    exponent = (2 * index + odd) << (9 - length_index);
    if (address >> (SEED_BITS + 4) != 0)
      exponent = ((1 << 21) - exponent) % (1 << 21);

    result = {39'd0, R_MOD_P};
    base = {39'd0, ROOT_2_21};
    for (int i = 0; i < 21; i++) begin
      if (exponent[i])
        result = result * base % {39'd0, MODULUS};
      base = base * base % {39'd0, MODULUS};
    end
    return result[24:0];
  endfunction

  function automatic logic [TABLE_DEPTH*25-1:0] ratio_table(int unsigned odd);
    logic [TABLE_DEPTH*25-1:0] entries;
    for (int unsigned address = 0; address < TABLE_DEPTH; address++)
      entries[address*25 +: 25] = ratio(address, odd);
    return entries;
  endfunction

  localparam logic [TABLE_DEPTH*25-1:0] EVEN_RATIOS = ratio_table(0);
  localparam logic [TABLE_DEPTH*25-1:0] ODD_RATIOS = ratio_table(1);

  logic [24:0] even_ratio_rom [TABLE_DEPTH];
  logic [24:0] odd_ratio_rom [TABLE_DEPTH];

  initial
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      even_ratio_rom[i] = EVEN_RATIOS[i*25 +: 25];
      odd_ratio_rom[i] = ODD_RATIOS[i*25 +: 25];
    end

  // pass configuration
  logic       generating;
  logic       priming;
  logic       inverse;
  logic [3:0] length_index;
  logic [9:0] last_position;

  // round control
  logic [PHASE_BITS-1:0] phase;
  logic                  round_emit;
  logic                  room;
  logic                  emit;
  logic                  feed;

  logic [TWIDDLE_COUNT_BITS-1:0] twiddle_count;

  assign room = twiddle_count <= TWIDDLE_COUNT_BITS'(TWIDDLE_DEPTH - CHAINS);
  assign emit = generating && !priming && (phase == '0 ? room : round_emit);
  assign feed = generating && (priming || emit);

  // chain positions, in beats of the segment
  logic [9:0]  emit_position;
  logic [9:0]  feed_position;
  logic        feed_first;
  logic [24:0] step;
  logic [24:0] loop_even;
  logic [24:0] loop_odd;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      generating <= 1'b0;
      priming <= 1'b0;
      phase <= '0;
      round_emit <= 1'b0;
    end else if (op_first_segment) begin
      generating <= op == OP_TWIDDLE;
      priming <= 1'b1;
      phase <= '0;
      round_emit <= 1'b0;
    end else if (generating) begin
      phase <= phase == PHASE_BITS'(CHAINS - 1) ? '0 : phase + 1'b1;
      if (phase == PHASE_BITS'(CHAINS - 1))
        priming <= 1'b0;
      if (phase == '0)
        round_emit <= emit;
    end

  always_ff @(posedge clk)
    if (op_first_segment) begin
      inverse <= op_inverse;
      length_index <= 4'(op_log_length - 5'd12);
      last_position <= (10'd1 << (op_log_segment - 4'd1)) - 10'd1;
      emit_position <= '0;
      feed_position <= '0;
      feed_first <= 1'b1;
    end else begin
      if (emit)
        emit_position <= emit_position == last_position ? '0 : emit_position + 1'b1;
      if (feed) begin
        feed_position <= feed_position == last_position ? '0 : feed_position + 1'b1;
        if (feed_position == last_position)
          feed_first <= 1'b0;
      end
      if (emit && emit_position == 10'(CHAINS))
        step <= loop_even;
    end

  // seeds of the next segment's first chains, taken from this segment's output
  logic [24:0] even_seed [1 << SEED_BITS];
  logic [24:0] odd_seed [1 << SEED_BITS];

  always_ff @(posedge clk)
    if (emit && emit_position < 10'(SEEDS)) begin
      even_seed[emit_position[SEED_BITS-1:0]] <= loop_even;
      odd_seed[emit_position[SEED_BITS-1:0]] <= loop_odd;
    end

  // loop operands
  logic        seed_feed;
  logic        use_ratio;
  logic [24:0] even_ratio;
  logic [24:0] odd_ratio;
  logic [24:0] loop_even_a;
  logic [24:0] loop_odd_a;
  logic [24:0] loop_b;

  assign seed_feed = feed && feed_position < 10'(SEEDS);

  always_ff @(posedge clk) begin
    even_ratio <= even_ratio_rom[{inverse, length_index, feed_position[SEED_BITS-1:0]}];
    odd_ratio <= odd_ratio_rom[{inverse, length_index, feed_position[SEED_BITS-1:0]}];
    use_ratio <= seed_feed && !feed_first;

    if (seed_feed) begin
      loop_even_a <= feed_first ? R_MOD_P : even_seed[feed_position[SEED_BITS-1:0]];
      loop_odd_a <= feed_first ? R_MOD_P : odd_seed[feed_position[SEED_BITS-1:0]];
      loop_b <= R_MOD_P;
    end else begin
      loop_even_a <= loop_even;
      loop_odd_a <= loop_odd;
      // a held round multiplies by one. The step of a segment is its even
      // twiddle at beat CHAINS, used straight from the loop when first needed.
      if (!feed)
        loop_b <= R_MOD_P;
      else if (feed_position == 10'(SEEDS))
        loop_b <= loop_even;
      else
        loop_b <= step;
    end
  end

  mont_mul even_chain (
    .clk (clk),
    .a   (loop_even_a),
    .b   (use_ratio ? even_ratio : loop_b),
    .y   (loop_even)
  );

  mont_mul odd_chain (
    .clk (clk),
    .a   (loop_odd_a),
    .b   (use_ratio ? odd_ratio : loop_b),
    .y   (loop_odd)
  );

  // twiddle queue
  logic             accept;
  logic             twiddle_empty;
  logic [1:0][24:0] twiddle_head;

  assign twiddle_empty = twiddle_count == '0;

  lutram_fifo #(
    .WIDTH       (50),
    .DEPTH       (TWIDDLE_DEPTH),
    .ASYNC_RESET (1'b1)
  ) twiddles (
    .clk       (clk),
    .reset     (reset),
    .flush     (op_first_segment),
    .push      (emit),
    .push_data ({loop_odd, loop_even}),
    .pop       (accept && op == OP_TWIDDLE),
    .head      (twiddle_head),
    .count     (twiddle_count)
  );

  // operand select and flow control
  logic [RESULT_COUNT_BITS-1:0]  result_credit;
  logic                          open;
  logic [1:0][24:0]              multiplier;

  assign open = !reset && !op_first_segment
              && result_credit < RESULT_COUNT_BITS'(RESULT_DEPTH);

  always_comb
    case (op)
      OP_TWIDDLE: begin
        in_ready = open && !twiddle_empty;
        mul_ready = 1'b0;
        multiplier = twiddle_head;
      end
      OP_POINTWISE: begin
        in_ready = open && mul_valid;
        mul_ready = open && in_valid;
        multiplier = mul_data;
      end
      default: begin
        in_ready = open;
        mul_ready = 1'b0;
        multiplier = {R_MOD_P, R_MOD_P};
      end
    endcase

  assign accept = in_valid && in_ready;

  // products
  logic [1:0][24:0] product;

  for (genvar i = 0; i < 2; i++) begin : points
    mont_mul multiply (
      .clk (clk),
      .a   (in_data[i]),
      .b   (multiplier[i]),
      .y   (product[i])
    );
  end

  logic [MONT_LATENCY-1:0] flight_valid;
  logic [MONT_LATENCY-1:0] flight_last;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[MONT_LATENCY-2:0], accept};

  always_ff @(posedge clk)
    flight_last <= {flight_last[MONT_LATENCY-2:0], in_last};

  // result queue, with room reserved for every beat in flight
  logic [RESULT_COUNT_BITS-1:0] result_count;
  logic                         pop;

  assign pop = out_valid && out_ready;

  lutram_fifo #(
    .WIDTH       (51),
    .DEPTH       (RESULT_DEPTH),
    .ASYNC_RESET (1'b1)
  ) results (
    .clk       (clk),
    .reset     (reset),
    .flush     (1'b0),
    .push      (flight_valid[MONT_LATENCY-1]),
    .push_data ({flight_last[MONT_LATENCY-1], product}),
    .pop       (pop),
    .head      ({out_last, out_data}),
    .count     (result_count)
  );

  assign out_valid = result_count != '0;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      result_credit <= '0;
    else if (accept && !pop)
      result_credit <= result_credit + 1'b1;
    else if (pop && !accept)
      result_credit <= result_credit - 1'b1;

`ifndef SYNTHESIS
  always @(posedge clk or posedge reset)
    if (!reset && op_first_segment && op == OP_TWIDDLE)
      assert (op_log_length >= 5'd12 && op_log_length <= 5'd21 && op_log_segment <= 4'd11
              && (11'd1 << (op_log_segment - 4'd1)) >= 11'(SEEDS))
        else $error("drain_multiplier: twiddle pass with L = %0d, l = %0d", op_log_length, op_log_segment);
`endif

endmodule

`default_nettype wire
