`timescale 1ps/1ps
`default_nettype none

module cdc_clear_tb;

  localparam int WIDTH = 34;
  localparam int DEPTH_LOG2 = 4;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  int write_half_period = 4000;
  int read_half_period = 5555;
  int seed = 1;

  initial begin
    void'($value$plusargs("write_half=%d", write_half_period));
    void'($value$plusargs("read_half=%d", read_half_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // the write clock can be stopped in either level
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  bit   write_running = 1'b1;

  initial begin
    #($urandom_range(0, 3000));
    forever begin
      #(write_half_period);
      if (write_running)
        write_clk = !write_clk;
    end
  end

  initial begin
    #($urandom_range(0, 3000));
    forever #(read_half_period) read_clk = !read_clk;
  end

  logic write_reset_raw = 1'b1;
  logic read_reset_raw = 1'b1;
  logic write_reset;
  logic read_reset;

  reset_sync write_reset_sync (.clk(write_clk), .async_reset_in(write_reset_raw), .reset_out(write_reset));
  reset_sync read_reset_sync (.clk(read_clk), .async_reset_in(read_reset_raw), .reset_out(read_reset));

  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             clear = 1'b0;

  cdc_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .CLEARABLE(1'b1)) dut (
    .write_clk    (write_clk),
    .write_reset  (write_reset),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_reset   (read_reset),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_data    (read_data),
    .storage_clear(clear)
  );

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t error: %s", $time, message);
  endtask

  function automatic int words_nonzero();
    int count = 0;
    for (int i = 0; i < DEPTH; i++)
      if (dut.clearable.storage[i] != '0)
        count++;
    return count;
  endfunction

  function automatic logic [WIDTH-1:0] pattern(input int i);
    return {2'b11, 32'hA5C3_0000 | 32'(i + 1)} ^ {2'b00, $urandom} | WIDTH'(1);
  endfunction

  // The testbench drives and samples on the falling edges. The ports are registered
  // on the rising edge, so what is seen at a falling edge is what the next rising
  // edge takes.
  task automatic write_word(input logic [WIDTH-1:0] value);
    bit taken;
    @(negedge write_clk);
    write_valid = 1'b1;
    write_data = value;
    do begin
      taken = write_ready;
      @(negedge write_clk);
    end while (!taken);
    write_valid = 1'b0;
  endtask

  task automatic read_word(output logic [WIDTH-1:0] value);
    bit taken;
    @(negedge read_clk);
    read_ready = 1'b1;
    do begin
      taken = read_valid;
      value = read_data;
      @(negedge read_clk);
    end while (!taken);
    read_ready = 1'b0;
  endtask

  logic [WIDTH-1:0] written [$];
  logic [WIDTH-1:0] value;
  int fire_edges [$];
  int lost_words;
  int zero_reads;
  int cleared;

  initial begin
    repeat (20) @(posedge read_clk);
    write_reset_raw = 1'b0;
    read_reset_raw = 1'b0;
    repeat (80) @(posedge read_clk);

    // traffic through the flip-flop storage
    for (int i = 0; i < 3 * DEPTH; i++) begin
      written.push_back(pattern(i));
      fork
        write_word(written[$]);
        read_word(value);
      join
      if (value !== written[i])
        error($sformatf("word %0d read %h, written %h", i, value, written[i]));
    end

    // fill every word, then stop the write clock in a random level
    for (int i = 0; i < DEPTH; i++)
      write_word(pattern(i));
    repeat (8) @(posedge read_clk);
    if (write_ready)
      error("write_ready with every word full");
    if (words_nonzero() != DEPTH)
      error($sformatf("%0d of %0d words hold data before the clear", words_nonzero(), DEPTH));
    if (read_data == '0)
      error("read register empty before the clear");
    #($urandom_range(0, 2 * write_half_period));
    write_running = 1'b0;
    #(10 * write_half_period);

    // clear while the write clock is stopped
    clear = 1'b1;
    #1000;
    cleared = DEPTH - words_nonzero();
    if (words_nonzero() != 0)
      error($sformatf("%0d of %0d words not cleared with the write clock stopped", words_nonzero(), DEPTH));
    if (dut.clearable.staged_data != '0)
      error("staging register not cleared with the write clock stopped");
    repeat (2) @(posedge read_clk);
    if (read_data != '0)
      error($sformatf("read register holds %h after the clear", read_data));

    // the entries present at the clear read as zero
    zero_reads = 0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word(value);
      if (value != '0)
        error($sformatf("entry %0d read %h after the clear", i, value));
      else
        zero_reads++;
    end

    // release while stopped, then restart with a write offered on every edge: the
    // words of the first three rising edges are lost to the clear, later ones are kept
    clear = 1'b0;
    #(4 * write_half_period);
    written.delete();
    fire_edges.delete();
    write_valid = 1'b1;
    write_data = pattern(100);
    write_running = 1'b1;
    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      if (write_ready) begin
        written.push_back(write_data);
        fire_edges.push_back(edge_count);
      end
      @(posedge write_clk);
      @(negedge write_clk);
      write_data = pattern(101 + edge_count);
    end
    write_valid = 1'b0;
    if (written.size() < 8)
      error($sformatf("only %0d words taken in 12 write clocks after the release", written.size()));
    lost_words = 0;
    foreach (written[i]) begin
      read_word(value);
      if (fire_edges[i] <= 3 && value != '0)
        error($sformatf("word of write edge %0d read %h, written while the clear was held", fire_edges[i], value));
      if (fire_edges[i] <= 3)
        lost_words++;
      if (fire_edges[i] > 3 && value !== written[i])
        error($sformatf("word of write edge %0d read %h, written %h", fire_edges[i], value, written[i]));
    end

    // a clear while both clocks run clears every word
    for (int i = 0; i < DEPTH; i++)
      write_word(pattern(300 + i));
    #($urandom_range(100, 2 * write_half_period - 100));
    clear = 1'b1;
    #1;
    if (words_nonzero() != 0 || dut.clearable.staged_data != '0)
      error($sformatf("%0d words not cleared with the write clock running", words_nonzero()));
    repeat (4) @(posedge write_clk);
    clear = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word(value);
      if (value != '0)
        error($sformatf("entry %0d read %h after a clear with the clocks running", i, value));
    end
    repeat (4) @(posedge write_clk);

    // normal traffic again
    written.delete();
    for (int i = 0; i < 2 * DEPTH; i++) begin
      written.push_back(pattern(200 + i));
      fork
        write_word(written[$]);
        read_word(value);
      join
      if (value !== written[i])
        error($sformatf("after the clear, word %0d read %h, written %h", i, value, written[i]));
    end

    $display("cleared words %0d of %0d, zero entries read %0d, words lost after the release %0d",
             cleared, DEPTH, zero_reads, lost_words);
    if (errors == 0)
      $display("cdc_clear_tb: passed");
    else
      $display("cdc_clear_tb: failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("cdc_clear_tb: failed (time limit)");
    $finish;
  end

endmodule

`default_nettype wire
