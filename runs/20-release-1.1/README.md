# Release 1.1 runs

The RTL under `rtl/` and `constraints/` is that of 8b46ffc (the report-path fixes R44 and
R45 after release 1.0). 98aad64 changes only how CI builds the card's testbench, and it is
the commit of the release runs below.

## CI with the testbench coroutine compiled without optimisation

The card's testbench puts its initial process, with every scenario task inlined, into one
coroutine in one generated file (`Vtb_card_tb_card__1.cpp`, 8.5 MB). Compiled alone on this
machine, beside other runs:

| Optimisation | Wall time | Peak memory |
|---|---|---|
| -Os (the generated makefile's) | 880 s | 2.1 GB |
| -O1 | 793 s | 3.1 GB |
| -O0 | 107 s | 1.8 GB |

`tests/top/slow_coroutine.mk` compiles every generated file over 4 MB as Verilator's slow
files are compiled (no optimisation, with their precompiled header), and only the CI build
reads it; the build for the full-size runs keeps -Os. The whole CI build of the testbench
took 149 s at `-j 2`, and top-mid ran in 21.5 s with the file at -O0 against 25.7 s from
the -Os build of the same sources, both at once on the same machine. The makefile stops with
an error when no generated file is over 4 MB (shown with a wrong `VM_PREFIX`), so that a
smaller testbench cannot leave the rule silently unused.

`.ci/run` in a fresh clone of 98aad64 with an empty HOME, beside the thirty-block run, one
routing seed and the builds and simulations of other tests:

```
mutants: passed (757 s)
pack-check: passed (403 s)
unit-sequencer-controller: passed (421 s)
top-mid: passed (34 s)
57 passed, 0 failed

real	15m25.853s
```

The testbench was built 189 s after the run started, and `mutants` is now the long pole.

On ea3d991, whose card testbench also holds the three abort scenarios below and the plants
of the report-path scenarios, `.ci/run` in a fresh clone with an empty HOME ended
`57 passed, 0 failed` in 15 min 52 s, beside the thirty-block run and seed 3 of the
release's `release-flow`. On 0cdb495 it had ended the same in 16 min 21 s, and
`make unit-sequencer-abort-events-planted unit-sram-tear-planted` passed in the same clone
after it.

## make full on 98aad64

`make full` in a clean clone of 98aad64 with an empty build folder, started 10:30 UTC, with
`top-full-rate` left out of its list (`FULL_TESTS` given on the command line) since the
thirty-block run was already running from a clean clone of f52f90b (below), whose `rtl/`,
`constraints/`, `tests/` and make fragments build the same full-size testbench. `make model`
and `make model-planted` ran beside it in a second clean clone.

| Target | Result |
|---|---|
| top-full-block | passed, 3 of 3 blocks equal: n = m = 2^20 152.545 ms from ready to emission (6.874 Mb/s, SRAM share 48.8% at 6 Mb/s), n = m = 2^19 + 1 149.437 ms (3.508 Mb/s), all ones 152.684 ms (6.868 Mb/s); 493.882 ms simulated in 2,346 s |
| top-gate | passed, one block of N = 16 equal on the synthesized netlist |
| top-four-state | passed, 0 unknown control output events after power-up |
| top-coverage | passed, 92.7% of 4,573 lines of `rtl/` (target 90%) |
| top-start-up | passed, both SRAMs wiped 33.566 ms after the power-on reset |
| top-zeroize-stores | passed, 70 stores read back zero, wipes, discard and scrub done 33.807 ms after the trigger |
| top-zeroize-unlocked-held, top-zeroize-reset-held | passed, failure on LED 3 49.999 ms after the trigger, stores read back at 50.010 ms, 70 listed, none left |
| top-reference-stall, top-wipe-failure | passed, wipe done 36.118 ms after the trigger; failure shown 50.001 ms after it |
| top-reset-core-emission, top-duplicate-emission, -pulse, -done, top-reconfiguration | passed |
| top-report-queue-held | passed, 32 of 32 reports to the host and to port A in order |
| top-reports-host-lost | passed, descriptor timeout 152.407 ms after the description, 1,268 s |
| top-reports-port-a-lost | passed, seed timeouts 152.403 and 152.303 ms after acceptance, 1,265 s |
| model-full, unit-drain-multiplier-full | passed |
| unit-zeroize-full, unit-zeroize-planted | passed |
| unit-sequencer-full and its abort, parity and controller runs, sweeps and planted runs (12 targets) | passed; abort-events sweep 454 cases, parity-sources sweep 342 |
| unit-sram-mutants, unit-sram-tear-long, unit-sram-tear-planted | passed |
| sram-ooc, sram-place, sequencer-ooc, net-timing, net-io-routed | passed |
| `make model` (second clone) | passed, seven models, longest messages_faults 856,265 states in 137 s (limit 300 s), 11 min 48 s in all |
| `make model-planted` (second clone) | passed, every planted variant found, 9 min 48 s |
| release-flow | passed in 16,516 s: all four seeds meet every clock, hold, crossing and I/O path check, bitstream of seed 1 packed (excerpts below) |

`make full` ended `43 passed, 0 failed` after 275 min 25 s. Every figure above that
release 1.0 also made (run record 14) is the same.

### release-flow

| Seed | clk_core (90 MHz) | clk_mem (125) | usb_clk (60) | rx_a (125) | clk_ref (25) | Router1 | Hold worst | I/O worst margin |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 101.93 | 149.79 | 106.89 | 180.21 | 106.91 | 448 s | +317 ps | 2.179 ns |
| 2 | 103.64 | 152.42 | 107.42 | 180.28 | 133.64 | 474 s | +359 ps | 3.074 ns |
| 3 | 106.61 | 148.21 | 102.12 | 167.59 | 132.78 | 14,911 s | +359 ps | 2.229 ns |
| 4 | 104.85 | 156.76 | 109.09 | 189.25 | 126.04 | 419 s | +359 ps | 2.861 ns |

```
committed seed meets every clock, 3 of 3 other seeds meet every clock
check_timing: passed
hold: 134958 register inputs checked within their own clock, worst slack 317 ps
       317 ps  final_key_store.banks[63].memory.0.0/ADB11  (clock clk_mem)
hold: committed seed meets, 3 of 3 other seeds meet
check_hold_seeds: passed
check_crossings: passed (892 crossing inputs in 66 groups)      (each seed)
clk_mem full period   286 registers, worst margin 2.179 ns       (seed 1)
check_io_paths: passed (330 I/O registers, 2470 paths)          (each seed)
I/O register paths met on seeds: 1 2 3 4
```

Seeds 1, 2 and 4 gave the figures of run record 19 (same netlist and placements). Seed 3
routed in 14,911 s (below), and the target took 4 h 35 min. `placement.png` here is seed 1
from `make floorplan`, the same placement as in the floorplan manual.

## Seed 3: why it routes slowly, and two attempts that did not help

The card's netlist and the placement are the same on 8b46ffc and 98aad64, and nextpnr is
deterministic, so seed 3 of run record 19 and of this release run place identically. In
run record 19 its router was stopped at 12,611 s with 62,785 arcs left, while it was
routing about 600 arcs net every 1,000 iterations. In this release run it ended after
352,000 iterations and 14,911 s and met every clock; most of its time went into a few
thousand-iteration stretches (iterations 60,000 to 70,000 took 2,532 s, 80,000 to 90,000
5,180 s, 120,000 to 130,000 2,359 s), each a few arcs that searched a congested region.

Placement of seeds 1 and 3 alone (`--no-route`), read with `flow/floorplan_report.py`:

| | Seed 1 | Seed 3 |
|---|---|---|
| HPWL after the strict legalisation of the 522 block RAM, multiplier and I/O cells | 313,152 (+109,317) | 366,391 (+156,788) |
| Wire length after the annealing refinement | 274,856 | 317,012 |
| Pass sequencer and output stage (70 EBR), x and y range, centre | 18 to 89, 8 to 47, (41, 27) | 44 to 110, 24 to 62, (87, 43) |
| Engine buffers and twiddles (54 EBR), x and y range | 18 to 81, 60 to 92 | 6 to 71, 51 to 84 |
| Drain multiplier, centre | (33, 40) | (68, 49) |

On seed 3 the legalisation of the block RAM moved the pass sequencer and its output stage
to the right half, between the key ports and SRAM controller 1, and the engine to the
left, so the sequencer's paths to SRAM controller 0 and to the engine cross the device,
and the right half carries the sequencer, the key ports and SRAM controller 1 at once.

Attempts, on the synthesized netlist of 98aad64 in a scratch folder:

| Attempt | Result |
|---|---|
| `--router router2` on all four seeds | seeds 1, 2 and 4 routed in 211 to 278 s, but missed clk_mem on all three (122.68, 97.35 and 121.02 MHz) and clk_core on seed 1 (82.07 MHz); seed 3 was stopped at iteration 18 with 1,135 wires still overused. Not taken. |
| Regions for the pass sequencer and output stage (x 2 to 104, y 2 to 56, 10,253 cells) and the engine (x 2 to 112, y 52 to 93, 23,038 cells) on top of `flow/regions.py` | HPWL after the block RAM legalisation of seed 3 326,527 against 366,391, and wire length 291,250 after five refinement iterations against 317,012 after 28; the refinement with 33,291 constrained cells then made no further iteration in 25 minutes at low priority beside the other runs, and all four were stopped. Not taken; the attempt would need a run on a quiet machine. |

## Checks of run record 16 that had not been seen to fail

Tests only, in a separate worktree of babea58 (the RTL of release 1.1), at most two
simulations at a time on a machine with a load of about 16.

The pass sequencer testbench takes `+plant_event=<name>`, a fault of its stimulus or of its
SRAM models, and `make unit-sequencer-abort-events-planted` (full suite) runs each after
the unplanted suites pass, and requires the planted check's message to be the run's first
failure. It passed in 53 s with the simulators built; its own check failed with a plant name
that does not exist (`failed (+plant_event=no_such_plant went unseen)`).

| Check | Plant | First failure |
|---|---|---|
| no abort began | abort_withheld | `no abort began (state IDLE, pass 4)`, 7 of 7 cases |
| no done within the bound of the event | event_hung (responses withheld from the abort's first clock) | `no done within 171072 clocks of the event`, the two parity aborts |
| busy before the next job | early_job (the aborted job offered again) | `busy before the next job` |
| not idle after the scrub | scrub_ingest (a key word as scrubbed rises, cmd_ready held 4 clocks) | `not idle after the scrub (busy 0): arbiters`, event and abort suites |
| the next job was not taken | zeroize_held | `the next job was not taken` |
| the next block did not finish | next_hung | `the next block did not finish`, 7 of 7 and 3 of 3 |
| no done after a reset | reset_withheld (zeroize without the reset) | `1 done pulses for the aborted job` |
| quiet window before the next job | window_ingest | `1 SRAM commands, 0 output writes, 0 engine transfers before the next job` |
| scrubbed raised | zeroize_dropped | `scrubbed not raised` |
| job_ready low while zeroized | zeroize_early (zeroize lowered 1 ps before the check) | `job_ready while zeroize is asserted` |

`job_ready` is gated by zeroize in the RTL, so no input can raise it while zeroize is high,
and the last plant shows only that the check reads it. scrub_ingest and window_ingest use
ingest traffic after `scrubbed` rises, which the card may send. The CI targets
unit-sequencer-abort-events (41 cases), unit-sequencer-parity-sources (30),
unit-sequencer-controller (14), unit-sequencer-abort (118), unit-sequencer-scrub-fault and
unit-sequencer passed afterwards.

Top-level report-path checks, each in a run of its own with `+plant=`:

| Scenario | Plant | Result | Wall time |
|---|---|---|---|
| reports-port-a-lost | timeout-kept | failed: `block (6, 31) sent again: 1 host reports, last 8a, a seed timeout expected within two ticks`, the same for (7, 31), and 14 key slots free after the seed timeouts | 1,407 s |
| reports-port-a-lost | timeout-report-lost (port A's seed-timeout reports lost) | failed: `block (6, 31): 0 port A reports, last ffffffff, the seed timeout expected`, the same for (7, 31) | 1,246 s |
| reports-port-a-lost | report-missed (the sender misses port A's first report) | failed: `3 blocks sent again, 2 expected` | 1,165 s |
| reports-port-a-lost | key-extra (one key that the host never describes) | failed: `13 key slots free with 2 keys sent again` | 1,061 s |
| reports-host-lost | key-extra | failed: `15 key and 15 seed slots free after the description, 16 and 15 expected` | 1,071 s |
| duplicate-emission-pulse | report-missed | failed: `3 blocks sent again after the clk_core reset, 2 expected` | 311 s |
| duplicate-emission-done | report-missed | failed: the same | 294 s |

Unplanted on the same build, all passed: reports-host-lost (1,122 s), reports-port-a-lost
twice (1,028 and 1,224 s), duplicate-emission-pulse (277 s), duplicate-emission-done
(193 s), with the figures of `make full` above. Not planted: the acceptance of a key sent
again and the count of discarded blocks emitted in reports-port-a-lost.

## Repeated test and flow code put in one place

`flow/rst_table.py` holds the RST table reader of `flow/check_io_paths.py` and
`flow/check_crossings.py`, `tests/unit/sram_controller/controller_hookup.svh` the
controller and SRAM model hookup of the two SRAM controller testbenches, and
`tests/unit/pass_sequencer/read_fault.svh` the read-fault injection of the sequencer
testbench's two SRAM models. In a separate worktree of babea58, every target that uses them
passed with logs identical, apart from host times and paths, to those of the CI run and
`make full` above: io-paths-checks, crossings-checks (old and new scripts on all 12 of its
calls and on 13 bad tables by hand, the same output and exit status), both scripts on
seed 1 of run record 19 (330 I/O registers, 892 crossing inputs in 66 groups), unit-sram,
unit-sram-tear, -tear-planted (21 plants), -tear-long, unit-sram-mutants (18 of 18 caught,
52 logs identical), and the sequencer's CI, full, sweep and planted targets (31 logs
identical). `crossings-release` and `io-paths-release` were not run as targets, since they
need the four routed seeds.

## Parity aborts met by a reset, a zeroize and the next block, through the card

Three full-suite scenarios (`tests/top/scenarios_aborts.svh`). A one-shot parity fault on
array B aborts the inverse pass of a one-segment job (n = 700, m = 350); the abort lasts
3,536 clk_core clocks (39.287 us) in every run. Each scenario puts its event at the start,
middle and end of the abort in turn, each followed by the wipe, the host's clear and the
next block. Run with `runscn.sh` on the card testbench of this commit's tests built in the
main checkout (RTL of release 1.1):

| Scenario | Event placed at | Result | Wall time |
|---|---|---|---|
| abort-reset | clk_core reset 2%, 50%, 95% into the abort | passed: wipes done 33.764 ms after the trigger, 0 done pulses, 0 output-stage writes and 0 ingest words until the clear, aborted block reported 0x8A on both paths and never emitted, next block equal | 566 s |
| abort-zeroize | host zeroize 1%, 50%, 96% | passed: one done pulse with done_error, the same otherwise | 543 s |
| abort-ingest | next block's descriptor, seed chunk and key frame 0 to 3%, 47 to 50%, 93 to 96% | failed, 3 errors, listed miss (R47): `link 2 after the clear: ACKNOWLEDGED 0, credit frame set 0`; descriptor and seed chunk refused with 0x94 and 0xD4, nothing bound, the block after the clear equal | 539 s |

The frame of the next block reaches port A while the card is zeroized (every abort on the
card is also a zeroization, about 15 clocks after it starts), and key_frame_rx drops every
entry of its crossing while zeroize is high, so key_control's zeroized row is never
reached. The specification's zeroization step 1 and the key handling manual's header table
say the frame is acknowledged; the manual's Start-up section says it is dropped. The RTL
stays as it is for this release, and both documents now name R47.

Each check was seen to fail in a run with `+plant=abort-inverted +abort_point=start`
(every check turned around: 10, 9 and 10 errors), `+plant=abort-late` (the event 88 us into
a 39 us abort: outside its window) and, for abort-reset, `+plant=abort-no-event`. These
plant runs were made on an earlier build of the same file, whose only later changes are in
the ingest acknowledgement check and the no-event path. The end point falls about 1.6 us
(150 clocks) before the abort's last clock, since the USB and CONTROL latencies vary; the
event times rest on constants of the scenario, which an RTL change of the abort length
would move.

## The thirty-block run on the RTL of release 1.1

`make -j8 top-full-rate` in a clean clone of f52f90b with an empty build folder, started
09:53 UTC; the testbench (the build without forces, -Os) started at 10:08 at nice -5, SRAMs
at random power-up contents, the start-up wipe kept. f52f90b and 98aad64 differ only in
the CI build's make flags (`git diff f52f90b 98aad64 --stat`: `mk/top.mk`,
`tests/top/slow_coroutine.mk`), so the full-size testbench is the same.

| Block | Written (UTC) | Simulated |
|---|---|---|
| 8 | before 11:59:54 | 1,378.121 ms |
| 9 | 12:07:24 | 1,552.884 ms |
| 10 | 12:19:24 | 1,727.647 ms |
| 13 | 12:55:25 | 2,251.935 ms |
| 17 | 13:44:26 | 2,950.805 ms |
| 20 | 14:22:57 | 3,475.093 ms |
| 23 | 14:58:28 | 3,999.511 ms |

| 26 | 15:30:29 | 4,523.929 ms |
| 28 | 15:50:59 | 4,873.455 ms |
| 30 | 16:10:30 | 5,222.900 ms |

The run passed: all thirty blocks emitted once and equal to the reference. Blocks took 11
to 13 minutes each beside the other release runs and 10.5 minutes after `make full` ended.

```
30 blocks of 2^20 bits (cases p100 to p129): 6.023 Mb/s from the first key frame to the last final key, longest 152.685 ms from key to emission
30 blocks offered, 30 emitted and equal to the reference, 5257.650 ms simulated
top-full-rate: passed
port A sender: 30 blocks started, 0 sent again, 30 first frames acknowledged (longest 7.0 us), 0 refused
- Verilator: $finish at 5s; walltime 21743.304 s; speed 243.082 us/s
```

The run prints no SRAM share; that of a 2^20-bit block is 48.8% at 6 Mb/s
(`top-full-block` above). The figures equal those of release 1.0's run (run record 18),
which took 25,832 s with the testbench's forces.
