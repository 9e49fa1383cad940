# Watchdog synchronizer, four seeds

This run placed and routed commit 5d1b497, which passes the reference watchdog's three
clk_ref signals through one synchronizer and completes the crossing table, with the `pnr`
target of `mk/flow.mk` on seeds 1 to 4 side by side (no `--timing-allow-fail`, no
`--lpf-allow-unconstrained`). Seeds 2 and 4 were run first, seeds 1 and 3 later on the same
netlist. Seeds 1 and 3 each missed one clock and ended with an error after writing their
report, SDF and routed netlist. The static placer and the annealing refinement took 168 to
281 s, the router 317 to 469 s.

## Utilization (seed 1)

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 36,584 | 83,640 |
| TRELLIS_FF | 22,644 | 83,640 |
| TRELLIS_RAMW | 534 | 10,455 |
| DP16KD | 137 | 208 |
| MULT18X18D | 48 | 156 |
| TRELLIS_IO | 173 | 365 |

## Clocks, MHz, and hold

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_ref | 25 | 110.42 | 108.60 | 122.88 | 119.27 |
| clk_usb | 60 | 100.59 | 97.53 | 106.06 | 103.75 |
| clk_rx_a | 125 | 186.64 | 172.71 | 174.03 | 181.49 |
| clk_rx_b | 125 | 738.01 | 750.19 | 732.60 | 737.46 |
| clk_mem | 125 | 133.78 | 129.70 | **123.81** | 147.82 |
| clk_core | 90 | **89.22** | 94.09 | 99.00 | 97.09 |
| hold, worst slack | 0 ps | +172 ps | +120 ps | +190 ps | +147 ps |

The committed seed (1) misses clk_core by 0.9%, so the release timing check fails on this
run, although seeds 2 and 4 meet every clock. `flow/check_hold_seeds.py` checked 112,540
register inputs on each seed and found no violation.

The worst clk_core paths run in key_control. On seed 1 it goes from the engine's step
register to the frame-final flag of the key receiver (11.21 ns), and on seed 3 from the
zeroize register through the key CRC's LUT chain (10.10 ns). The worst clk_mem path on
seed 3 runs in SRAM controller 0 from the head of the command queue to the read decision
(8.08 ns). These paths were handed to a timing pass on key_control and sram_port.

## Clock crossings

`flow/check_crossings.py` passed on all four seeds with 815 crossing inputs in 57 groups.
The group that failed on run 03 is now synchronized and well inside its bound:

```
clk_ref   clk_usb   zeroization.watch_crossing (cdc_sync)                   3       2.14      16.7      met
check_crossings: passed (815 crossing inputs in 57 groups)
```

The release target stops at the failing seed before it reaches the crossing check, so the
check was run by hand with the target's command on the four routed netlists. A first try
used a module hierarchy written before 5d1b497 and reported the watchdog as unsynchronized;
the hierarchy was written again from the same sources as the netlist.

## What was not run

ecppack was not run on this netlist. The placement picture (`placement.png`, seed 1) is
coloured by top-level instance.
