#!/bin/bash
# usage: run.sh <build directory>
set -u
out=$1
rtl=$(cd "$(dirname "$0")/../../../rtl" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
cd "$out" || exit 1

options="--binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cdc_tb -j 2"
primitives="$rtl/cdc_fifo_flush.sv $rtl/reset_sync.sv"
status=0
note() { echo "$*"; }
miss() { echo "$*"; status=1; }

# mutants of the design for the self-check
mkdir -p mutant_stale mutant_pulse mutant_clear mutant_release
sed 's/^  assign request = pending && !draining;$/  assign request = pending;/' \
  "$rtl/cdc_fifo_flush.sv" > mutant_stale/cdc_fifo_flush.sv
sed "s/^    if (source_pulse && source_open)\$/    if (source_reset) source_toggle <= 1'b0; else if (source_pulse)/" \
  "$rtl/cdc_pulse.sv" > mutant_pulse/cdc_pulse.sv
sed 's/\.async_reset_in(storage_clear)/.async_reset_in(1'"'"'b0)/' \
  "$rtl/cdc_async_fifo.sv" > mutant_clear/cdc_async_fifo.sv
sed 's/posedge storage_held) begin$/posedge storage_clear) begin/; s/^      if (storage_held) begin$/      if (storage_clear) begin/' \
  "$rtl/cdc_async_fifo.sv" > mutant_release/cdc_async_fifo.sv
cmp -s "$rtl/cdc_fifo_flush.sv" mutant_stale/cdc_fifo_flush.sv && miss "stale acknowledge mutant not planted"
cmp -s "$rtl/cdc_async_fifo.sv" mutant_clear/cdc_async_fifo.sv && miss "clear mutant not planted"
[ "$(diff "$rtl/cdc_async_fifo.sv" mutant_release/cdc_async_fifo.sv | grep -c '^>')" = 2 ] || \
  miss "unsynchronized release mutant not planted"
cmp -s "$rtl/cdc_pulse.sv" mutant_pulse/cdc_pulse.sv && miss "pulse reset mutant not planted"

build() {
  local name=$1; shift
  verilator $options --Mdir "obj_$name" "$@" > "build_$name.log" 2>&1 || { miss "build $name failed"; return 1; }
}

build real "$here/cdc_tb.sv" "$rtl/cdc_sync.sv" "$rtl/cdc_async_fifo.sv" "$rtl/cdc_pulse.sv" $primitives
build model "$here/cdc_tb.sv" "$here/cdc_sync_model.sv" "$rtl/cdc_async_fifo.sv" "$rtl/cdc_pulse.sv" $primitives
build local -DCDC_FIFO_LOCAL_RESET_ONLY "$here/cdc_tb.sv" "$rtl/cdc_sync.sv" "$rtl/cdc_async_fifo.sv" \
  "$rtl/cdc_pulse.sv" "$rtl/reset_sync.sv"
build stale "$here/cdc_tb.sv" "$here/cdc_sync_model.sv" "$rtl/cdc_async_fifo.sv" "$rtl/cdc_pulse.sv" \
  mutant_stale/cdc_fifo_flush.sv "$rtl/reset_sync.sv"
build pulse "$here/cdc_tb.sv" "$rtl/cdc_sync.sv" "$rtl/cdc_async_fifo.sv" mutant_pulse/cdc_pulse.sv $primitives
build clearable -GCLEARABLE=1 "$here/cdc_tb.sv" "$rtl/cdc_sync.sv" "$rtl/cdc_async_fifo.sv" "$rtl/cdc_pulse.sv" \
  $primitives
options="${options/--top-module cdc_tb/--top-module cdc_clear_tb}"
build clear "$here/cdc_clear_tb.sv" "$rtl/cdc_sync.sv" "$rtl/cdc_async_fifo.sv" $primitives
build clear_cut "$here/cdc_clear_tb.sv" "$rtl/cdc_sync.sv" mutant_clear/cdc_async_fifo.sv $primitives
build clear_release "$here/cdc_clear_tb.sv" "$rtl/cdc_sync.sv" mutant_release/cdc_async_fifo.sv $primitives

# half periods in ps: 125/90 MHz both ways, then 3.4 to 1 both ways
clocks="4000:5555 5555:4000 2000:6800 6800:2000"

run() {
  local name=$1 log=$2; shift 2
  local top=cdc_tb
  case $name in clear|clear_cut|clear_release) top=cdc_clear_tb ;; esac
  timeout 300 "obj_$name/V$top" "$@" > "$log" 2>&1
  grep -q "^$top: passed" "$log"
}

