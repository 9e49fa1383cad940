# Zeroization clears, four seeds

Two runs placed and routed the card after the zeroization changes that followed run 06,
each with `make release-timing` and `make bitstream SEED=1` in a clean worktree with an
empty build folder, without `--timing-allow-fail` or `--lpf-allow-unconstrained`.

* Run A, commit 58e767c: port A's crossing FIFO keeps its words in flip-flops that the
  zeroization clears.
* Run B, commit 7b09b54, whose RTL is that of 78637ad and of the commits after it: the
  zeroization also clears key_control's key, seed and CRC registers and the output
  stage's read registers.

In both runs one seed other than the committed one missed clk_core, and the target
stopped at that seed before its checks. The checks were then run by hand with the
target's commands on all four seeds. Since then the target runs every seed to its end and
leaves the verdict to `flow/check_timing.py`, which allows a miss on two of the three
other seeds.

## Run B utilization (seed 1)

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 37,255 | 83,640 |
| TRELLIS_FF | 23,347 | 83,640 |
| TRELLIS_RAMW | 525 | 10,455 |
| DP16KD | 137 | 208 |
| MULT18X18D | 48 | 156 |
| TRELLIS_IO | 173 | 365 |

The flip-flop storage of port A's crossing adds about 600 flip-flops over run 06.

## Clocks, MHz, and hold

| Clock | Target | B seed 1 | B seed 2 | B seed 3 | B seed 4 | A seed 1 | A seed 4 |
|---|---|---|---|---|---|---|---|
| clk_ref | 25 | 104.65 | 122.71 | 98.51 | 114.08 | 120.83 | 106.91 |
| clk_usb | 60 | 104.22 | 103.32 | 107.02 | 106.60 | 104.90 | 103.66 |
| clk_rx_a | 125 | 166.22 | 172.59 | 167.93 | 162.63 | 186.85 | 172.29 |
| clk_rx_b | 125 | 711.24 | 636.94 | 711.24 | 589.62 | 736.38 | 765.70 |
| clk_mem | 125 | 133.19 | 146.91 | 142.15 | 157.83 | 151.49 | 129.30 |
| clk_core | 90 | 99.71 | **85.14** | 101.08 | 93.19 | 93.81 | **89.73** |
| hold, worst slack | 0 ps | +225 ps | +299 ps | +156 ps | +228 ps | +210 ps | +293 ps |

Run A's seeds 2 and 3 met every clock (clk_core 103.68 and 102.40 MHz).

```
committed seed meets every clock, 2 of 3 other seeds meet every clock
check_timing: passed
hold: committed seed meets, 3 of 3 other seeds meet
check_hold_seeds: passed
check_crossings: passed (822 crossing inputs in 60 groups)
```

Both runs pass the release timing rule, but clk_core has lost margin since run 06, where
all four seeds met with 98.36 MHz or more. Seed 2 of run B misses by 5.4% on a path of 31
cells from the sequencer's state register to the engine's output queue count (11.74 ns);
on seed 1 the same start point reaches the engine's drain reservation in 10.03 ns. The
changed units are not on these paths, so the loss comes from placement. The sequencer's
state decode into the engine is the path to shorten next.

## Clock crossings

`flow/check_crossings.py` passed on every seed of both runs, run B with 822 crossing
inputs in 60 groups. The new groups are the clear of port A's crossing words, which
enters clk_rx_a at the reset synchronizer inside the FIFO, and the output stage's clear
level into clk_mem through a cdc_sync. The FIFO's flip-flop storage is taken as its data
path because the storage is reset by the FIFO's own synchronized clear.

## Bitstream

ecppack packed the seed 1 configuration of both runs (run B 1,212,333 bytes compressed).
The bitstreams are not kept. The placement picture (`placement.png`, run B seed 1) is
coloured by top-level instance.
