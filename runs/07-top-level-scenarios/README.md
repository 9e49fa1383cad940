# Top-level scenarios through card_top

These runs took the top-level testbench (`tests/top/`) through the CI scenarios, the
four-state, gate-level and coverage runs, and the full-size block run, from the first run
in which no scenario passed to commit 6f65b60, on which every one passes. Each failure
below decided a change to the card or to a test model.

## Descriptor handshake (a389298)

On 8e060c5 every scenario failed with "no result for the descriptor". Probes on the
bridge showed the packet crossing into clk_core and the executor waiting in its
descriptor state for ever:

```
[36648600] DBG exec state 5 ...      multiply
[37015252] DBG exec state 6 ...      descriptor offered, never taken
```

key_control raised descriptor_ready only in a clock where descriptor_result_ready was
high, and the executor raised descriptor_result_ready only after the descriptor
handshake. Each unit test had held the other side's ready high. key_control now takes the
descriptor once its result is valid. short, interleave, errors, reset-usb and reset-rx-a
then passed.

## Padding reads (3ed0aeb)

segment, mid, parity, reset-rx-b and reset-core then failed with the card zeroized
(report 0x8A) after reads of SRAM words that were never written:

```
[3175253037] sram0: read of 200020, never written
[3175261036] sram0: read of 200030, never written
```

The corner turn read all 32 rows of the last group of a slot, past the words that ingest
had written, and met their random parity. It now reads only written words and loads
zeros for the rest. A unit case with random SRAM contents fails on any unwritten read and
was seen to fail on the old RTL (20, 12 and 20 reads for n = 1,025, 20,000 and 32,868).

## Zeroization with a job running (476a9fd, de5aea0)

host-zeroize reported a zeroization failure at 50 ms (status 0x3C8, discard done never
set), and reset-mem found two nonzero words on each SRAM after the wipe (0x0007B0 and
0x000830 on SRAM0). The wipe dropped queued reads without answering them, so the
sequencer never left its abort, and held job writes ran after the wipe. The SRAM
controller now answers every owed read with zero and executes no core command while
zeroized. The remaining failures of lost-clock, parity, reset-core and reset-mem were the
testbench's: a descriptor refused while zeroized was still waiting for a report.

## Four-state and gate level (476a9fd, 6f65b60)

Icarus could not elaborate the card until some twenty constructs in nine files were
rewritten, each module proven equal to its old form in yosys. Its first run then found 7,856 events of unknown SRAM address pins while a
port was idle, from never-written command queue entries, fixed by loading the issue
address only on issue. The gate-level run emitted the block with 6 of 8 bits wrong. The
cause was the test model of DP16KD, which had no 36-bit form, used by 65 of the card's
137 block RAMs. With the model rewritten, the same netlist passed.

## Results on 6f65b60

| Run | Result |
|---|---|
| `.ci/run`, fresh clone | 48 passed, 0 failed, 10 min 17 s |
| top-four-state | passed, 0 unknown control output events |
| top-gate | passed, 1 block, 1.086 ms simulated in 405 s |
| top-coverage | passed, 91.6% of 4,364 lines of `rtl/` |
| top-full-block | passed, n = m = 2^20 at 6.915 Mb/s, 2^19 + 1 at 3.510 Mb/s, all ones at 6.871 Mb/s, 1,765 s |

## Thirty blocks at 6 Mb/s

The thirty-block run was made once, on a389298 with `SRAM_POWER_UP=zero`, and passed:

```
30 blocks of 2^20 bits: 6.025 Mb/s from the first key frame to the last final key, longest 152.084 ms from key to emission
30 blocks offered, 30 emitted and equal to the reference, 5222.426 ms simulated
- Verilator: $finish at 5s; walltime 17061.683 s; speed 309.490 us/s
```

It was not repeated on the later commits. Multithreaded Verilator (four threads) made the
top-short scenario four times slower, so it was not used.
