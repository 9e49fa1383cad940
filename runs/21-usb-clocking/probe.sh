#!/bin/sh
set -e
here=$(dirname "$0")
out=${1:-build/usb-clocking}
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
ul='-DUSB_PLL_BEL="X1/Y4/EHXPLL_UL" -DMEM_PLL_BEL="X125/Y4/EHXPLL_UR" -DCORE_PLL_BEL="X2/Y94/EHXPLL_LL"'

mkdir -p "$out"
grep -E '"(usb|clk_ref|led)' constraints/card.lpf > "$out/probe.lpf"

run() {
  name=$1
  shift
  mkdir -p "$out/$name"
  eval TMPDIR=/tmp yosys -q -l "$out/$name/synth.log" -p "'read_slang $* -v $cells -v flow/ecp5_io_cells.v \
    $here/usb_pll_probe.sv --top usb_pll_probe; synth_ecp5 -nowidelut -top usb_pll_probe -json $out/$name/probe.json'"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$name/probe.json" --lpf "$out/probe.lpf" \
    --placer static --seed 1 --report "$out/$name/report.json" --sdf "$out/$name/probe.sdf" \
    --textcfg "$out/$name/probe.config" --write "$out/$name/routed.json" \
    --post-route "$here/route_trace.py" --log "$out/$name/pnr.log" > "$out/$name/trace.txt" 2> /dev/null
  echo "$name: routed"
}

run direct-127 -DDIRECT -DCAPTURE_TAPS=127 '-DMEM_PLL_BEL="X1/Y4/EHXPLL_UL"' '-DCORE_PLL_BEL="X2/Y94/EHXPLL_LL"'
run free-placement -DCAPTURE_TAPS=127
run fabric-feedback $ul -DCAPTURE_TAPS=127
run internal-feedback $ul -DINTERNAL_FEEDBACK -DCAPTURE_TAPS=127
run user-feedback $ul -DNETWORK_FEEDBACK -DUSER_FEEDBACK -DCAPTURE_TAPS=127
run network-127 $ul -DNETWORK_FEEDBACK -DCAPTURE_TAPS=127
run network-shift-106 $ul -DSHIFTED_NETWORK -DSHIFT_CPHASE=13 -DSHIFT_FPHASE=3 -DCAPTURE_TAPS=106
run pin-load $ul -DNETWORK_FEEDBACK -DCAPTURE_TAPS=127 -DPIN_LOAD
run reference-network $ul -DNETWORK_FEEDBACK -DCAPTURE_TAPS=127 -DREFERENCE_NETWORK

for seed in 2 3; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/network-127/probe.json" --lpf "$out/probe.lpf" \
    --placer static --seed $seed --textcfg "$out/network-127/seed$seed.config" \
    --post-route "$here/route_trace.py" --log "$out/network-127/seed$seed.log" > "$out/network-127/seed$seed.trace" 2> /dev/null
  echo "network-127 seed $seed: routed"
done
