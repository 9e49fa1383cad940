# Twelve links: CI, models and four placement seeds

The RTL raises LINK_COUNT to 12 and replaces the grant policy of the key slots: an own
credit for a link that holds no key slot, shared credits counted with the shared slots
bound, an unused shared credit withdrawn at the second tick with the link's 14-bit
generation advanced, the generation's low 7 bits in every key frame's flags, and a first
frame bound only under its link's generation (R48 to R53). It also fixes R47 (port A while
zeroized), the drop counts (R60), the reset style (R61), the two causes of the placement
regions (R62, R63) and port B's emitter path (R59). The figures below are from the RTL of
a3ba635, which the later commits of this record leave unchanged (they change tests,
documents and the flow's PNR_LIMIT); the CI run in a fresh clone is of 873c4d2.

## CI

`make test` in the working tree (5 jobs, beside the four seeds below and other
simulations): 67 passed, 3 failed, in about 15 minutes. The failures and what followed:

| Test | Failure | Fix |
|---|---|---|
| card-lint | the pulse plant was flagged on reset_mem_ports, no longer on reset_mem, after port B's emitter moved to its own reset | the plant's expected nets; passes, 41 s |
| top-twelve-bad-link | expected 0x95 for a descriptor of link 12, where the USB interface manual gives 0xC0 | listed miss, check to the manual |
| top-zeroized-ingest | the card acknowledged and retired the block; the sender model sent it again after the clear | listed miss (R56), sender model |

Excerpts:

```
top-credit-loss: 288 blocks offered, 288 emitted and equal to the reference, 9.031 ms simulated
  credit frames: 554 from the card, 184 dropped, 53 delayed, 62 repeated, 48 replayed
  port A sender: 288 blocks started, 288 first frames acknowledged (longest 5.4 us), 0 refused
top-twelve-limit: 60 blocks offered, 60 emitted and equal to the reference, 1.491 ms simulated
top-twelve-wrap: 22 blocks offered, 22 emitted and equal to the reference, 10.771 ms simulated
top-drop-reports: REPORTS_DROPPED 19 after 100 reports; top-drop-port-a: 16 after 80
unit-key-control: passed (79 s); unit-key-control-8: passed (63 s); mutants: passed (535 s)
```

`.ci/run` in a fresh clone of 873c4d2 with an empty HOME, beside seed 4 above, a fifth
seed and five full-suite scenarios:

```
mutants: passed (783 s)
pack-check: passed (523 s)
unit-sequencer-controller: passed (402 s)
70 passed, 0 failed
real 1112.49 s
```

## Models

`make model`: twelve runs, all passed; `make model-planted`: 32 of 32 planted variants
found (16 min 50 s). The new configurations have two links and one shared key slot, with
the withdrawal, the generation and the tag. Longest run messages_zeroize, 1,477,112 states
in 176 s, against the 300 s limit. They found M7 (a block sent again after a refusal by its
tag, whose first frame is then lost, stalls its link), fixed in key_control with the
refused frame's tag kept, and M8 (which blocks the sender sends again), fixed in the sender
rule.

## Place and route

An early run of the twelve-link RTL with the flow's regions: seed 1 missed clk_mem at
124.38 MHz on port B's emitter (the request crossing's flags through five LUT levels to
read_address's enable, 6.74 ns of routing), seeds 2 and 3 met, and seed 4's router1 still
had about 111,500 overused wires after 3,800 s, when it was stopped. Its clk_mem paths on
seeds 2 and 3 were reset_mem and zeroize_mem across the die. The fixes: the emitter loads a
registered copy of the request (R59), port A and B's transmit side takes reset_mem_ports
(R62), and the regions were dropped. With these fixes alone, before the reset-style change
and M7, the four seeds met every clock, hold, crossing and I/O check: clk_core 100.76,
105.60, 91.84 and 97.19 MHz, clk_mem 142.27, 148.17, 151.61 and 156.47 MHz, router1 420,
631, 416 and 404 s.

Final run, `make release-flow` in a copy of the tree, `--placer static`, no regions:

| Seed | clk_core (90) | clk_mem (125) | usb_clk (60) | clk_rx_a (125) | Router1 | Hold worst |
|---|---|---|---|---|---|---|
| 1 | 103.25 | 149.84 | 106.71 | 169.55 | 324 s | +359 ps |
| 2 | 107.74 | 147.86 | 105.93 | 156.91 | 378 s | +359 ps |
| 3 | 99.37 | 150.72 | 102.23 | 156.18 | 365 s | +359 ps |
| 4 | 99.22 | 126.74 | 101.98 | 149.54 | 3,054 s | +359 ps |

Seed 1 is 14.7% above the clk_core target and 19.9% above clk_mem. Seeds 1 to 3 each placed
and routed in about 14 minutes after a synthesis of 5 minutes. Seed 4 took 59 min 59 s:
it placed with an estimate of 71.78 MHz on clk_core and 81.47 MHz on clk_mem (82.8 to
90.3 and 94.8 to 103.9 MHz on the other seeds), with the pass sequencer, output stage,
bridge and drain multiplier crowded into the right half as on release 1.1's seed 3, and
router1 worked through about 127,000 overused wires for 3,054 s. It meets every clock, but
clk_mem by only 1.4%. No RTL cause has been found: the timing fixes' own run, on the RTL
before the reset-style change and M7, routed seed 4 in 404 s (clk_core 97.19 MHz, clk_mem
156.47 MHz). A fifth placement, seed 9, run once more by hand, met every clock in about 20
minutes (clk_core 100.05 MHz, clk_mem 147.93 MHz).

```
committed seed meets every clock, 3 of 3 other seeds meet every clock
check_timing: passed
hold: 141690 register inputs checked within their own clock, worst slack 359 ps   (each seed)
hold: committed seed meets, 3 of 3 other seeds meet
check_crossings: passed (968 crossing inputs in 71 groups)                         (each seed)
check_io_paths: passed (330 I/O registers, 2470 paths)   worst 3.013, 3.126, 2.951, 2.871 ns
I/O register paths met on seeds: 1 2 3 4
ecppack --compress build/flow/card_1.config build/flow/card_1.bit                  packed
TRELLIS_COMB 41398/83640, TRELLIS_FF 26818, DP16KD 137/208, MULT18X18D 48/156, DCCA 6/56
```

Since this run, the flow stops a seed that has not placed and routed within PNR_LIMIT
(3600 s): `make pnr SEED=8 PNR_LIMIT=20` ended with make's error 124 and no report, and
`check_timing` fails a seed without a report. Seed 4 of this run would have been within the
limit by one second, on a machine loaded with other runs.

Both receive clocks are on global networks on every seed, and each SRAM controller's
command reset synchronizer sits beside its controller. `placement.png` is seed 1.

## Full-suite scenarios on this RTL

`top-abort-ingest`, a listed miss on release 1.1 (R47), passed in 505 s: the next block's
frame during each of the three parity aborts was acknowledged and retired as zeroized,
every listed store read zero, and 3 of 12 blocks were emitted and equal (the rest are
discarded by design). It left the list of misses.

Three top-level checks were brought to the specification after the CI run above: the
descriptor code of links 12 to 15 (0xC0, the USB interface manual's), the passed-over rule in
`top-credit-withdrawal`, and the sender model, which now checks a block queued to be sent
again against the newest credit words before its first frame. On the final testbench every
CI top-level scenario passed (25 of 25; longest top-reset-mem 181 s, top-zeroized-ingest
166 s, three at a time), and of the full suite `top-credit-withdrawal` (993 s; withdrawn
186.383 ms after the grant, link 5 without credit for 20 ms until its waiting block
retired, the refused block sent again and emitted once), `top-twelve-idle-grants` (982 s),
`top-twelve-zeroize` (209 s), `top-duplicate-emission` (187 s),
`top-duplicate-emission-done` (215 s), `top-reconfiguration` (284 s) and
`top-reports-port-a-lost` (962 s) passed. Each changed check failed once on its plant
(bad-link-code, withdrawal-regrant, resend-unchecked).

`top-start-up` failed once on this RTL: the block that it sends during the start-up wipe was
acknowledged and reported as zeroized (0x8A on both paths), where the check still expected
release 1.1's drop. The specification gives the acknowledgement for every zeroization, the
start-up wipe's included, so the check now requires one 0x8A on each path, and the
scenario passes (start-up wipe done 33.566 ms after the power-on reset, card cleared at
33.7 ms). The new form of the check has not been run against an RTL that drops the frame.
Also passed on this RTL: `top-zeroize-stores` (wipes, discard and scrub done 33.807 ms after
the trigger, 70 listed stores, none not zero), `top-gate` (one block of N = 16 equal on the
synthesized netlist) and `top-four-state` (0 unknown control output events).

`top-full-block` and `top-coverage` were started on this RTL and did not end before this
record was written: the card testbench's coroutine file is now 14.6 MB (8.5 MB on release
1.1), and its compiles at -Os for the full-size build and with coverage had both run for
54 minutes without ending. CI compiles that file without optimisation and is not affected.
