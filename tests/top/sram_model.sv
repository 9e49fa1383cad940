`timescale 1ps / 1ps
`default_nettype none

// Words are kept in pages that exist only once a nonzero word has been written to them,
// and a bitmap records every address ever written, so an untouched device costs little.
// Icarus has no use for classes here, so its four-state runs keep a plain array.
`ifndef FOUR_STATE
class sram_page;
  logic [35:0]     data[1024];
  longint unsigned last_write[1024];
  bit              held_key[1024];
endclass
`endif

// Pipelined synchronous SRAM without turnaround cycles, 4M x 36. Address and control are
// taken at the rising edge k, read data is driven after edge k + 1 and write data is
// taken at edge k + 2.
module sram_model #(
  parameter string NAME = "sram"
) (
  input  wire        clk,
  input  wire [21:0] address,
  inout  wire [35:0] dq,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire        adv_ld_n,
  input  wire        oe_n
);
  localparam int WORDS = 1 << 22;

`ifdef FOUR_STATE
  logic [35:0] dense[WORDS];
`else
  sram_page pages[WORDS / 1024];
`endif
  logic [31:0] written[WORDS / 32];
  logic [31:0] wiped[WORDS / 32];

  initial
    foreach (written[i]) begin
      written[i] = '0;
      wiped[i] = '0;
    end

  // counters and check state
  int unsigned     errors = 0;
  bit              checks_enabled = 1'b0;
  longint unsigned edges = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned unwritten_reads = 0;
  longint unsigned parity_bad_writes = 0;
  longint unsigned conflicts = 0;

  // zeroization window: words written since the arm, and no nonzero write once forbidden
  bit              wipe_armed = 1'b0;
  bit              forbid_nonzero = 1'b0;
  longint unsigned wipe_start = 0;
  longint unsigned wipe_last_write = 0;
  longint unsigned wipe_nonzero_writes = 0;
  longint unsigned wipe_words = 0;
  longint unsigned wipe_complete_time = 0;

  // statistics window
  longint unsigned window_edges = 0;
  longint unsigned window_ops = 0;

  // parity fault injection on the next write into a range
  bit              fault_armed = 1'b0;
  logic [21:0]     fault_low;
  logic [21:0]     fault_high;
  int unsigned     fault_bit;
  longint unsigned fault_after;
  logic [21:0]     fault_address;
  longint unsigned fault_time = 0;

  // Parity faults on the bus: after the arm time and a number of skipped reads, the next
  // reads are driven with one data bit flipped, the first only where another read follows
  // at the next edge. The stored words stay good.
  int unsigned     read_fault_count = 0;
  int unsigned     read_fault_skip = 0;
  int unsigned     read_fault_bit;
  longint unsigned read_fault_after;
  longint unsigned read_fault_edges[$];
  longint unsigned read_fault_times[$];
  logic [21:0]     read_fault_addresses[$];

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] %s error: %s", $time, NAME, message);
  endfunction

  function automatic bit parity_good(input logic [35:0] word);
    for (int b = 0; b < 4; b++)
      if (^word[9*b +: 9] !== 1'b0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit was_written(input logic [21:0] a);
    return written[a[21:5]][a[4:0]];
  endfunction

  // Power-up contents of a word never written: fixed per address, with random parity, or
  // zero with +sram_zero, as after a wipe. +sram_preload leaves a previous block's key in
  // every word, nonzero and with good parity, as a card switched off before its wipe would.
  bit power_up_zero = 1'b0;
  bit power_up_key = 1'b0;

  initial begin
    power_up_zero = $test$plusargs("sram_zero");
    power_up_key |= $test$plusargs("sram_preload");
  end

  function automatic logic [35:0] key_pattern(input logic [21:0] a);
    logic [63:0] h = {42'h1B873593, a} * 64'hC2B2AE3D27D4EB4F;
    logic [35:0] word;
    for (int b = 0; b < 4; b++) begin
      word[9*b +: 8] = h[40 + 8*b +: 8] | 8'h01;
      word[9*b + 8] = ^word[9*b +: 8];
    end
    return word;
  endfunction

  function automatic logic [35:0] garbage(input logic [21:0] a);
    logic [63:0] h = {42'h2545F491, a} * 64'h9E3779B97F4A7C15;
    if (power_up_key)
      return key_pattern(a);
    return power_up_zero ? '0 : h[63:28];
  endfunction

`ifdef FOUR_STATE
  function automatic logic [35:0] peek(input logic [21:0] a);
    if (!was_written(a))
      return garbage(a);
    return dense[a];
  endfunction

  task automatic store(input logic [21:0] a, input logic [35:0] word);
    longint unsigned now = longint'($time);
    dense[a] = word;
    written[a[21:5]][a[4:0]] = 1'b1;
