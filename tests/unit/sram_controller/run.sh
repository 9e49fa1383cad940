#!/bin/bash
# usage: run.sh <build directory> [phases] [rtl directory]
set -u
out=$1
phases=${2:-63}
here=$(cd "$(dirname "$0")" && pwd)
rtl=${3:-$here/../../../rtl}
rtl=$(cd "$rtl" && pwd)
mkdir -p "$out"
cd "$out" || exit 1
status=0

port="$rtl/sram_port.sv $rtl/sram_wipe.sv $rtl/cdc_async_fifo.sv $rtl/cdc_fifo_flush.sv $rtl/cdc_sync.sv $rtl/reset_sync.sv"
pins="$rtl/sram_controller.sv $rtl/sram_pins.sv $rtl/sram_dq_pin.sv"
bench="$here/sram_model_pkg.sv $here/sram_controller_tb.sv $here/pipelined_sram.sv $here/ecp5_io_models.sv"

if verilator --lint-only -Wall --top-module sram_port $port > lint.log 2>&1; then
  echo "lint of sram_port: clean"
else
  grep -E "^%" lint.log | head -20
  echo "lint of sram_port: warnings"
  status=1
fi

if ! verilator --binary --timing -O3 -CFLAGS -O2 --x-assign fast --x-initial fast \
    -Wno-fatal -Wno-lint -Wno-style --top-module sram_controller_tb -j 2 --Mdir obj \
    -I"$here" $bench $pins $port > build.log 2>&1; then
  tail -20 build.log
  echo "unit-sram: failed (testbench does not build)"
  exit 1
fi

# clk_core at 90 MHz with every phase, then at 60 and 120 MHz without the long wipes
runs="1:5555:$phases 2:8333:$((phases & 51)) 3:4166:$((phases & 51))"
for run in $runs; do
  IFS=: read -r seed half selected <<< "$run"
  [ "$selected" = 0 ] && continue
  log=run_$seed.log
  timeout 600 obj/Vsram_controller_tb +seed=$seed +core_half=$half +phases=$selected \
    +commands=20000 +resets=16 > $log 2>&1
  grep -E "stream|resets:|wipe from|zeroize with|zeroize stores|commands:|parity:|sram:" $log | sed "s/^/seed $seed: /"
  if grep -q "^sram_controller_tb: passed" $log; then
    echo "seed $seed, core half period $half ps: passed"
  else
    grep -E "error|^sram_controller_tb" $log | head -12
    echo "seed $seed, core half period $half ps: failed"
    status=1
  fi
done

if [ $status = 0 ]; then echo "unit-sram: passed"; else echo "unit-sram: failed"; fi
exit $status
