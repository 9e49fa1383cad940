# Release 1.1 runs

The RTL under `rtl/` and `constraints/` is that of 8b46ffc (the report-path fixes R44 and
R45 after release 1.0). 98aad64 changes only how CI builds the card's testbench, and it is
the commit of the release runs below.

## CI with the testbench coroutine compiled without optimisation

The card's testbench puts its initial process, with every scenario task inlined, into one
coroutine in one generated file (`Vtb_card_tb_card__1.cpp`, 8.5 MB). Compiled alone on this
machine, beside other runs:

| Optimisation | Wall time | Peak memory |
|---|---|---|
| -Os (the generated makefile's) | 880 s | 2.1 GB |
| -O1 | 793 s | 3.1 GB |
| -O0 | 107 s | 1.8 GB |

`tests/top/slow_coroutine.mk` compiles every generated file over 4 MB as Verilator's slow
files are compiled (no optimisation, with their precompiled header), and only the CI build
reads it; the build for the full-size runs keeps -Os. The whole CI build of the testbench
took 149 s at `-j 2`, and top-mid ran in 21.5 s with the file at -O0 against 25.7 s from
the -Os build of the same sources, both at once on the same machine. The makefile stops with
an error when no generated file is over 4 MB (shown with a wrong `VM_PREFIX`), so that a
smaller testbench cannot leave the rule silently unused.

`.ci/run` in a fresh clone of 98aad64 with an empty HOME, beside the thirty-block run, one
routing seed and the builds and simulations of other tests:

```
mutants: passed (757 s)
pack-check: passed (403 s)
unit-sequencer-controller: passed (421 s)
top-mid: passed (34 s)
57 passed, 0 failed

real	15m25.853s
```

The testbench was built 189 s after the run started, and `mutants` is now the long pole.

## make full on 98aad64

`make full` in a clean clone of 98aad64 with an empty build folder, started 10:30 UTC, with
`top-full-rate` left out of its list (`FULL_TESTS` given on the command line) since the
thirty-block run was already running from a clean clone of f52f90b (below), whose `rtl/`,
`constraints/`, `tests/` and make fragments build the same full-size testbench. `make model`
and `make model-planted` ran beside it in a second clean clone.

| Target | Result |
|---|---|
| top-full-block | passed, 3 of 3 blocks equal: n = m = 2^20 152.545 ms from ready to emission (6.874 Mb/s, SRAM share 48.8% at 6 Mb/s), n = m = 2^19 + 1 149.437 ms (3.508 Mb/s), all ones 152.684 ms (6.868 Mb/s); 493.882 ms simulated in 2,346 s |
| top-gate | passed, one block of N = 16 equal on the synthesized netlist |
| top-four-state | passed, 0 unknown control output events after power-up |
| top-coverage | passed, 92.7% of 4,573 lines of `rtl/` (target 90%) |
| top-start-up | passed, both SRAMs wiped 33.566 ms after the power-on reset |
| top-zeroize-stores | passed, 70 stores read back zero, wipes, discard and scrub done 33.807 ms after the trigger |
| top-zeroize-unlocked-held, top-zeroize-reset-held | passed, failure on LED 3 49.999 ms after the trigger, stores read back at 50.010 ms, 70 listed, none left |
| top-reference-stall, top-wipe-failure | passed, wipe done 36.118 ms after the trigger; failure shown 50.001 ms after it |
| top-reset-core-emission, top-duplicate-emission, -pulse, -done, top-reconfiguration | passed |
| top-report-queue-held | passed, 32 of 32 reports to the host and to port A in order |
| top-reports-host-lost | passed, descriptor timeout 152.407 ms after the description, 1,268 s |
| top-reports-port-a-lost | passed, seed timeouts 152.403 and 152.303 ms after acceptance, 1,265 s |
| model-full, unit-drain-multiplier-full | passed |
| unit-zeroize-full, unit-zeroize-planted | passed |
| unit-sequencer-full and its abort, parity and controller runs, sweeps and planted runs (12 targets) | passed; abort-events sweep 454 cases, parity-sources sweep 342 |
| unit-sram-mutants, unit-sram-tear-long, unit-sram-tear-planted | passed |
| sram-ooc, sram-place, sequencer-ooc, net-timing, net-io-routed | passed |
| `make model` (second clone) | passed, seven models, longest messages_faults 856,265 states in 137 s (limit 300 s), 11 min 48 s in all |
| `make model-planted` (second clone) | passed, every planted variant found, 9 min 48 s |

Every figure above that release 1.0 also made (run record 14) is the same.
