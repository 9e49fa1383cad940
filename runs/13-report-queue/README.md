# Port A's report queue (R42) and the release candidate

Design review R42: with clk_mem held in reset, port A's report crossing takes nothing, and
the report fan-out of card_top waited for it, so the host received no report, the
zeroization reports included, until clk_mem returned. In run record 12 (7f73f74)
top-zeroize-unlocked-held and top-zeroize-reset-held failed on that check alone.

The fix gives port A's copy of each report a queue of 64 reports on clk_core
(`lutram_fifo`), which takes every report in the clock in which the fan-out offers it, so
the host's copy no longer waits for port A. The queue drains into port A's crossing once
clk_mem runs again. A report that finds the queue full is not sent on port A; the host
still gets it (README known issue 18).

## Top-level scenarios on the fixed RTL

The card's testbench was built from the RTL of the commit that adds the queue and run on
every CI scenario and every full-suite scenario except the two full-size ones, 14 at a
time on the 15-core machine with nothing else running (wall times in brackets):

```
top-zeroize-unlocked-held: passed [290 s]
top-zeroize-reset-held: passed [294 s]
top-reset-mem: passed [178 s]
top-zeroize-stores: passed [184 s]
top-start-up: passed [182 s]
top-reference-stall: passed [213 s]
top-duplicate-emission: passed [215 s]
top-reset-core-emission: passed [234 s]
top-reconfiguration: passed [292 s]
top-wipe-failure: passed [299 s]
```

and top-short, top-segment, top-mid, top-interleave, top-errors, top-parity,
top-lost-clock, top-host-zeroize, top-reset-usb, top-reset-rx-a, top-reset-rx-b,
top-reset-core, top-mdio and top-credit-loss passed. The two held-memory scenarios are no
longer listed misses.

A first fix, which let the fan-out skip port A while clk_mem was down, was tried on
7f73f74 and not kept: it lost port A's reports of every short clk_mem reset, so
top-reset-mem and top-zeroize-stores failed.