seed=1
for pair in $clocks; do
  w=${pair%:*}; r=${pair#*:}
  for name in real model; do
    log=run_${name}_${w}_${r}.log
    if run $name $log +seed=$seed +write_half=$w +read_half=$r +reads=100000; then
      note "$name $w/$r ps: $(grep -E '^resets' $log)"
    else
      miss "$name $w/$r ps: $(grep -E '^cdc_tb' $log)"
    fi
    log=storm_${name}_${w}_${r}.log
    if run $name $log +seed=$seed +write_half=$w +read_half=$r +reads=4000 +short_gaps=4; then
      note "$name $w/$r ps, reset storm: $(grep -E '^resets' $log)"
    else
      miss "$name $w/$r ps, reset storm: $(grep -E '^cdc_tb' $log)"
    fi
    seed=$((seed + 1))
  done
  log=run_clearable_${w}_${r}.log
  if run clearable $log +seed=$seed +write_half=$w +read_half=$r +reads=100000; then
    note "clearable $w/$r ps: $(grep -E '^resets' $log)"
  else
    miss "clearable $w/$r ps: $(grep -E '^cdc_tb' $log)"
  fi
  log=clear_${w}_${r}.log
  if run clear $log +seed=$seed +write_half=$w +read_half=$r; then
    note "clear $w/$r ps: $(grep -E '^cleared' $log)"
  else
    miss "clear $w/$r ps: $(grep -E '^cdc_clear_tb|error' $log | head -5)"
  fi
done

# each mutant must be caught in at least one of these runs
for name in local stale pulse; do
  caught=0
  for pair in $clocks; do
    w=${pair%:*}; r=${pair#*:}
    run $name mutant_${name}_${w}_${r}.log +seed=7 +write_half=$w +read_half=$r +reads=4000 +short_gaps=4 || caught=1
  done
  if [ $caught = 1 ]; then note "mutant $name caught"; else miss "mutant $name not caught"; fi
done

# Two events one source clock apart must be reported by cdc_pulse's own check wherever
# that clock is shorter than the three destination periods the toggle needs, and must
# otherwise pass unreported (6800/2000 ps).
for pair in $clocks; do
  w=${pair%:*}; r=${pair#*:}
  log=close_pulses_${w}_${r}.log
  run real $log +seed=7 +write_half=$w +read_half=$r +reads=4000 +close_pulses
  passed=$?
  reported=1
  grep -q 'source pulse before the previous event reached dest_clk' $log || reported=0
  if [ $w -lt $((3 * r)) ]; then
    if [ $reported = 1 ] && [ $passed != 0 ]; then
      note "close pulses $w/$r ps: reported"
    else
      miss "close pulses $w/$r ps: not reported"
    fi
  elif [ $reported = 0 ] && [ $passed = 0 ]; then
    note "close pulses $w/$r ps: carried, not reported"
  else
    miss "close pulses $w/$r ps: $(grep -E '^cdc_tb|cdc_pulse' $log | head -2)"
  fi
done

# the clear left unconnected, and the clear released without write_clk, must each fail
# every clock pair
for name in clear_cut clear_release; do
  caught=0
  for pair in $clocks; do
    w=${pair%:*}; r=${pair#*:}
    run $name mutant_${name}_${w}_${r}.log +seed=7 +write_half=$w +read_half=$r || caught=$((caught + 1))
  done
  if [ $caught = 4 ]; then note "mutant $name caught"; else miss "mutant $name caught in $caught of 4 clock pairs"; fi
done

if [ $status = 0 ]; then echo "unit-cdc: passed"; else echo "unit-cdc: failed"; fi
exit $status
