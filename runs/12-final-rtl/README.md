# Final RTL of this round: R18 cleared, R41 fixed, the skid path shortened

Three RTL states were run. bf66309 added the R18 fix (the arbiter's drop, 1f7aa87, and
the crossing FIFO clears, 56ff88a) and the R41 fix (29a9fe6). Its `make full` in a clean
checkout was stopped after place and route showed the cost of the FIFO clears:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | net-io-routed clk_mem |
|---|---|---|---|---|---|
| A, bf66309 | stopped while routing | clk_mem 148.57, clk_core 100.44 | clk_mem 136.44, clk_core 106.97 | clk_mem 124.44 (fail), clk_core 93.61 | 124.95 MHz (fail) |

```
Info: Critical path report for clock '$glbnet$clk_mem' (posedge -> posedge):
Info:   clk-to-q  0.50  0.50 Source sram1.pins.dq[30].pin.buffer$IOL.INFF
Info:    routing  1.63  2.13 Net sram1.pin_read_data[30] (76,0) -> (80,11)
...
Info:      setup  0.00  8.00 Source sram1.port.skid.0.8$DPRAM_COMB0.WD
Info: 1.40 ns logic, 6.60 ns routing
```

The path from each DQ capture register through the parity tree into the response skid,
the thinnest I/O path of run 09 B (0.171 ns), had grown to 8.0 ns. 7f73f74 stores the raw
36-bit word in the skid and checks parity on its read side, so the capture registers
reach the skid through routing alone. With it, sram-place passed (176.5 and 173.0 MHz
against 166.7, before 156.2 and 165.5), net-io-routed passed (clk_mem 165.67 MHz), and
sram-ooc gave clk_mem 175.6 to 179.0 MHz.

## make full on 7f73f74

`make full` ran in a clean checkout of 7f73f74 with an empty build folder, on a machine
that also ran the three part runs below and CI. Every test ended except the thirty-block run, which was stopped by hand at the end of the session's time for runs, so `make full` did not print its summary line.

| Target | Result |
|---|---|
| release-flow | passed: seed 1 clk_core 96.75 MHz, clk_mem 134.34 MHz (about 110 min of routing); seed 2 98.84 and 133.30; seed 3 102.66 and 146.03 (about 115 min of routing); seed 4 104.35 and 122.23 (clk_mem missed); committed seed and 2 of 3 others meet every clock; hold met on all four (worst +173 ps, seed 4); 892 crossing inputs in 66 groups met on each; every I/O register path met on each (worst margin 2.305 ns, seed 1); bitstream packed |
| top-full-block | passed: 2^20 152.545 ms, 6.874 Mb/s; 2^19 + 1 149.437 ms, 3.508 Mb/s; all ones 152.684 ms, 6.868 Mb/s; share 48.8%; start-up wipe over at 33.74 ms |
| top-full-rate | stopped by hand at block 9 of 30, every block so far emitted and equal, 6.077 Mb/s of key emitted since the start |
| top-coverage | passed, 92.7% of 4,576 lines |
| top-gate, top-four-state | passed |
| top-start-up | passed, every SRAM word written 33.566 ms after the power-on reset |
| top-zeroize-stores | passed, 70 of 70 stores zero, wipes and discard done 33.807 ms after the trigger |
| top-reference-stall | passed, stall reported 1.001 ms after clk_ref stopped |
| top-wipe-failure | passed, failure shown 50.001 ms after the trigger |
| top-reset-core-emission | passed |
| top-duplicate-emission | passed, second copy identical (282 words), 36.195 ms after the first |
| top-reconfiguration | passed, 5 of 5 blocks equal, 2 sent again, none refused |
| top-zeroize-unlocked-held, top-zeroize-reset-held | failed, listed misses: 70 of 70 stores zero at 50.010 ms and the failure on LED 3 at 49.999 ms, but the running block's report did not reach the host (R42) |
| model-full, unit-drain-multiplier-full, unit-zeroize-full, unit-zeroize-planted | passed |
| net-timing, net-io-routed, sram-ooc, sram-place | passed |
| unit-sequencer-full, -controller-full, sequencer-ooc, the abort sweeps (sweep, three-step, last-beat, four-step, parity, planted) | passed |
| unit-sram-mutants | passed, 18 of 18 rows caught |

## Placement of the committed seed

`placement.png` is seed 1 of 7f73f74 (66,061 placed cells), from `flow/placement_png.py`.
`flow/floorplan_report.py` on the same routed netlist:

```
unit                                cells   x 5-95%   y 5-95%      centre  EBR  MULT
butterfly lanes                      8853   13-81     57-92   (  46,  71)    0    32
engine buffers and twiddles         14166    9-73     52-91   (  41,  77)   54     0
drain multiplier                     3501   23-66     35-49   (  44,  40)    2    16
pass sequencer and output stage     10313   39-98     30-63   (  70,  46)   70     0
SRAM controller 0                    3370    3-28     23-57   (  14,  41)    2     0
SRAM controller 1                    3345   99-118     9-38   ( 109,  25)    2     0
key ports                            8095   92-118    17-85   ( 104,  56)    3     0
USB bridge                           4592   42-74      3-24   (  57,  14)    4     0
key control and zeroization          7667   47-97      5-42   (  75,  21)    0     0
other                                1829   15-112     6-89   (  63,  44)    0     0
```

## Thirty blocks in three parts

Each part ran blocks RATE_FIRST to RATE_FIRST + 9 of full-rate (cases p100 to p129) in a
clean checkout of 7f73f74 (`make top-full-rate RATE_FIRST=0|10|20 RATE_COUNT=10`), with
the start-up wipe and random SRAM contents, side by side.

| Part | Cases | Blocks emitted and equal | Rate, first key frame to last final key | Longest, key to emission | Verdict |
|---|---|---|---|---|---|
| 1 | p100 to p109 | 10 of 10 | 6.069 Mb/s | 152.675 ms | passed |
| 2 | p110 to p119 | 10 of 10 | 6.069 Mb/s | 152.675 ms | passed |
| 3 | p120 to p129 | 10 of 10 | 6.069 Mb/s | 152.675 ms | passed |

```
10 blocks of 2^20 bits (cases p100 to p109): 6.069 Mb/s from the first key frame to the last final key, longest 152.675 ms from key to emission
10 blocks offered, 10 emitted and equal to the reference, 1762.397 ms simulated
top-full-rate: passed
```

Every block left port B before the next one was offered (one every 174.763 ms). The
thirty cases passed, but in three runs rather than one, so the requirement of thirty
consecutive blocks is not shown by these runs.

## Other runs on this RTL

`.ci/run` ran twice in a fresh clone with an empty HOME beside these runs (load 10 to
23 on 15 cores). Both ended `52 passed, 1 failed`: `mutants` printed `11 of 11 caught`
and was then cut at the 15-minute limit of a CI test.

| Commit | Result | Wall time |
|---|---|---|
| 9f30f96 (RTL of bf66309) | 52 passed, 1 failed (mutants, time-out after 900 s) | 28 min 54 s |
| 7f73f74 | 52 passed, 1 failed (mutants, time-out after 900 s) | 28 min 21 s |

`make model` and `make model-planted` ran on bf66309, whose models are those of 7f73f74:
seven runs, longest messages_faults 118 s (856,265 states), 8 min 19 s in all; 23 planted
variants caught in 6 min 51 s.
