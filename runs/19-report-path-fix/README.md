# Report-path fixes (R44, R45)

Two faults found on the RTL of release 1.0 by the scenarios of run record 16 were fixed in
the RTL: the USB response builder copies a message from the message crossing when it takes
it and pops the crossing in the same clock (R44), and the command executor keeps block
reports in a LUT RAM queue of 64 on clk_core instead of one hold register (R45). The tests
were written before the fix and not changed by it, apart from the usb_bridge unit
testbench, whose report stimulus raced the executor's registers (below).

## Runs in a separate worktree with the fix (2 cores)

| Run | Result | Wall time |
|---|---|---|
| top-report-queue-held | passed: 32 reports made, 32 to the host in order, 32 in port A's queue, 0 dropped | 214 s |
| top-reports-host-lost | passed: block emitted once, no stale packet, descriptor timeout 0xA5 152.4 ms after the description (window 93.2 to 186.4 ms) | 908 s |
| top-report-queue-overflow, top-short, top-errors, top-interleave | passed | 4, 2, 2, 4 s |
| top-host-zeroize, top-reset-core | passed | 147, 167 s |
| unit-usb, testbench fixed | passed: 100 reports while the host reads nothing, 19 dropped as worked out before the run, late chip outputs passed, five planted faults caught | 66 s |
| unit-usb, testbench fixed, executor of release 1.0 | failed as it must: 82 of 100 dropped, 19 expected | about 50 s |
| usb_bridge out of context, `--placer static --seed 1` | clk 137.16 MHz against 120, usb_clk 114.35 MHz against 80 (release 1.0: 127.60 and 116.67) | 73 s |

The usb_bridge unit testbench drove report_valid with a non-blocking write just after a
rising edge. In this Verilator build the executor's registers saw it at that same edge and
its combinational push a clock later, so with the queue the testbench counted 40 of 40
reports dropped while the queue held 0 to 22. It now drives the report on the falling
edge, and its check sends 100 reports and requires exactly 19 dropped (queue 64, crossing
16, builder 1).

Cost out of context: 3,885 against 3,428 LUT4 with carry and distributed RAM, 2,073 against
2,005 registers, 91 against 47 DPR16X4, 4 EBR as before. The new clk_core critical path runs
from the crossing's full flag through the choice of the upstream message to the queue's
write enable (7.29 ns).

Left as they are: the bridge's executor resets asynchronously and lutram_fifo
synchronously (a SYNCASYNCNET warning of `verilator -Wall`, which no CI lint covers); the
queue keeps its contents while clk_core is stopped in reset, with nothing leaving since
the crossing's write side is held (read from the RTL, not proved); a report can wait behind
up to 80 other messages. Other task-driven inputs of the usb_bridge testbench may race the
same way; they were not examined.

## CI and place and route of 8b46ffc

`.ci/run` in a fresh clone with an empty HOME:

| Commit | Result | Wall time | Beside |
|---|---|---|---|
| 8b46ffc | 57 passed, 0 failed | 21 min 4 s | `release-flow` of 8b46ffc (four seeds) and the thirty-block run |
| 79db87f (documents only since 8b46ffc) | 57 passed, 0 failed | 20 min 37 s | seed 3 of that `release-flow` and the thirty-block run |

The card's testbench build is the long pole: it ended 17 minutes into the second run
(its largest generated file, `Vtb_card_tb_card__1.cpp`, is 8.5 MB and holds one
coroutine of 111,267 lines, the testbench's initial process with the scenario tasks
inlined), and the top-level scenarios waited for it. `mutants` took 760 s and `pack-check` 419 s beside it.

`make release-flow` in a fresh clone of 8b46ffc with an empty build folder, started
05:41. Seeds 1, 2 and 4 ended within 20 minutes; seed 3 was still in the router when this
record was written (router1 at 2,537 s with 148,302 arcs left and no progress over the
last 6,000 iterations), so the target had not ended and seed 3 is not reported. At 09:15
its router was at 11,897 s with 119,073 arcs left, and the run was stopped at 09:26. The checks
were run by hand on the three routed seeds (`check_timing.py`, `check_hold.py`, `make
crossings-release` and `make io-paths-release` with `RELEASE_SEEDS="1 2 4"`):

```
build/flow/report_1.json  clk_mem 149.79 MHz  clk_core 101.93 MHz  (clk_ref 106.91, clk_usb 106.89, clk_rx_a 180.21, clk_rx_b 711.24)
build/flow/report_2.json  clk_mem 152.42 MHz  clk_core 103.64 MHz
build/flow/report_4.json  clk_mem 156.76 MHz  clk_core 104.85 MHz
committed seed meets every clock, 2 of 2 other seeds meet every clock
hold worst slack: seed 1 +317 ps, seed 2 +359 ps, seed 4 +359 ps (134,958 register inputs)
check_crossings: passed (892 crossing inputs in 66 groups), seeds 1, 2 and 4
check_io_paths: passed (330 I/O registers, 2470 paths), seeds 1, 2 and 4
  worst margin: seed 1 2.179 ns, seed 2 3.074 ns, seed 4 2.861 ns
```

The committed seed's bitstream packed (`make bitstream SEED=1`, `ecppack --compress`).
Placement took 199 to 303 s a seed and routing 395 to 439 s for seeds 1, 2 and 4. On
631db10 (the RTL of release 1.0 with the same regions) seed 3 was also the slowest to
route (1,380 s against 384 to 495 s, run record 17).

In the same clean checkout of 8b46ffc: `make top-four-state` passed (212 s, no unknown
control output, one block of N = 16 in Icarus) and `make top-gate` passed (441 s, one block
of N = 16 emitted and equal on the synthesized netlist of 8b46ffc).
`make top-coverage` in the same checkout passed in 2,488 s: 92.7% of 4,573 lines of `rtl/`
over the CI scenarios, target 90% (lowest: lane_twiddle 45.8%, drain_multiplier 77.1%,
sram_wipe 81.8%, usb_bridge 83.3%; command_executor 87.7%, response_builder 100%).
