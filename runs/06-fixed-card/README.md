# Fixed card, four seeds

This run placed and routed commit 1ffbcce, which holds the corner-turn, zeroization,
four-state and timing fixes after run 04, with `make release-timing` (the `pnr` target on
seeds 1 to 4 side by side, then the setup, hold and crossing checks) and `make bitstream
SEED=1` in a clean worktree with an empty build folder. No `--timing-allow-fail` and no
`--lpf-allow-unconstrained` were used. Placement took 185 to 330 s and routing 438 to
592 s, except seed 1, whose router took 1,249 s to clear its overuse.

## Utilization (seed 1)

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 36,832 | 83,640 |
| TRELLIS_FF | 22,753 | 83,640 |
| TRELLIS_RAMW | 534 | 10,455 |
| DP16KD | 137 | 208 |
| MULT18X18D | 48 | 156 |
| TRELLIS_IO | 173 | 365 |

## Clocks, MHz, and hold

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_ref | 25 | 101.73 | 108.92 | 115.78 | 103.93 |
| clk_usb | 60 | 105.46 | 106.24 | 101.80 | 95.67 |
| clk_rx_a | 125 | 177.59 | 160.90 | 169.89 | 177.53 |
| clk_rx_b | 125 | 638.16 | 737.46 | 689.18 | 738.55 |
| clk_mem | 125 | 141.24 | 157.93 | 131.44 | 145.84 |
| clk_core | 90 | 98.36 | 99.53 | 102.12 | 98.46 |
| hold, worst slack | 0 ps | +294 ps | +317 ps | +228 ps | +215 ps |

```
committed seed meets every clock, 3 of 3 other seeds meet every clock
check_timing: passed
hold: committed seed meets, 3 of 3 other seeds meet
check_hold_seeds: passed
```

Against run 04 the lowest clk_core of the four seeds rose from 89.22 to 98.36 MHz and the
lowest clk_mem from 123.81 to 131.44 MHz. The worst paths of seed 1 are now in other
units: clk_core from the sequencer's state to the engine's drain reservation (10.17 ns),
clk_mem from a block RAM of the output stage to its read register (7.08 ns). clk_core
keeps about 9% over its target on the worst seed, well short of the third that the unit
runs aim at. key_control alone still reaches only 117 to 129 MHz out of context (run 05).

## Clock crossings

`flow/check_crossings.py` passed on every seed with 818 crossing inputs in 59 groups. The
two groups more than run 04 are the SRAM controllers' command-state reset synchronizers,
which synthesis had merged into one flip-flop and now keeps per controller.

```
clk_ref   clk_usb   zeroization.watch_crossing (cdc_sync)                   3       2.49      16.7      met
check_crossings: passed (818 crossing inputs in 59 groups)
```

## Bitstream

ecppack packed the seed 1 configuration (1,205,601 bytes compressed). The bitstream is not
kept. The placement picture (`placement.png`, seed 1) is coloured by top-level instance.
