# Placement regions: every clock and hold on all four seeds

The RTL is that of release 1.0 (8d5649a; rtl/ and constraints/ unchanged since). The flow
gains a nextpnr pre-place script, `flow/regions.py`, passed by `make pnr` with
`--pre-place`. Each run below is `make release-flow` in a separate checkout of 0b75f04 with
the script, on the synthesized netlist of run record 14 (its synth stage was kept because
its inputs have the same content), four seeds side by side beside the thirty-block run.

| Run | Regions | Result |
|---|---|---|
| 1 (02:20, 1,600 s) | SRAM command reset synchronizers | every clock met on all four seeds; hold missed on seed 4 by 150 ps (4 violations); crossings and I/O paths met on all four |
| 2 (03:10, stopped) | run 1 plus the port B receive clock divider in one tile (x 124, y 47) | seed 4 alone first: every clock and hold met; in the four-seed run seed 1 stayed in the placer's strict legalisation for 25 minutes and was stopped |
| 3 (03:40, 2,318 s) | run 1 plus the divider in x 122 to 124, y 45 to 49 | release-flow passed: every clock, hold, crossing and I/O path met on all four seeds |
| 4 (04:24, 2,549 s) | as run 3, clean checkout of 631db10 | the same figures |

## Run 1: the command reset synchronizers

Without regions, both controllers' command reset synchronizers take their asynchronous
input from one LUT (`sram0.port.command_reset_sync.async_reset_in_LUT4_Z` drives both), and the placer put SRAM controller 0's synchronizer at x 97 to 109
on seeds 1 and 3 of 8d5649a, beside controller 1's. Seed 3 missed clk_mem at 122.29 MHz
on the path from it to controller 0's command FIFO at x 18 (run record 14). The script
keeps each controller's three flip-flops in a region beside it (x 2 to 20, y 14 to 56 and
x 96 to 118, y 6 to 42).

```
seed  clk_mem      clk_core     hold worst
1     143.18 MHz   95.84 MHz    +203 ps
2     156.67 MHz   95.14 MHz    +317 ps
3     137.23 MHz  100.12 MHz    +233 ps
4     150.90 MHz  101.48 MHz    -150 ps  check_hold: failed (4 violations)
```

Seed 4's hold misses:

```
      -150 ps  rx_b_divider_TRELLIS_FF_Q_1/DI  (clock rgmii_b_rxc$tr_io/O)
      -150 ps  rx_b_divider_TRELLIS_FF_Q_2/DI  (clock rgmii_b_rxc$tr_io/O)
       167 ps  rx_b_divider_TRELLIS_FF_Q/DI  (clock rgmii_b_rxc$tr_io/O)
```

rgmii_b_rxc drives only the divider of the lost-clock monitor (three flip-flops and the
activity bit) and was not promoted to a global clock. The placer put the divider at x 94
to 95, y 16, about 30 tiles from the clock's pin (X126/Y47), and the local clock routing
gave two adjacent tiles 150 ps more skew than the data path between them. On 8d5649a seed 4
held by +45 ps, the smallest hold margin of the four.

## Run 2: the divider in one tile

The script then also kept the divider's eight cells (its flip-flops, its incrementer LUTs
and the activity bit) in tile x 124, y 47. Seed 4 alone met every clock (clk_mem 152.72 MHz,
clk_core 100.58 MHz) and hold, with the divider in that tile. In the four-seed run seed 1
printed `Strict legalising 41983 cells...` at 03:14 and was still in it at 03:40, at full
CPU, so the run was stopped. Fix: a region of 3 by 5 tiles beside the pin.

## Run 3: the divider in x 122 to 124, y 45 to 49

```
build/flow/report_1.json  clk_mem 151.13 MHz  clk_core 102.02 MHz  (clk_ref 118.60, clk_usb 100.08, clk_rx_a 185.29, clk_rx_b 682.59)
build/flow/report_2.json  clk_mem 138.24 MHz  clk_core 102.31 MHz
build/flow/report_3.json  clk_mem 141.32 MHz  clk_core 100.06 MHz
build/flow/report_4.json  clk_mem 159.34 MHz  clk_core 103.30 MHz
committed seed meets every clock, 3 of 3 other seeds meet every clock
check_timing: passed
hold worst slack: seed 1 +209 ps, seed 2 +359 ps, seed 3 +236 ps, seed 4 +359 ps
hold: committed seed meets, 3 of 3 other seeds meet
check_crossings: passed (892 crossing inputs in 66 groups), each of the four seeds
check_io_paths: passed (330 I/O registers, 2686 paths), each of the four seeds
  worst margin: seed 1 2.350 ns (sram1_dq[27] capture into the response skid), seed 2 2.787, seed 3 2.723, seed 4 2.884
```

The committed seed meets clk_core by 13.4% and clk_mem by 20.9%, against 7.4% and 21.9%
on 8d5649a without regions. Placement took 296 to 412 s a seed and routing 384 to 495 s,
except seed 3, whose router took 1,380 s. The divider sat in one to three tiles of the
region (x 122 to 124, y 45 on seeds 1 to 3, x 124, y 48 on seed 4), and the synchronizers
at x 19 to 20 and x 96 to 101. `placement.png` is the committed seed (`make floorplan`).

The script's own check was seen to fail: with the controller name changed to one that
matches no cell, nextpnr stopped with `ERROR: Error occurred while executing Python
script` and exit status 125 before placement. The bitstream of the committed seed packed
(`ecppack --compress`).

## Run 4: a clean checkout of 631db10

`make release-flow` in a fresh clone of 631db10 (the commit that holds the script) with an
empty build folder, started 04:24, passed in 2,549 s with synthesis. The synthesized
netlist has the same MD5 as that of runs 1 to 3, and every figure above came out the same
(the routed netlist of seed 1 is identical byte for byte); the router took 506, 405, 1,285
and 494 s for seeds 1 to 4.

Not run on this flow: the simulations of `make full`, which do not depend on placement.
