`timescale 1ps/1ps
`default_nettype none

module cdc_tb #(
  parameter bit CLEARABLE = 1'b0
);

  localparam int WIDTH = 32;
  localparam int DEPTH_LOG2 = 4;

  int write_half_period = 4000;
  int read_half_period = 5550;
  int target_reads = 200000;
  int seed = 1;
  int short_gaps = 1;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_reset_raw = 1'b1;
  logic read_reset_raw = 1'b1;
  logic write_reset;
  logic read_reset;

  initial begin
    void'($value$plusargs("write_half=%d", write_half_period));
    void'($value$plusargs("read_half=%d", read_half_period));
    void'($value$plusargs("reads=%d", target_reads));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("short_gaps=%d", short_gaps));
    void'($urandom(seed));
  end

  initial begin
    #($urandom_range(0, 3000));
    forever #(write_half_period) write_clk = !write_clk;
  end

  initial begin
    #($urandom_range(0, 3000));
    forever #(read_half_period) read_clk = !read_clk;
  end

  reset_sync write_reset_sync (.clk(write_clk), .async_reset_in(write_reset_raw), .reset_out(write_reset));
  reset_sync read_reset_sync (.clk(read_clk), .async_reset_in(read_reset_raw), .reset_out(read_reset));

  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  cdc_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .CLEARABLE(CLEARABLE)) dut (
    .write_clk  (write_clk),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data (write_data),
    .read_clk   (read_clk),
    .read_reset (read_reset),
    .read_valid (read_valid),
    .read_ready (read_ready),
    .read_data  (read_data)
  );

  int errors = 0;
  int show_errors = 10;

  initial void'($value$plusargs("show_errors=%d", show_errors));

  task automatic error(input string message);
    errors++;
    if (errors <= show_errors)
      $display("%0t error: %s", $time, message);
  endtask

  // reset events
  longint reset_times[$];
  longint reset_ends[$];
  int resets_write = 0;
  int resets_read = 0;
  int resets_both = 0;
  bit traffic_done = 1'b0;

  function automatic int slow_period();
    return 2 * ((write_half_period > read_half_period) ? write_half_period : read_half_period);
  endfunction

  task automatic pulse_reset(input int which);
    longint width;
    width = $urandom_range(0, 3) == 0 ? longint'($urandom_range(200, 2000)) :
                                        longint'($urandom_range(1, 40)) * slow_period();
    reset_times.push_back($time);
    if (which == 0) begin
      write_reset_raw = 1'b1;
      #(width) write_reset_raw = 1'b0;
      reset_ends.push_back($time);
    end else if (which == 1) begin
      read_reset_raw = 1'b1;
      #(width) read_reset_raw = 1'b0;
      reset_ends.push_back($time);
    end else begin
      write_reset_raw = 1'b1;
      #($urandom_range(0, 4 * slow_period()));
      read_reset_raw = 1'b1;
      reset_times.push_back($time);
      #(width);
      if ($urandom_range(0, 1)) begin
        write_reset_raw = 1'b0;
        #($urandom_range(0, 4 * slow_period()));
        read_reset_raw = 1'b0;
      end else begin
        read_reset_raw = 1'b0;
        #($urandom_range(0, 4 * slow_period()));
        write_reset_raw = 1'b0;
      end
      reset_ends.push_back($time);
      reset_ends.push_back($time);
    end
  endtask

  // the release of the start-up reset, after which cdc_pulse may drop one event too
  longint start_release = 0;

  initial begin
    #(20 * slow_period());
    write_reset_raw = 1'b0;
    read_reset_raw = 1'b0;
    start_release = $time;
    while (!traffic_done) begin
      // mostly long gaps, sometimes a reset during the previous flush
      if ($urandom_range(0, 3) < short_gaps)
        #($urandom_range(1, 16 * slow_period()));
      else
        #($urandom_range(100, 3000) * slow_period());
      if (traffic_done)
        break;
      case ($urandom_range(0, 4))
        0, 1: begin pulse_reset(0); resets_write++; end
        2, 3: begin pulse_reset(1); resets_read++; end
        default: begin pulse_reset(2); resets_both++; end
      endcase
    end
  end

  // an entry may be lost if a reset came after it was written, or shortly before
  function automatic bit droppable(input longint written);
    longint window;
    window = 8 * slow_period();
    foreach (reset_times[i])
      if (reset_times[i] + window >= written)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit near_reset();
    return write_reset_raw || read_reset_raw || write_reset || read_reset ||
           (reset_times.size() > 0 && $time < reset_times[$] + 200 * slow_period());
  endfunction

  // writer
  typedef struct { logic [WIDTH-1:0] value; longint written; } entry_t;
  entry_t expected[$];
  logic [WIDTH-1:0] next_value = 1;
  int writes = 0;
  int write_ready_cycles = 0;

  always @(posedge write_clk) begin
    if (write_ready && write_reset)
      error("write_ready while the write side is in reset");
    if (write_ready)
      write_ready_cycles++;
    if (write_valid && write_ready) begin
      expected.push_back('{write_data, $time});
      writes++;
      next_value = next_value + 1;
      write_data <= next_value;
      write_valid <= !traffic_done && (near_reset() || ($urandom_range(0, 3) != 0));
    end else if (!write_valid) begin
      write_valid <= !traffic_done && (near_reset() || ($urandom_range(0, 3) != 0));
    end
  end

  // reader
  int reads = 0;
  int dropped = 0;

  always @(posedge read_clk) begin
    if (read_valid && read_reset)
      error("read_valid while the read side is in reset");
    if (read_valid && read_ready) begin
      reads++;
      while (expected.size() > 0 && expected[0].value != read_data) begin
        if (!droppable(expected[0].written))
          error($sformatf("entry %0d lost outside a reset (read %0d)", expected[0].value, read_data));
        void'(expected.pop_front());
        dropped++;
      end
      if (expected.size() == 0)
        error($sformatf("read %0d, which was never written or was already read", read_data));
      else
        void'(expected.pop_front());
    end
    read_ready <= near_reset() || traffic_done || ($urandom_range(0, 2) != 0);
  end

  // far-side reset blocks the port once it has crossed
  int write_blocked_count = 0;
  int read_blocked_count = 0;

  always @(posedge write_clk) begin
    write_blocked_count <= read_reset ? write_blocked_count + 1 : 0;
    if (write_ready && write_blocked_count >= 6)
      error("write_ready while the read side has been in reset for six write clocks");
  end

  always @(posedge read_clk) begin
    read_blocked_count <= write_reset ? read_blocked_count + 1 : 0;
    if (read_valid && read_blocked_count >= 6)
      error("read_valid while the write side has been in reset for six read clocks");
  end

  // both resets released, the write port must open
  int resume_count = 0;
  int resume_worst = 0;
  int resumes = 0;
  bit resuming = 1'b0;

  always @(posedge write_clk) begin
    if (write_reset || read_reset) begin
      resuming <= 1'b1;
      resume_count <= 0;
    end else if (resuming) begin
      resume_count <= resume_count + 1;
      if (write_ready) begin
        resuming <= 1'b0;
        resumes++;
        if (resume_count > resume_worst)
          resume_worst <= resume_count;
      end else if (resume_count > 64) begin
        error("write port still closed 64 clocks after both resets were released");
        resuming <= 1'b0;
      end
    end
  end

  // pulse crossing
  logic source_pulse = 1'b0;
  logic dest_pulse;
  int pulses_sent = 0;
  int pulses_received = 0;
  int pulses_lost = 0;
  int pulse_gap = 0;
  longint pulse_times[$];

  cdc_pulse pulse_dut (
    .source_clk  (write_clk),
    .source_reset(write_reset),
    .source_pulse(source_pulse),
    .dest_clk    (read_clk),
    .dest_reset  (read_reset),
    .dest_pulse  (dest_pulse)
  );

  function automatic bit reset_near(input longint at);
    if (at <= start_release + 8 * slow_period())
      return 1'b1;
    foreach (reset_times[i])
      if (reset_times[i] <= at + 8 * slow_period() &&
          (i >= reset_ends.size() || reset_ends[i] + 8 * slow_period() >= at))
        return 1'b1;
    return 1'b0;
  endfunction

  // +close_pulses offers two events in consecutive source clocks once, away from resets,
  // which cdc_pulse's simulation check must report
  bit close_pulses = 1'b0;
  int close_state = 0;

  initial close_pulses = $test$plusargs("close_pulses") != 0;

  always @(posedge write_clk) begin
    if (source_pulse && !write_reset) begin
      pulses_sent++;
      pulse_times.push_back($time);
    end
    pulse_gap <= source_pulse ? 0 : pulse_gap + 1;
    if (close_state == 1) begin
      source_pulse <= 1'b1;
      close_state <= 2;
    end else if (close_pulses && close_state == 0 && start_release != 0 &&
                 $time > start_release + 40 * slow_period() && !near_reset() && !source_pulse &&
                 pulse_gap * write_half_period >= 4 * slow_period()) begin
      source_pulse <= 1'b1;
      close_state <= 1;
    end else begin
      source_pulse <= !source_pulse && pulse_gap * write_half_period >= 4 * slow_period() &&
                      $urandom_range(0, 3) == 0;
    end
  end

  // each dest_pulse matches the oldest event sent within the crossing latency
  task automatic expire_pulses(input longint now);
    longint latency;
    latency = 8 * read_half_period + 4 * write_half_period;
    while (pulse_times.size() > 0 && pulse_times[0] + latency < now) begin
      if (!reset_near(pulse_times[0]))
        error("source event lost outside a reset");
      void'(pulse_times.pop_front());
      pulses_lost++;
    end
  endtask

  always @(posedge read_clk) begin
    expire_pulses($time);
    if (dest_pulse) begin
      pulses_received++;
      if (pulse_times.size() == 0)
        error("dest_pulse without a source event");
      else
        void'(pulse_times.pop_front());
    end
  end

  // run and report

  initial begin
    longint deadline;
    deadline = longint'(target_reads) * 40 * slow_period();
    wait (reads >= target_reads || $time > deadline);
    traffic_done = 1'b1;
    #(200 * slow_period());
    if (reads < target_reads)
      error($sformatf("only %0d of %0d reads before the time limit", reads, target_reads));
    foreach (expected[i])
      if (!droppable(expected[i].written))
        error($sformatf("entry %0d never read", expected[i].value));
    expire_pulses($time);
    $display("writes %0d reads %0d dropped %0d write_ready %0d", writes, reads, dropped, write_ready_cycles);
    $display("resets write %0d read %0d both %0d, resumes %0d, worst resume %0d write clocks",
             resets_write, resets_read, resets_both, resumes, resume_worst);
    $display("pulses sent %0d received %0d lost in resets %0d", pulses_sent, pulses_received, pulses_lost);
    if (errors == 0)
      $display("cdc_tb: passed");
    else
      $display("cdc_tb: failed (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
