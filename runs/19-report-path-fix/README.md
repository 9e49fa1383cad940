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
