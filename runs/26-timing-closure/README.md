# clk_rx_a closed again, and a header beat that was never taken

The RTL of this record is that of 8d66ca8: the card of run record 25 (688c70a) with
key_frame_rx's frame status registered a clock after the frame's end (4ffc285), the
held-end flags, the word compare and the performance counter capture registered
(197ce25), and key_control opening no frame from a header beat it did not take
(8d66ca8). Later commits change only tests, documents and make rules.

## Cause of the clk_rx_a miss

On 688c70a the status of a frame was a combinational priority chain ending in the
short-frame compare `end_length < 34 + 4 * words_expected`, and in the clock after the
frame's end it drove both end_status and the held-end counters. On seed 1 the path ran
from words_expected through that carry chain into the counters and the crossing's write
data (3.12 ns logic, 5.53 ns routing). 4ffc285 registers the status (decided_status) and
the short-frame limit, so only registers feed the end entry and the held kind.

The layout of 4ffc285 (`make release-flow` in a clean clone, empty build folder) met
clk_rx_a on every seed, but narrowly, and missed clk_core on the committed seed:

| Seed | clk_core (90) | clk_mem (125) | clk_usb (60) | clk_rx_a (125) | Router1 |
|---|---|---|---|---|---|
| 1 (committed) | 88.29 missed | 135.21 | 106.77 | 128.45 | 363 s |
| 2 | 92.52 | 130.57 | 111.89 | 126.52 | 248 s |
| 3 | 100.97 | 136.86 | 108.04 | 129.35 | 298 s |
| 4 | 105.11 | 141.98 | 100.38 | 138.14 | 274 s |

Its reports named two paths, each fixed in 197ce25:

- clk_rx_a, seed 2: held_count (eight-bit compares of five counters) through held_any
  and the crossing's write multiplexer to fill_left's enable, ten LUT levels with 5.53 ns
  of routing. held_waiting is now a register kept equal to `held_count != 0`, and a
  simulation check flags any clock where the two disagree.
- clk_core, seed 1: pass_sequencer's job-end capture of the performance counters, from
  the abort's quiet decode (both arbiters' tag counts) to the 64 counter enables, with
  9.8 ns of its 11.33 ns in routing. The capture is registered and the counters are
  published a clock later with the same values.

Out of context the word compare `word_index < words_expected` (a 17-bit carry chain into
word_push) then showed as the worst clk_rx path, so it and the header's end-word compares
are registered too. Both settle many clocks before they are used.

