# Tests added on the RTL of release 1.0

Every run below used the RTL of 8d5649a (rtl/ and constraints/ are unchanged up to this
record's commit), beside the thirty-block run of run record 18, at most two cores each.

## Torn commands (known issue 3, R43)

`sram_tear_tb` (tests/unit/sram_controller/) deposits a part-old, part-zero word into each
register that a clear or reset reaches through an asynchronous input, at the time it
arrives within a clk_mem clock, over four mask families, with key-pattern traffic, a wipe
request 0 to 400 ns after zeroize, and clk_mem and clk_core resets around it. The device is
scaled to 1,024 words; the 50 ms budget scales to 12.207 us.

| Target | Wall time | Result |
|---|---|---|
| `make unit-sram-tear` (CI) | 39.8 s with the build, main checkout | passed, 150 trials at each of clk_core 90, 120 and 60 MHz |
| `make unit-sram-tear-long` | 3 min 22 s with the build, separate worktree | passed, 6,000 trials, 13,200 tears |
| `make unit-sram-tear-planted` | 31.0 s, main checkout | passed, 21 planted checks, each failed with its message |

Outcome counts of `unit-sram-tear-long`, summed over the three clk_core rates:

```
command FIFO read register torn                       6,000
  no command taken from it in that clock              3,984
  dropped at entry, bit 55 torn to zero                 463
  dropped at entry, wipe active                           6
  dropped from the queue by the wipe                    113
  executed as a read before the wipe                    857
  posted, dropped from the write buffer by the wipe     284
  written to the SRAM before the wipe                   293
  executed after the wipe started                         0
queue and buffer control torn by reset_core             600 (55 reads, 41 writes issued at the edge)
walk or filler write under a clk_mem read             2,470 (0 with the read register not held)
nonzero writes at the SRAM after the wipe's first     0
key words checked zero after the wipe               280,003
longest zeroize or request to wipe done               9.700 us of 12.207 us
```

No fault was found and no RTL was changed. The stray read or write that a clk_core reset
can issue at its edge is now described in the SRAM controller manual (Resets). Left out:
metastability lasting past one edge, tears of the command FIFO's pointers at a clk_core
reset, and zeroize_control's order of triggers (random ranges stand in).

## Events during an abort and parity on the source reads (known issue 10)

New cases of the sequencer's unit testbench: a clk_core reset (with zeroize, as on the card),
a zeroize during a parity abort, and the next block's key and seed offered on every clock,
each at the first, middle and last clock of an abort or at fractions of its length; and
parity errors on the key and seed corner-turn reads and on the array A and B source reads.

| Target | Wall time | Result |
|---|---|---|
| `make unit-sequencer-abort-events` (CI) | 273 s for both CI targets with the simulator build, main checkout | passed, 41 cases; its four planted runs each failed with their message (ingest held back, scrub bound 100 clocks, stale reads marked, a key bit flipped) |
| `make unit-sequencer-parity-sources` (CI) | (with the above) | passed, 30 cases; the fault on an empty range and the fault outside the turn each reported |
| `make unit-sequencer-abort-events-sweep` | 363 s, separate worktree | passed, 454 cases: 188 resets, 61 zeroizes, 188 ingests at 14 points of 17 aborts; longest abort 3,939 clocks; scrubbed 17,208 clocks after every reset, 17,200 to 21,050 after zeroize (bound 38,300) |
| `make unit-sequencer-parity-sources-sweep` | 400 s, separate worktree | passed, 342 cases, N = 128 to 2^17, longest abort 9,861 clocks |
| `make unit-sequencer-controller-abort-events` | 97 s, separate worktree | passed, 33 cases with the SRAM controller RTL |
| `make unit-sequencer-abort-events-planted` | 11 s, separate worktree | passed: the build that clears two of three engine buffers fails 6 of 7 cases, and the abort-error, sink and quiet faults are each reported |

No fault of the RTL was found. Found by the runs and by reading, and listed in known issue
10: ingest during the sequencer's scrub would be taken and lost (read from the RTL, not
run), a zeroize that falls before the engine clear starts skips the clear, and back-to-back
ingest made an abort up to 184 clocks longer (510 against 326). Four checks were seen to
fail only with a temporary copy of the testbench, outside the make targets: no done after
a reset, the quiet window before the next job, scrubbed raised, and job_ready low while
zeroized. Six checks were never seen to fail: "no abort began", "no done within the bound
of the event", "busy before the next job", "not idle after the scrub", "the next job was
not taken" and "the next block did not finish".

## Report paths (known issues 8 and 18, R44 to R46)

Six top-level scenarios (`tests/top/scenarios_reports.svh`), each run in a separate
worktree with `runscn.sh` on a testbench build of 0b75f04 with the scenarios added; the
full-suite ones take about 160 us of simulated time a second.

| Scenario | Suite | Wall time | Result |
|---|---|---|---|
| report-queue-overflow | CI | 5 s | passed: clk_mem held through clock_reset's request from the testbench (no zeroization), 80 missing-frame reports, host 80 in order, port A the first 64 in order, `port_a_reports_dropped` 16, then a block equal |
| report-queue-held | full | 284 s | failed (listed miss, R45): 16 keys and 16 descriptors, memory PLL out of lock for 3 ms, 32 reports queued for port A and delivered in order after, 0 dropped, wipe done 36.564 ms after the trigger, next block equal; the host received 20 of the 32 |
| reports-host-lost | full | 1,062 s | failed (listed miss, R44): the descriptor timeout freed the seed slot 152.407 ms after the description (window 93.207 to 186.414 ms), the block was emitted once and a later block was equal, but the host received a second, well-formed descriptor result for (2, 20) in place of the held report |
| reports-port-a-lost | full | 1,033 s | passed: 14 reports on both paths, 2 on the host's only; the sender sent those 2 again, their keys were discarded for seed timeout (0x85) 152.403 and 152.303 ms after acceptance, all 16 key slots free again, nothing emitted, next block run |
| duplicate-emission-pulse | full | 232 s | passed: reset 4.184 us after the frame end, one clk_mem clock after the done pulse; no report, both blocks sent and described again, second copy equal |
| duplicate-emission-done | full | 212 s | passed: reset 34.6 ns after the done pulse, after key_control registered it and before it retired the block; second copy equal |

Causes, read from the RTL: `response_builder.sv` builds its packet from the message
crossing's head without a copy and pops it after the last byte, and the clk_core reset's
flush moves the crossing's read address to a stale word (R44); `command_executor.sv` holds
one report beside the 16-entry message crossing and drops the others while the USB drains
one every 0.25 us (R45). More than 64 reports cannot be made through the pins while clk_mem
is down, since every hold of it is a zeroization trigger (R46).

Each check was seen to fail with a `+plant=` argument (report order swapped, drop count off
by one, hold ended early or by CONTROL, timeout window moved, reset moved out of its window,
an extra report made, the case not reached). Not seen to fail, since each needs its own
run of 17 to 20 minutes: the seed-timeout, key-slot and resend-count checks of
reports-port-a-lost, the slot counts after the description in reports-host-lost, and the
resend count of the two duplicate-emission scenarios. The forces of the new scenarios go
through `TB_FORCE` (run record 18).
