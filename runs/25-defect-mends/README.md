# Five RTL defect mends, their layout run and the full-size runs

The RTL of this record is that of 688c70a: the card of run record 24 (69c2720) with the
SRAM parity event carried as a held level, CONTROL's clk_usb request clearing itself, the
key frame header copied at the frame's end with held end entries counted, the ports'
source addresses, and every refused parser push reported with 0xE4.

## Layout run on 688c70a

`make release-flow` in a clean clone of 688c70a with an empty build folder, started
21:47 UTC beside the thirty-block run below and the top-level tests.

| Seed | clk_core (90) | clk_mem (125) | clk_usb (60) | clk_rx_a (125) | Router1 |
|---|---|---|---|---|---|
| 1 (committed) | 99.49 | 147.41 | 106.76 | 115.55 missed | 359 s |
| 2 | 97.79 | 146.93 | 104.66 | 117.86 missed | 389 s |
| 3 | 105.69 | 154.04 | 107.71 | 119.10 missed | 722 s |
| 4 | 104.42 | 153.68 | 106.72 | 124.19 missed | 423 s |

```
ERROR: Max frequency for clock 'clk_rx_a': 115.55 MHz (FAIL at 125.00 MHz)
committed seed misses every clock, 0 of 3 other seeds meet every clock
check_timing: failed
```

clk_rx_a met on all four seeds of run record 24 (153.59 to 162.84 MHz). The critical path
of seed 1 runs from key_receiver.words_expected through the carry chain of the
short-frame compare in key_frame_rx's frame_status, then header_good, into the crossing's
write data and the held-end counters (3.12 ns logic, 5.53 ns routing). Before 688c70a the
status was computed in the clock after the frame's end and registered in end_status, and
only that register drove the crossing. The mend made frame_status combinational and used
it in the same clock for the held-end counters. Registering the held kind one clock after
end_evaluate, as end_status is, takes the compare out of that path; it has not been built.

release-timing stops at check_timing, so hold, crossings, I/O paths, check_usb_pll and
the bitstream were not run by the target on 688c70a. The hold and crossing checks were
then run by hand on the four routed seeds with the target's commands, and passed:

```
hold: 143018 register inputs checked within their own clock, worst slack 317 ps
hold: committed seed meets, 3 of 3 other seeds meet
check_crossings: passed (971 crossing inputs in 73 groups)    (each of the four seeds)
```

The I/O path check, check_usb_pll and the bitstream were not run on 688c70a.
The placement picture of seed 1 is `placement.png`.

## Full-size runs

`make top-full-block` in the same clone on 688c70a passed, 3 of 3 blocks equal
(2,084 s of Verilator wall time):

| Block | Ready to emission | Rate | SRAM share |
|---|---|---|---|
| n = m = 2^20 | 152.494 ms | 6.876 Mb/s | 48.8% |
| n = m = 2^19 + 1 | 149.325 ms | 3.511 Mb/s | 96.8% |
| n = m = 2^20, all ones | 152.336 ms | 6.883 Mb/s | 48.8% |

`make top-full-rate` in a clean clone of 7c90e76 (RTL of 69c2720, before the mends),
started 18:58 UTC with SRAMs at random power-up contents and the start-up wipe, blocks
on all twelve links in turn. When this record was written it had emitted 27 of 30 blocks,
each once and equal to the reference, 0 errors, 4,698.342 ms simulated, 6.026 Mb/s of key
since its start, about 12 to 13 minutes a block. Its end was not recorded. The rehearsal
of run record 24 on f3d4d9c had reached 21 of 30 at 6.033 Mb/s; its remaining blocks
were not recorded either.

## Tests of the mends

Each test was written from the specification by a different author than the mend, and
run on the RTL before and after it (top-level CI build).

| Scenario | Before the mend | On 688c70a |
|---|---|---|
| parity-consecutive | failed, ZEROIZE_STATUS 0x0000 103 us after the fault, no wipe | passed, 0x0204, 24,963 wipe writes per SRAM in 200 us |
| parity-consecutive-three | passed (an odd count of toggles arrives) | passed |
| control-reset-usb | failed, clk_usb still in reset 101 us after the write | passed |
| source-address | failed, 02:00:00:00:00:01 on both ports | passed |
| read-after-resync | failed, 3 of 4 power-up reads neither answered nor reported | passed |
| header-hold | failed, a header that no frame carried | failed, FRAMES_DROPPED 1 with no frame cut seen |

`make test` on the tree of 688c70a ended 77 passed, 1 failed; the failure was
crossings-checks, whose fixture still had a clk_core to clk_ref cdc_pulse that the
crossing table no longer lists. The fixture's pulse now runs from clk_usb and the check
passes (134 inputs in 16 groups, worst 3.62 ns). `top-four-state` passes on 688c70a with
the start-up wipe skipped.

The header-hold failure is not explained. In its crossing-hold case the frames of links
2, 5, 8 and 9 reach key_control with no header beat, every other link is delivered and
reported 0x8A, and key_control counts one frame in FRAMES_DROPPED that the testbench
cannot match to a cut frame. Whether a header beat is dropped at zeroize's rise or the
testbench's beat monitor misses a one-clock handshake was not settled.

## Speed of the thirty-block run

A profile of one full-size block (perf, 336k samples) showed the run's time in the
scheduler: trigger evaluation 12.6%, coroutine resume and suspend about 20%, the card's
logic about 20%. Each clock drifts on its own, so nearly every edge is its own time step
(about 1,400 a simulated microsecond). Verilator --threads 2 ran at a third of the
single-thread speed, and compiler PGO gained 3% (1.17 times in the start-up wipe). No
build change was made.

## Four-state run through the power-up

Icarus ran the card without +skip_start_wipe on 69c2720 at 0.529 us per wall second
(2.92 ms in 5,498 s), so the 34 ms wipe needs about 18 hours. Up to 2.92 ms it showed 0
unknown control output events through both clk_mem switches. The row is stated as not met
through the wipe.