| key_frame_rx, out of context, clk_rx (target 166 MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 688c70a | 139.24 | 148.61 | |
| 4ffc285 | 189.21 | 188.39 | 186.08 |
| 197ce25 | 173.28 | 169.58 | 184.33 |

The out-of-context figures of 197ce25 are lower than those of 4ffc285, whose worst path
(header_good) did not show the full device's write-path detour. `make net-timing` on the
RTL of 8d66ca8 passes every unit (key_frame_rx clk_rx 173.28 MHz).

## Layout run on 8d66ca8

`make release-flow` in a clean clone of 8d66ca8 with an empty build folder and an empty
HOME, started 01:47 UTC beside the full-size simulations, ended with status 0.

| Seed | clk_core (90) | clk_mem (125) | clk_usb (60) | clk_rx_a (125) | clk_ref (25) | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 100.15 | 126.14 | 109.00 | 142.88 | 111.52 | 265 s |
| 2 | 91.65 | 134.41 | 99.90 | 140.04 | 118.67 | 235 s |
| 3 | 101.30 | 131.01 | 105.86 | 153.87 | 129.05 | 264 s |
| 4 | 99.74 | 146.54 | 106.97 | 132.08 | 127.13 | 257 s |

```
committed seed meets every clock, 3 of 3 other seeds meet every clock
check_timing: passed
hold: committed seed meets, 3 of 3 other seeds meet       (143,120 register inputs, worst 359 ps on seed 1, 317 ps on seed 2)
check_crossings: passed (971 crossing inputs in 73 groups)    (each of the four seeds)
check_io_paths: passed (330 I/O registers, 2514 paths)        (each of the four seeds)
check_usb_pll: passed                                         (each of the four seeds)
```

| Seed | I/O margin clk_mem | clk_rx_a | clk_usb |
|---|---|---|---|
| 1 | 2.598 ns | 5.937 ns | 6.861 ns |
| 2 | 2.698 ns | 5.920 ns | 6.551 ns |
| 3 | 2.676 ns | 5.829 ns | 7.065 ns |
| 4 | 2.991 ns | 5.671 ns | 6.299 ns |

The committed seed's bitstream packed (`ecppack --compress`, 1,288,549 bytes). Synthesis
gave 29,345 LUT4, 27,384 flip-flops, 137 DP16KD and 48 MULT18X18D. The placement picture
of seed 1 is `placement.png`.

Margins left: clk_mem on seed 1 is 0.9% above its target, the reset_mem_sram0 net to the
DQ pins' I/O logic (7.43 ns of routing), and clk_core on seed 2 is 1.8% above, key_control's
per-link credit_age update through the link table read. Both paths are as in earlier
layouts and were not changed.

## The FRAMES_DROPPED count of top-header-hold

key_control's OP_HEADER reads the header fields from the kf port at step 0 and takes the
beat at step 19, and it opened the frame at step 19 whether or not the beat was
transferred. In the crossing-hold case, zeroize reached key_frame_rx 8 clocks after step
0 of a frame of link 5, and key_frame_rx withdrew the beat as the interface manual
describes. The frame was opened anyway, relabelled zeroized at the zeroize step, and
closed as cut by the next header, so FRAMES_DROPPED rose by one for a frame whose
delivery never began. The testbench's beat monitor was checked against a sample on the
falling edge and saw the same 16 beats. Since 8d66ca8, step 19 returns to idle when no
beat is transferred, and the header beat is not taken while a zeroization is up and not
yet seen.

| Run | Before 8d66ca8 | On 8d66ca8 |
|---|---|---|
| `top-header-hold` | failed, FRAMES_DROPPED 1 after 0, 0 frames cut | passed, 0 after 0 |
| `+zeroize_delay_ns` 0 to 680 ns in 20 ns steps, both cases | 8 of 70 failed (crossing hold, 0 to 140 ns) | 70 of 70 passed |

The second half of the mend (no header beat taken while zeroize is up and unseen) covers
a header-only beat of another frame offered in place of the withdrawn one. No run reached
that case.

## Held frame ends

No test reached the held-end counters of 688c70a: a fault that cleared held_waiting at the
first held end passed `unit-rgmii`. Three unit cases now hold the crossing full behind a
good frame's end entry. On 197ce25 the mixed case held 19 frames and counted good 3,
fcs 2, length 4, header 7, receive 3, overflow 3. The limit case held 515 frames and
counted length 255 and overflow 255. Both planted faults fail the cases, and the first
also trips key_frame_rx's held_waiting check (`held_waiting[0] 0 with held_count 2`).

## Tests

`make test` in the working tree at 8d66ca8 ended 81 passed, 0 failed.
`.ci/run` in a fresh clone of a241d45 with an empty HOME ended 81 passed, 0 failed in
833 s, beside the runs below, and in a fresh clone of 4c5d026 81 passed, 0 failed in
765 s.

## Full-size runs

`make top-full-block` in the clean clone of 4ffc285 and again in that of 8d66ca8 passed,
3 of 3 blocks equal, with the figures of run record 25: n = m = 2^20 152.494 ms from ready
to emission (6.876 Mb/s, SRAM share 48.8%), n = m = 2^19 + 1 149.325 ms (3.511 Mb/s), all
ones 152.336 ms (6.883 Mb/s). None of the changes touches the transform path.

The thirty-block run takes about six hours, longer than is left of a working session
after the RTL change. In clean clones of 8d66ca8 it runs as `make top-full-rate` with
RATE_FIRST 0, 10 and 20 and RATE_COUNT 10, each from power-up with the start-up wipe,
beside one run of all thirty. The model's 2^20-bit cases were copied from the build of
run record 25, since the model sources have not changed since.

| Part | Blocks | Result | Rate | Longest block | Wall time |
|---|---|---|---|---|---|
| RATE_FIRST 0 | p100 to p109 | 10 of 10 emitted once, equal | 6.070 Mb/s | 152.527 ms | 7,621 s |
| RATE_FIRST 10 | p110 to p119 | 10 of 10 emitted once, equal | 6.070 Mb/s | 152.527 ms | 7,652 s |
| RATE_FIRST 20 | p120 to p129 | 10 of 10 emitted once, equal | 6.070 Mb/s | 152.527 ms | 7,531 s |

Each part simulated 1,762.127 ms at about 236 us/s. The rate counts from the first key
frame to the last final key, so a part of ten carries one block's latency against ten
periods where the thirty carry it against thirty (6.023 Mb/s on release 1.1). The run of
all thirty in one had emitted 10 of 30, each once and equal to the reference, at 1,727.377
ms simulated when the parts ended, and 14 of 30 at the last commit of this record. Its end
was not recorded.

## The rest of the full suite

`make full` in a clean clone of a241d45 with an empty HOME and `TEST_JOBS=4`, limited by
FULL_TESTS to every full test except `top-full-rate`, `top-full-block` and `release-flow`
(run above), ended 57 passed, 4 failed. Three are the listed misses
`top-fallback-flapping-lock`, `-transmit-quiet` and `-slow-oscillator`. The fourth,
`top-parity-consecutive-wipe`, failed in the testbench: its second case numbered a
link's block 32 after 30, and the sender model then found no credit for it. With the
numbering mended (5676ab7) it passes on the same RTL, both cases zeroized with
ZEROIZE_STATUS 0x0204 and the wipes done 33.768 ms after each trigger.

| Target | Result |
|---|---|
| top-coverage | 93.6% of 4,866 lines (key_frame_rx 93.0%, key_control 87.2%), 3,587 s |
| top-gate | passed, one block of N = 16 equal on the synthesized netlist |
| top-four-state | passed with the start-up wipe skipped, 0 unknown control output events |
| net-timing | passed, key_frame_rx clk_rx 173.28 MHz (166) |
| top-fallback-planted | passed, 4,007 s |
