# make full from a clean checkout of da4ba20

`make full` and `make model` ran in a fresh clone of da4ba20 (the RTL of 6bb095b, with
`make full` changed to start the longest runs first and to lift the 15-minute limit of
each test) with an empty build folder, on a machine that also ran other simulations.
`make full` took 70 min 30 s of wall time and ended `21 passed, 3 failed`.

| Target | Result | Wall time |
|---|---|---|
| release-flow | passed: seed 1 clk_core 106.46 MHz, clk_mem 132.94 MHz; seeds 2 to 4 clk_core 107.89 to 110.24, clk_mem 136.44 to 141.28; hold worst +158 ps; 879 crossing inputs in 63 groups on every seed; I/O register paths worst margin 0.171 ns (seed 3); bitstream packed | 2413 s |
| top-full-block | passed, the figures of run 10 again: 2^20 6.873 Mb/s, 2^19 + 1 3.510 Mb/s, ones 6.873 Mb/s, share 48.8% | 3278 s |
| top-full-rate | failed: stopped by hand after 66 min (see below) | 3982 s |
| top-coverage | passed, 92.7% of 4,559 lines | 2252 s |
| model-full, unit-drain-multiplier-full | passed | 222 s, 106 s |
| unit-zeroize-full, unit-zeroize-planted | passed | 186 s, 79 s |
| net-timing, net-io-routed | passed | 364 s, 228 s |
| unit-sequencer-full, -controller-full, sequencer-ooc, -abort-sweep | passed | 510, 1636, 243, 92 s |
| unit-sram-mutants | failed: `zeroize_reads_unanswered: not planted`, `zeroize_takes_in_memory_reset: not caught` | 742 s |
| sram-ooc | passed | 94 s |
| sram-place | failed: rgmii_a_rxc (the harness clock of clk_mem) 156.2 and 165.5 MHz against 166.7 | 60 s |
| top-start-up, top-zeroize-stores, top-reference-stall, top-wipe-failure, top-reset-core-emission | passed | 190 to 246 s each |
| top-gate, top-four-state | passed (one block of N = 16; 0 unknown control output events) | 389 s, 237 s |
| `make model` | passed, seven runs, longest 103 s (messages_faults, 648,249 states) | 8 min 5 s |
| `make model-planted` | passed | 8 min 48 s |

```
top-full-rate: failed (exit 2, 3982 s, log build/test_logs/top-full-rate.log)
    top-full-rate: failed (no verdict, exit status 143)
unit-sram-mutants: failed (exit 2, 742 s, log build/test_logs/unit-sram-mutants.log)
sram-place: failed (exit 2, 60 s, log build/test_logs/sram-place.log)
    timing summary: failed
21 passed, 3 failed
```

The thirty-block run was measured at about 200 us of simulated time per second, which
makes about 7 hours for its 5.2 s, and its log is written only at the end. It was
stopped, the testbench was made about 1.3 times faster (a6edb5b), and full-rate now
prints and flushes a line per block and can run a consecutive part of the thirty.

The mutant script's patterns had not followed the SRAM port's lines since the reset-rule
change, so one row was no longer planted and one planted a fault that a later gate hid.
The script fails on either, as it must, and was corrected (b5b34ba).

sram-place times the SRAM controller on SRAM0's pins with clk_mem at a third above 125
MHz, the margin kept for a unit alone. The card itself meets 125 MHz with every I/O
register path bounded on all four seeds, so this is a margin miss of the unit, listed in
the README.

This candidate was not released: review finding R18 was fixed after it, and the
sequencer abort sweeps found R41.