`else
  function automatic logic [35:0] peek(input logic [21:0] a);
    sram_page page = pages[a[21:10]];
    if (!was_written(a))
      return garbage(a);
    if (page == null)
      return '0;
    return page.data[a[9:0]];
  endfunction

  task automatic store(input logic [21:0] a, input logic [35:0] word);
    sram_page page = pages[a[21:10]];
    longint unsigned now = longint'($time);

    if (page == null && word != '0) begin
      page = new;
      foreach (page.data[i])
        page.data[i] = '0;
      pages[a[21:10]] = page;
    end
    if (page != null) begin
      page.data[a[9:0]] = word;
      page.last_write[a[9:0]] = now;
      if (word != '0)
        page.held_key[a[9:0]] = 1'b1;
    end
    written[a[21:5]][a[4:0]] = 1'b1;
`endif

    if (wipe_armed) begin
      if (!wiped[a[21:5]][a[4:0]]) begin
        wipe_words++;
        if (wipe_words == longint'(WORDS))
          wipe_complete_time = now;
      end
      wiped[a[21:5]][a[4:0]] = 1'b1;
      wipe_last_write = now;
      if (word != '0 && forbid_nonzero)
        wipe_nonzero_writes++;
    end
  endtask

  // testbench access
  function automatic void flip_bit(input logic [21:0] a, input int unsigned bit_index);
    logic [35:0] word = peek(a);
    word[bit_index] = !word[bit_index];
`ifdef FOUR_STATE
    dense[a] = word;
`else
    if (pages[a[21:10]] == null) begin
      sram_page page = new;
      foreach (page.data[i])
        page.data[i] = '0;
      pages[a[21:10]] = page;
    end
    pages[a[21:10]].data[a[9:0]] = word;
`endif
    written[a[21:5]][a[4:0]] = 1'b1;
    fault_address = a;
    fault_time = longint'($time);
  endfunction

  function automatic void arm_fault(input logic [21:0] low, input logic [21:0] high,
                                    input int unsigned bit_index, input longint unsigned after);
    fault_armed = 1'b1;
    fault_low = low;
    fault_high = high;
    fault_bit = bit_index;
    fault_after = after;
    fault_time = 0;
  endfunction

  function automatic void arm_read_fault(input int unsigned count, input int unsigned skip,
                                         input int unsigned bit_index, input longint unsigned after);
    read_fault_count = count;
    read_fault_skip = skip;
    read_fault_bit = bit_index;
    read_fault_after = after;
    read_fault_edges.delete();
    read_fault_times.delete();
    read_fault_addresses.delete();
  endfunction

  function automatic void arm_wipe_check();
    foreach (wiped[i])
      wiped[i] = '0;
    wipe_armed = 1'b1;
    forbid_nonzero = 1'b0;
    wipe_start = longint'($time);
    wipe_last_write = 0;
    wipe_nonzero_writes = 0;
    wipe_words = 0;
    wipe_complete_time = 0;
  endfunction

  function automatic longint unsigned wiped_words();
    longint unsigned count = 0;
    foreach (wiped[i])
      count += $countones(wiped[i]);
    return count;
  endfunction

  // Every word that ever held a nonzero value and now does not read as zero.
`ifdef FOUR_STATE
  function automatic longint unsigned key_words_left();
    longint unsigned count = 0;
    for (int a = 0; a < WORDS; a++)
      if (was_written(a) ? dense[a] != '0 : power_up_key)
        count++;
    return count;
  endfunction

  function automatic longint unsigned last_key_overwrite();
    return wipe_last_write;
  endfunction
`else
  function automatic longint unsigned key_words_left();
    longint unsigned count = 0;
    foreach (pages[p])
      if (pages[p] != null)
        foreach (pages[p].data[i])
          if (pages[p].data[i] != '0)
            count++;
    if (power_up_key)
      foreach (written[i])
        count += 32 - $countones(written[i]);
    return count;
  endfunction

  // The latest time at which a word that once held key was last written.
  function automatic longint unsigned last_key_overwrite();
    longint unsigned latest = 0;
    foreach (pages[p])
      if (pages[p] != null)
        foreach (pages[p].data[i])
          if (pages[p].held_key[i] && pages[p].last_write[i] > latest)
            latest = pages[p].last_write[i];
    return latest;
  endfunction
`endif

  function automatic void start_window();
    window_edges = 0;
    window_ops = 0;
  endfunction

  // pipeline
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [21:0] address;
  } operation_t;

  operation_t issued = '0;
  operation_t previous = '0;
  operation_t burst = '0;
  logic [35:0] drive_data = '0;
  logic        drive_enable = 1'b0;
  logic [35:0] pending_data;
  bit          pending = 1'b0;

  assign dq = (drive_enable && !oe_n) ? drive_data : 'z;

`ifndef FOUR_STATE
  // Undriven DQ read as zero, as with the pull-down of the card's pins.
  pulldown bus_pull[35:0] (dq);
`endif

  // Read data are driven from edge k + 1 and change 1 ns after the falling edge between
  // k + 1 and k + 2. That falling edge is the rising edge of clk_mem at which the card's
  // DQ input registers sample, so the change is held off it rather than left to the
  // simulator's event order. The drive ends at the falling edge after k + 2, stricter than
  // tCHZ at the start of a bus turn and equal to it at the end.
  always @(posedge clk) begin
    operation_t now_op;
    bit         will_drive;

    edges++;
    window_edges++;

    // the card must not drive what the device drives
    if (drive_enable && !oe_n) begin
`ifdef FOUR_STATE
      if (dq !== drive_data) begin
`else
      if (dq != drive_data) begin
`endif
        conflicts++;
        error($sformatf("DQ driven by both sides (read %h, driven %h)", dq, drive_data));
      end
    end

    // decode
    if (checks_enabled && (^{adv_ld_n, ce_n} === 1'bx))
      error($sformatf("control unknown at an edge (adv_ld_n %b, ce_n %b)", adv_ld_n, ce_n));
    now_op = '0;
    if (adv_ld_n === 1'b0) begin
      if (ce_n === 1'b0) begin
        if (checks_enabled && (^{we_n, address} === 1'bx))
          error($sformatf("we_n or address unknown in a cycle (we_n %b, address %h)", we_n, address));
        now_op.valid = 1'b1;
        now_op.write = (we_n === 1'b0);
        now_op.address = address;
      end
      burst = now_op;
    end else if (adv_ld_n === 1'b1 && burst.valid) begin
      burst.address[1:0] = burst.address[1:0] + 2'd1;
      now_op = burst;
    end
    if (now_op.valid) begin
      window_ops++;
      if (now_op.write)
        writes++;
      else
        reads++;
    end

    // write data of the operation two edges back
    if (previous.valid && previous.write) begin
`ifdef FOUR_STATE
      if (checks_enabled && (^dq === 1'bx))
        error($sformatf("write data unknown at %h (%h)", previous.address, dq));
`endif
      if (checks_enabled && !parity_good(dq)) begin
        parity_bad_writes++;
        error($sformatf("write with bad parity at %h (%h)", previous.address, dq));
      end
      if (forbid_nonzero && dq != '0 && checks_enabled)
        error($sformatf("nonzero write at %h during zeroization", previous.address));
      store(previous.address, dq);
      if (fault_armed && longint'($time) >= fault_after &&
          previous.address >= fault_low && previous.address <= fault_high) begin
        fault_armed = 1'b0;
        flip_bit(previous.address, fault_bit);
      end
    end

    // read of the operation one edge back
    will_drive = issued.valid && !issued.write;
    if (will_drive) begin
      if (!was_written(issued.address)) begin
        unwritten_reads++;
        if (unwritten_reads <= 4)
          $display("[%0t] %s: read of %h, never written", $time, NAME, issued.address);
      end
      pending_data = peek(issued.address);
      if (read_fault_count != 0 && longint'($time) >= read_fault_after) begin
        if (read_fault_skip != 0)
          read_fault_skip--;
        else if (read_fault_edges.size() != 0 || (now_op.valid && !now_op.write)) begin
          pending_data[read_fault_bit] = !pending_data[read_fault_bit];
          read_fault_edges.push_back(edges);
          read_fault_times.push_back(longint'($time));
          read_fault_addresses.push_back(issued.address);
          read_fault_count--;
        end
      end
      if (!drive_enable) begin
`ifdef FOUR_STATE
        if (!oe_n && dq !== 'z) begin
`else
        if (!oe_n && dq != '0) begin
`endif
          conflicts++;
          error($sformatf("DQ driven by the card as the device turns on (%h)", dq));
        end
        drive_enable <= 1'b1;
`ifdef FOUR_STATE
        drive_data <= 'x;
`else
        drive_data <= ~pending_data;
`endif
      end
    end
    pending = will_drive;

    previous = issued;
    issued = now_op;
  end

  // The delayed change has a process of its own, which wakes only when a read word is due,
  // so that no suspended process is resumed at every falling edge.
  logic [35:0] due_data;
  bit          due = 1'b0;

  always @(negedge clk)
    if (pending) begin
      due_data = pending_data;
      due = 1'b1;
    end else if (drive_enable)
      drive_enable <= 1'b0;

  always begin
    wait (due);
    due = 1'b0;
    #1000;
    drive_data <= due_data;
  end

endmodule

`default_nettype wire
