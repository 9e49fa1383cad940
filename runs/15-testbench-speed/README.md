# Card testbench speed (13b6b68)

The thirty-block run needs 5.24 s of simulated time, and the card's testbench ran at about
150 to 215 us/s on 8d5649a, so the run takes 7 to 10 hours (README known issue 1). A perf
profile of the running thirty-block simulation (`perf record -F 499 -p <pid>`) had 17% in
the active-region trigger evaluation, 11% in the active region itself, and about 15% in
Verilator's timing scheduler; much of the RTL was evaluated in the active region.

Cause: Verilator 5.046 keeps #0 scheduling whenever a delay is computed rather than
constant. The PLL, reference clock and PHY models compute theirs, and under #0 scheduling
most of the card is evaluated in the active region. With `--no-sched-zero-delay` the
generated active-region code falls from 36,572 to 4,589 lines. Two board model changes
go with it: the PHY model takes no delay when its carry is zero (a #0 now stops the run),
and the PLL model sets lock in its reference-edge block instead of in a second block on
the same edge, whose order against the first the simulator chose. Without the second
change every CI scenario still passed, but the domain resets came one reference cycle
(40 ns) later and the scenario logs differed.

Speed, full-rate with `+skip_start_wipe`, from the 2 ms to the 42 ms progress line, each
variant run after the other beside other runs (8d5649a with the change, in a separate checkout):

| Variant | Window | us/s |
|---|---|---|
| unchanged build, two runs | 195.2 s, 185.6 s | 204.9, 215.5 |
| gcc profile-guided, -Os, trained on top-mid | 194.7 s | 205.4 |
| `--no-sched-zero-delay` alone | 173.0 s | 231.2 |
| `--no-sched-zero-delay` with the PHY and PLL model changes (committed) | 162.3 s | 246.4 |
| gcc profile-guided, -O2, trained on top-mid, without the flag (not committed) | 158.6 s | 252.2 |

The window is the first 40 ms of a block (seed, key, first passes), not a whole block, so
the whole-run gain is an estimate. The committed variant gave the same scenario logs as
the unchanged build, line for line apart from wall times, for every CI scenario and for
top-start-up, top-wipe-failure and top-zeroize-unlocked-held. Before the PHY model
change, top-lost-clock stopped with ZERODLY at 42.95 ms, which is the check that a #0 at
run time fails the run.

On 13b6b68: `.ci/run` in a fresh clone with an empty HOME ended 53 passed, 0 failed in 15
min 50 s, beside the thirty-block run of 8d5649a; in a clean checkout, top-four-state,
top-gate and the nine full-suite scenarios other than the full-size ones passed
(top-start-up 153 s, top-zeroize-stores 172 s, top-reference-stall 181 s,
top-duplicate-emission 192 s, top-reset-core-emission 209 s, top-wipe-failure 232 s,
top-zeroize-reset-held 239 s, top-reconfiguration 248 s, top-zeroize-unlocked-held 255 s,
nine at a time at low priority), and each scenario log is the same as that of the
release run of 8d5649a (run record 14) line for line, apart from Verilator's wall-time
lines (10 to 19 lines each).

Not tried or not kept: profile-guided compilation with the flag (its instrumented build
takes about 30 minutes and the -O2 build about 50 on the testbench's scenario file),
clang (its build did not finish in 45 minutes), Verilator `-O3`, `--inline-mult`,
`--output-split`, `--x-assign fast`, and fewer trigger schedulers (there are 20).
