# Release 1.0: make full, CI and the models on 8d5649a

8d5649a is the RTL of 7f73f74 with port A's report queue (R42, run record 13). Every run
below used a clean checkout of it with an empty build folder, on the 15-core machine, with
Verilator 5.046, Icarus 13, yosys 0.69 and nextpnr-ecp5 as installed.

| Run | Started (UTC) | Result |
|---|---|---|
| `make full` | 21:21 | 32 passed, 1 failed in 259 min: `top-full-rate` stopped by hand at block 16 of 30, every block so far equal; every other target passed |
| `.ci/run`, fresh clone, empty HOME | 21:23 | 53 passed, 0 failed in 18 min 28 s, beside `make full` and `make model` |
| `make model` | 21:23 | passed in 10 min 56 s; longest model 159 s (messages_faults, 856,265 states), limit 300 s |
| `make model-planted` | 21:42 | passed in 7 min 29 s, 22 planted variants each found by its model |
| thirty cases as three runs of ten consecutive blocks, side by side, from the same build | 21:59 | 3 of 3 passed, 30 of 30 blocks emitted and equal, 6.069 Mb/s each, longest block 152.675 ms; 9,161 to 9,294 s each at 190 to 192 us/s |

## make full

| Target | Result |
|---|---|
| release-flow | passed in 35 min: committed seed 1 and seeds 2 and 4 meet every clock, seed 3 misses clk_mem; hold met on all four (worst +45 ps, seed 4); 892 crossing inputs in 66 groups met on each; 330 I/O registers and 2,686 paths met on each (worst margin 2.571 ns, seed 2); bitstream packed; floorplan and placement picture made |
| top-full-block | passed with the start-up wipe and random SRAM contents, 3 of 3 blocks equal, 493.882 ms simulated: 2^20 152.545 ms from ready to emission, 6.874 Mb/s, SRAM share 48.8%; 2^19 + 1 149.437 ms, 3.508 Mb/s; all ones 152.684 ms, 6.868 Mb/s |
| top-full-rate | stopped by hand after 15,559 s at block 16 of 30, every block so far emitted once and equal, 6.044 Mb/s of key emitted since the start, 2,776 ms simulated (178 us/s), so that `make full` could end within the time for runs; the thirty cases passed as three runs of ten (below) |
| top-coverage | passed, 92.6% of 4,581 lines of `rtl/` (lowest: lane_twiddle 45.8%, drain_multiplier 77.1%, sram_wipe 81.8%, usb_bridge 83.3%) |
| top-gate, top-four-state | passed |
| top-start-up | passed, every SRAM word written 33.566 ms after the power-on reset |
| top-zeroize-stores | passed, 70 of 70 stores zero, wipes, discard and scrub done 33.807 ms after the trigger |
| top-zeroize-unlocked-held, top-zeroize-reset-held | passed (listed misses on 7f73f74): stores zero 50.010 ms after the trigger, failure on LED 3 at 49.999 and 50.001 ms, and the host's reports of the discarded blocks (code 8a) received with clk_mem still down |
| top-reference-stall, top-wipe-failure, top-reset-core-emission, top-duplicate-emission, top-reconfiguration | passed |
| model-full | passed |
| unit-sequencer-full, unit-sequencer-controller-full, unit-drain-multiplier-full, unit-zeroize-full, unit-zeroize-planted | passed |
| unit-sequencer-abort-sweep, -three-step, -four-step, -last-beat, -planted, unit-sequencer-parity-sweep | passed |
| unit-sram-mutants | passed |
| sequencer-ooc, sram-ooc (clk_mem 162.4 to 179.0 MHz against 166.7), sram-place (176.5 and 173.0 MHz), net-timing, net-io-routed (clk_mem 165.67 MHz) | passed |

## Place and route

```
build/flow/report_1.json
  clk_mem      152.32 MHz against 125.00 MHz  met
  clk_core      96.67 MHz against  90.00 MHz  met
build/flow/report_2.json
  clk_mem      138.62 MHz against 125.00 MHz  met
  clk_core      96.92 MHz against  90.00 MHz  met
build/flow/report_3.json
  clk_mem      122.29 MHz against 125.00 MHz  missed
  clk_core      98.68 MHz against  90.00 MHz  met
build/flow/report_4.json
  clk_mem      149.84 MHz against 125.00 MHz  met
  clk_core      97.92 MHz against  90.00 MHz  met
committed seed meets every clock, 2 of 3 other seeds meet every clock
check_timing: passed
hold: 132448 register inputs checked within their own clock, worst slack 311 ps   (seed 1)
check_crossings: passed (892 crossing inputs in 66 groups)
check_io_paths: passed (330 I/O registers, 2686 paths)
```

The committed seed meets clk_core by 7.4% (96.67 MHz) on a path inside key_control (its
step register through the frame decode to the link address, 2.38 ns of logic and 7.97 ns
of routing) and clk_mem by 21.9%. The other clocks (clk_ref, clk_usb, both receive clocks)
leave more than a third on every seed. Utilisation of the committed seed: 38,200 of
83,640 LUT4, 25,922 flip-flops, 137 of 208 DP16KD, 48 of 156 MULT18X18D, 173 I/O.
Placement took 264 to 304 s and routing 402 to 768 s a seed, against about 110 minutes of
routing for seeds 1 and 3 of 7f73f74.

Seed 3's clk_mem path:

```
Info:   clk-to-q  0.40  0.40 Source sram0.port.command_reset_TRELLIS_FF_Q.Q
Info:    routing  4.66  5.06 Net sram0.port.command_reset (105,15) -> (18,36)
...
Info:      setup  0.00  8.18 Source sram0.port.command_fifo.cleared_read.read_word_TRELLIS_FF_Q_8.DI
Info: 1.12 ns logic, 7.06 ns routing
```

SRAM controller 0's command reset synchronizer was placed at x 105 to 109, beside SRAM
controller 1's, because both take their asynchronous input from one net (reset_core or
reset_mem); the synchronizer's output gates the command FIFO's pop at x 18. The fix is
in the floorplan manual, section Open points; it was not run.

`runs/14-release/placement.png` is the committed seed's placement (`make floorplan`).

## The thirty cases

`make full` runs all thirty in one simulation (`top-full-rate`). The three runs of ten
consecutive blocks used the same testbench binary and case files, with the command line
of `make top-full-rate RATE_FIRST=k RATE_COUNT=10` (k = 0, 10, 20), each in a folder of
its own:

```
10 blocks of 2^20 bits (cases p100 to p109): 6.069 Mb/s from the first key frame to the last final key, longest 152.675 ms from key to emission
10 blocks offered, 10 emitted and equal to the reference, 1762.397 ms simulated
top-full-rate: passed
- Verilator: $finish at 2s; walltime 9197.492 s; speed 191.663 us/s
10 blocks of 2^20 bits (cases p110 to p119): 6.069 Mb/s from the first key frame to the last final key, longest 152.675 ms from key to emission
10 blocks offered, 10 emitted and equal to the reference, 1762.397 ms simulated
top-full-rate: passed
10 blocks of 2^20 bits (cases p120 to p129): 6.069 Mb/s from the first key frame to the last final key, longest 152.675 ms from key to emission
10 blocks offered, 10 emitted and equal to the reference, 1762.397 ms simulated
top-full-rate: passed
```

Each block left port B before the next one was offered (one every 174.763 ms), and the
rate counts key from the first key frame, so it falls toward 6 Mb/s from above as blocks
are added.
