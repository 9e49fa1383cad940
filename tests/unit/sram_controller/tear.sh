#!/bin/bash
# usage: tear.sh <build directory> <ci | long | planted> [rtl directory]
set -u
out=$1
mode=$2
here=$(cd "$(dirname "$0")" && pwd)
rtl=${3:-$here/../../../rtl}
rtl=$(cd "$rtl" && pwd)
mkdir -p "$out"
cd "$out" || exit 1

port="$rtl/sram_port.sv $rtl/sram_wipe.sv $rtl/cdc_async_fifo.sv $rtl/cdc_fifo_flush.sv $rtl/cdc_sync.sv $rtl/reset_sync.sv"
pins="$rtl/sram_controller.sv $rtl/sram_pins.sv $rtl/sram_dq_pin.sv"
bench="$here/sram_model_pkg.sv $here/sram_tear_tb.sv $here/pipelined_sram.sv $here/ecp5_io_models.sv"
name=unit-sram-tear
[ "$mode" != ci ] && name=unit-sram-tear-$mode

if ! verilator --binary --timing -O3 -CFLAGS -O1 --x-assign fast --x-initial fast \
    -Wno-fatal -Wno-lint -Wno-style --top-module sram_tear_tb -j 2 --Mdir obj \
    -I"$here" $bench $pins $port > build.log 2>&1; then
  tail -20 build.log
  echo "$name: failed (testbench does not build)"
  exit 1
fi

status=0

# clk_core at 90, 120 and 60 MHz
if [ "$mode" = ci ] || [ "$mode" = long ]; then
  trials=150
  [ "$mode" = long ] && trials=2000
  for run in 1:5555 2:4166 3:8333; do
    IFS=: read -r seed half <<< "$run"
    log=tear_$seed.log
    timeout 900 obj/Vsram_tear_tb +seed=$seed +core_half=$half +trials=$trials > $log 2>&1
    grep -E "^(trials|commands|tears):|^  " $log | sed "s/^/seed $seed: /"
    if grep -q "^sram_tear_tb: passed" $log; then
      echo "seed $seed, core half period $half ps: passed"
    else
      grep -E "error|^sram_tear_tb" $log | head -12
      echo "seed $seed, core half period $half ps: failed"
      status=1
    fi
  done

# each planted fault must fail the run with its check's message
elif [ "$mode" = planted ]; then
  rm -f plant_*.log
  plants=(
    "1|3|key word kept by the SRAM model|it held key data"
    "2|3|key data torn into a command after the clear|after the clear was never commanded"
    "2|3|key data torn into a command after the clear|writes after the clear not done"
    "3|2|one written count of the wipe lost|wipe not done"
    "4|2|port closed after the clear|cmd_ready still low"
    "5|3|write torn into a read after the clear|without a read"
    "6|2|response data while zeroized|while zeroized"
    "7|2|key word left in the write buffer|words of the controller not zero"
    "8|5|discarded write put into the read register|taken while zeroized reached the device"
    "9|30|tracker looking for another word, wipe late|neither executed nor dropped"
    "10|20|tears not deposited|did not reach the command port"
    "10|20|tears not deposited|torn head entry was not taken"
    "10|20|tears not deposited|torn control registers were not taken"
    "10|20|tears not deposited|did not reach the core port"
    "12|3|port forgets its owed reads|reads not answered"
    "13|2|wipe_active held after the request|wipe_done or wipe_active high"
    "14|10|rsp_valid raised while the port drops|while dropping"
    "15|2|write of data that no command carried before zeroize|to 3ffc02 was never commanded"
    "16|2|no response after the clear|responses after the clear missing"
    "17|2|clk_mem reset cutting a write after the clear|cut after the clear"
    "18|1|testbench held past its time limit|time limit"
  )
  for entry in "${plants[@]}"; do
    IFS='|' read -r plant trials what message <<< "$entry"
    log=plant_$plant.log
    [ -f $log ] || timeout 300 obj/Vsram_tear_tb +seed=1 +trials=$trials +plant=$plant +show_errors=1000 > $log 2>&1
    if grep -q "^sram_tear_tb: passed" $log; then
      echo "plant $plant ($what): not caught"
      status=1
    elif grep -q "error.*$message" $log; then
      echo "plant $plant ($what): caught, $(grep -m1 "error.*$message" $log)"
    else
      echo "plant $plant ($what): failed without the message \"$message\""
      grep -m3 -E "error" $log
      status=1
    fi
  done
else
  echo "$name: failed (no mode $mode)"
  exit 1
fi

if [ $status = 0 ]; then echo "$name: passed"; else echo "$name: failed"; fi
exit $status
