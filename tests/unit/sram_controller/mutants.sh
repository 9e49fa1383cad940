#!/bin/bash
# Each mutant is a copy of the RTL with one planted fault. The testbench must fail on it
# in the phases that cover the fault.
# usage: mutants.sh <build directory>
set -u
out=$1
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
mkdir -p "$out"
status=0

# name, phases, file, sed expression
# The command FIFO's walk clears what the fillers clear, so the fillers' row plants both.
mutants=(
  "progress_at_issue|8|sram_port.sv|s/^  assign wipe_written = stage_wipe\[3\];/  assign wipe_written = iss_valid \&\& iss_wipe;/"
  "no_turnaround_idle|1|sram_port.sv|s/ \&\& !after_write;/;/"
  "parity_unchecked|1|sram_port.sv|s/{parity_bad(skid_word), /{1'b0, /"
  "capture_on_falling_edge|1|sram_dq_pin.sv|/^  DELAYG/,/capture_register <= 1'b0;/s/posedge clk or/negedge clk or/"
  "capture_stage_kept|1|sram_port.sv|s/^  logic \[35:0\] s1_word;/&\n  logic [35:0] capture_word;/;s/^    s1_word <= s0_zero .*/&\n    capture_word <= pin_read_data;/;s/^      skid\[skid_write_pointer\[2:0\]\] <= pin_read_data;/      skid[skid_write_pointer[2:0]] <= capture_word;/"
  "hazard_ignored|1|sram_port.sv|s/^  assign hazard = queue_hazard\[0\] \&\& !buffer_empty;/  assign hazard = 1'b0;/"
  "core_reset_keeps_commands|2|sram_port.sv|s/\.async_reset_in(reset_core || reset_mem),/.async_reset_in(reset_mem),/"
  "zeroize_reads_unanswered|16|sram_port.sv|s/^  assign rsp_valid = discarding ? reads_owed != '0 \&\& memory_open \&\& !memory_reset_core \&\& !dropping :/  assign rsp_valid =/"
  "zeroize_commands_executed|16|sram_port.sv|s/^  assign command_push = discarding ? zeroize_core : /  assign command_push = /;s/^  assign command_entry = discarding ? '0 : /  assign command_entry = /"
  "zeroize_takes_in_memory_reset|16|sram_port.sv|s/^  assign cmd_ready = !dropping \&\& (discarding ? zeroize_core \&\& memory_open \&\& !memory_reset_core :/  assign cmd_ready = (discarding ? zeroize_core :/"
  "command_fillers_missing|32|sram_port.sv|s/^  assign command_push = discarding ? zeroize_core : /  assign command_push = !discarding \&\& /;s/\.CLEAR_WALK(1'b1)/.CLEAR_WALK(1'b0)/"
  "write_buffer_walk_missing|32|sram_port.sv|s/^  assign buffer_clear = wipe_active || memory_stopped;/  assign buffer_clear = 1'b0;/"
  "queue_clear_missing|32|sram_port.sv|s/queue_command\[i\] <= '0;/queue_command[i] <= queue_command[i];/;s/incoming <= '0;/incoming <= incoming;/"
  "response_clear_missing|32|sram_port.sv|s/^  assign skid_clear = zeroize_mem .*/  assign skid_clear = 1'b0;/;s/^  assign response_filler = zeroize_mem .*/  assign response_filler = 1'b0;/"
  "fifo_clears_missing|32|sram_port.sv|s/\.storage_clear(zeroize_core)/.storage_clear(1'b0)/"
  "command_walk_missing|32|sram_port.sv|s/\.CLEAR_WALK(1'b1)/.CLEAR_WALK(1'b0)/"
  "command_read_clear_missing|32|sram_port.sv|s/\.CLEAR_READ_DATA(1'b1)/.CLEAR_READ_DATA(1'b0)/"
  "response_fifo_clear_missing|32|sram_port.sv|/response_fifo (/,/^  );/s/\.storage_clear(zeroize_core)/.storage_clear(1'b0)/"
)

for entry in "${mutants[@]}"; do
  IFS='|' read -r name phases file expression <<< "$entry"
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$rtl"/*.sv "$work/rtl/"
  sed -i "$expression" "$work/rtl/$file"
  if cmp -s "$rtl/$file" "$work/rtl/$file"; then
    echo "$name: not planted"
    status=1
    continue
  fi
  if "$here/run.sh" "$work/build" "$phases" "$work/rtl" > "$work/run.log" 2>&1; then
    echo "$name: not caught"
    status=1
  else
    echo "$name: caught, $(grep -m1 -E "error" "$work/build"/run_1.log | sed 's/^[0-9]* //')"
  fi
done

if [ $status = 0 ]; then echo "unit-sram-mutants: passed"; else echo "unit-sram-mutants: failed"; fi
exit $status
