# ankobra-pa

Production image of a QKD privacy amplification card on an LFE5U-85F (speed grade 8,
CABGA381). The card takes reconciled key blocks of up to 2^20 bits on RGMII port A,
multiplies each by an m x n binary Toeplitz matrix built from a seed that the host sends
over a 245-style USB FIFO, and sends the m-bit final key on RGMII port B. The product is
computed as a number-theoretic transform over p = 23,068,673 through two external
4M x 36 synchronous SRAMs, and must equal the GF(2) matrix product bit for bit. All RTL
is SystemVerilog and is in `rtl/`.

The documents in `doc/` are the reference manual: start with `doc/specification.rst`,
`doc/interface.rst` and `doc/pin_plan.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It lints, runs the unit testbenches and the short top-level scenarios against the
reference model, checks the frozen pin plan, the flow checks and the planted faults,
synthesizes the whole card with yosys (`read_slang`, `synth_ecp5 -nowidelut`) and packs
it with `nextpnr-ecp5 --pack-only`. It ends with a line `N passed, N failed`. The tools
are the installed yosys with its built-in `read_slang`, nextpnr-ecp5, ecppack,
Verilator 5 and Icarus Verilog; `.ci/run` installs any that are missing from Debian's
packages.

The full-size runs are one target, outside CI:

    make full

It runs the reference and transform models on thirty 2^20-bit blocks, the full-size unit
and top-level runs (the zeroization scenarios among them), and `release-flow`: place and
route of four seeds with the setup, hold, clock-crossing and I/O register path checks,
then the committed seed's bitstream and floorplan report. `make top-full-rate
RATE_FIRST=k RATE_COUNT=c` runs c consecutive blocks of the thirty from block k. `make model` runs the Murphi models of the block protocol
(Debian package rumur). Build products go to `build/`, which may be a link to a cache
folder. Every stage is keyed by the content of its inputs, so a fresh checkout with the
same sources reuses a kept result.

## Status

Release 1.1 is commit 98aad64. Its RTL is that of 8b46ffc, which is release 1.0 (8d5649a)
with the two report-path fixes R44 and R45 (run record 19); 98aad64 adds only a faster CI
build of the card's testbench. `make full` ran in a clean checkout of 98aad64 with an
empty build folder, `.ci/run` in a fresh clone, and `make model` and `make model-planted`
in a second clean checkout (run record 20, `runs/20-release-1.1`). `make full` passed, 43
of 43, in 4 h 35 min, with all four release seeds meeting every clock, hold, crossing and
I/O path check. The thirty-block run (`top-full-rate`) was left out of that `make full`
and ran from a clean checkout of f52f90b, whose sources build the same full-size
testbench, with an empty build folder: 30 of 30 blocks emitted once and equal to the
reference, 6.023 Mb/s, in 6 h 2 min. Later commits add tests and documents on the same
RTL: one test found the open finding R47. Figures below come from run record 20 unless a
row names another run; release 1.0's records are run record 14 and the later runs on its
RTL are run records 15 to 18.

| Requirement | State | Evidence |
|---|---|---|
| Output equal to the GF(2) product | met through the card's pins on every CI scenario (N = 1 to 2^15, all-ones key and seed, interleaved links, errors, parity faults, a lost clock, host zeroization, each domain reset, credit loss), on three full-size blocks, on the thirty full-size cases, and on the gate-level netlist for N = 16 | `make test`, `top-full-block`, `top-full-rate`, `top-gate` |
| 6 Mb/s on 2^20-bit blocks | met through the card with the start-up wipe and random SRAM contents: 152.545 ms a block, 6.874 Mb/s (all ones 152.684 ms, 6.868 Mb/s); n = m = 2^19 + 1 takes 149.437 ms, 3.508 Mb/s, since it needs the same 2^21-point transform | `top-full-block` |
| SRAM share below 70% | 48.8% at n = 2^20 through the card, 48.9% derived | `top-full-block`, `make model-budget` |
| Thirty consecutive 1-Mbit blocks at 6 Mb/s, every output equal to the model | met on release 1.1 (run record 20): thirty consecutive 2^20-bit blocks with a fresh key and seed each (cases p100 to p129), SRAMs at random power-up contents and the start-up wipe, 30 of 30 emitted once and equal to the reference, 6.023 Mb/s from the first key frame to the last final key, longest block 152.685 ms from key to emission, 5,257.650 ms simulated in 21,743 s; SRAM share 48.8% a block (`top-full-block`). The same figures on release 1.0 (run record 18). The reference and transform models pass on all thirty (`model-full`) | `top-full-rate` |
| Every clock, committed seed and one of three others | met on all four seeds of release 1.1 (run record 20): committed seed 1 clk_core 101.93 MHz (13.3% above 90), clk_mem 149.79 MHz (19.8% above 125), usb_clk 106.89 MHz (60), rx_a 180.21 MHz (125); seeds 2 to 4 clk_core 103.64, 106.61 and 104.85 MHz, clk_mem 152.42, 148.21 and 156.76 MHz. Seed 3 took 14,911 s in the router (known issue 4). On release 1.0 with the regions (run record 17) all four seeds also met | `make release-flow` |
| Hold | met on all four seeds of release 1.1, 134,958 register inputs each, worst +317 ps on the committed seed and +359 ps on seeds 2 to 4 (run record 20) | `flow/check_hold_seeds.py` |
| Clock crossings listed, synchronized and bounded | met on all four seeds of release 1.1 (892 crossing inputs in 66 groups, run record 20), and of run records 14 and 17 | `flow/check_crossings.py` |
| Every I/O register path bounded | met on all four seeds of release 1.1: 330 I/O registers and 2,470 paths each, worst margin 2.179 ns on the committed seed (clk_mem), 3.074, 2.229 and 2.861 ns on seeds 2 to 4 (run record 20) | `flow/check_io_paths.py`, `doc/pin_plan.rst` |
| Bitstream | packs for the committed seed of release 1.1 (run record 20) and of 8d5649a | `make bitstream`, `make release-flow` |
| Frozen pin and bank plan, 173 pins | met and checked; clock targets and PLL dividers checked against the clock plan | `make pins-check`, `flow/check_clocks.py` |
| USB capture for both FIFO chip classes | met on paper: rising-edge capture behind a 127-tap delay, worst slack 0.018 ns (hold) for both classes, with assumed figures | `doc/pin_plan.rst`, `make net-io-packing`, `make unit-usb` |
| Zeroization of every key store within 50 ms | met at the top level for the 70 stores of `tests/cases/zeroize/stores.txt`: all zero after a memory PLL loss in an emission (wipes, discard and scrub done 33.807 ms after the trigger), and all zero 50.010 ms after a memory PLL loss or a held memory reset in the middle of a job with clk_mem kept down (R18), with the host's reports of the discarded blocks received while clk_mem stays down (R42); start-up wipe done 33.566 ms after the power-on reset; a clk_ref stall (wipe done 36.118 ms after the trigger) and a wipe that cannot finish (failure at 50.001 ms) reported; open: stores that need a running clk_mem (known issue 2) | `top-zeroize-stores`, `top-zeroize-unlocked-held`, `top-zeroize-reset-held`, `top-start-up`, `top-reference-stall`, `top-wipe-failure` |
| No port accepts a transfer while the logic behind it is in reset | met in every top-level scenario: both sides of all ten crossing FIFOs, both SRAM core ports and the register bus checked at each clock, and an access made during each domain reset | `top-reset-*` |
| Cumulative credits | met: 256 blocks on eight links with 481 credit frames, 160 dropped, 45 delayed, 54 repeated and 42 replayed, none refused | `top-credit-loss` |
| Duplicate emission and reconfiguration | a block emitted again after a clk_core reset is identical to its first copy (R19); after a modelled reconfiguration the sender forgets its epoch on the host's word and five of five blocks are emitted (R15) | `top-duplicate-emission`, `top-reconfiguration` |
| PHY management | met: the host's PHY set-up on both PHYs with read back, 2.279 ms after the PHY reset | `top-mdio` |
| No unknown control output after reset (four-state) | met: 0 events, one block of N = 16 in Icarus | `top-four-state` |
| 90% line coverage | met: 92.7% of 4,573 lines of `rtl/` over the CI scenarios on release 1.1 (92.6% of 4,581 lines on 8d5649a; lowest on both: lane_twiddle 45.8%, drain_multiplier 77.1%, sram_wipe 81.8%, usb_bridge 83.3%) | `top-coverage` |
| Review findings R1 to R47 | each has a row in `doc/design_review.rst` with its test; R1 to R42 and R44 and R45 are fixed (R44 and R45 after release 1.0, run record 19), R43 and R46 needed no change; R47 (a key frame while zeroized is dropped unacknowledged, against the specification) is open, and its test `top-abort-ingest` is a listed miss (known issue 10) | |
| Block protocol model-checked | two Murphi models in seven runs, longest 137 s (messages_faults, 856,265 states) against the 300 s limit, on release 1.1 beside `make full`; 22 planted variants each found | `make model`, `make model-planted` |
| Planted faults | 18 rows of `tests/mutants.csv`: 11 live and caught, 7 shown equivalent; 18 SRAM controller rows caught | `make mutants`, `make unit-sram-mutants` |
| CI within twenty minutes | met on release 1.1: `.ci/run` in a fresh clone with an empty HOME ended 57 passed, 0 failed in 15 min 26 s beside the thirty-block run and other runs, and in 15 min 52 s on ea3d991, whose testbench adds the tests of run record 20 (run record 20). The card's testbench now builds in about three minutes, and `mutants` (757 s) is the long pole. 8b46ffc took 21 min 4 s (run record 19) | `.ci/run` |

## Known issues

1. The thirty-block run takes six hours in one simulation (6 h 2 min on release 1.1 at
   243 us/s with the build without the testbench's forces, 7 h 11 min on release 1.0 with
   forces), so it must start at the beginning of a session and was run beside `make full`
   rather than inside it. Profile-guided compilation was not tried.
2. Zeroization with clk_mem down for good: port B's word buffer (up to 512 words of final
   key) is walked only once clk_mem's reset ends, and the SRAM controllers' write buffer,
   write pipeline and response skid are cleared in the reset only while clk_mem's clock
   runs, which an unlocked PLL need not keep doing. The SRAMs cannot be wiped either. The
   failure is reported at 50 ms. The top-level PLL model keeps its clock running out of
   lock, and the held scenarios have no emission in flight, so the top level reads all 70
   stores zero; unit-sram stops clk_mem and counts the stores that stay.
3. Torn commands at the zeroization clear and at the resets are simulated by
   `unit-sram-tear`, which tears the SRAM controller's command read register, response read
   register, queue and queue control at the clk_mem edge at which each clear lands: in
   6,000 trials no torn command ran after the wipe started, and every SRAM word and store
   was zero after it (run record 16, R43). The model leaves out a register that stays
   metastable past the next edge, tears of the command FIFO's pointers at a clk_core reset,
   and the card-level order of the triggers, for which random ranges stand in. A clk_core
   reset can issue one stray read or write at its edge, which the wipe that it triggers
   overwrites.
4. Routing time of seed 3: since release 1.0 the flow keeps three small groups of cells in
   regions (`flow/regions.py`, the floorplan manual), and every clock and hold is met on
   all four seeds of release 1.0 (run record 17) and of release 1.1 (run record 20). Seed
   3 places badly: the legalisation of its block RAM puts the pass sequencer and output
   stage in the right half and the engine in the left (wire length 317,012 against 264,607
   to 274,856 on the other seeds), and router1 spends hours on a few arcs in the
   congestion: 14,911 s on release 1.1 against 419 to 474 s for the other seeds, so
   `release-flow` takes over four hours. Its timing is met all the same (clk_core 106.61
   MHz, clk_mem 148.21 MHz). Two attempts to shorten it did not help (run record 20):
   router2 routes every seed in minutes but misses clk_mem on all of them, and regions
   for the sequencer and the engine gave seed 3 a better legalisation but an annealing
   refinement that made no progress beside the other runs. The regions hold the symptoms
   of two earlier placements, not their causes: both SRAM controllers' command reset
   synchronizers take their asynchronous input from one net, and rgmii_b_rxc is not on a
   global clock net. Both causes are RTL changes. The simulations of `make full` do not
   depend on placement.
5. The full-size runs are long: the thirty-block run about six to seven hours,
   `top-full-block` about 40 minutes, each run of ten consecutive full-size blocks about
   two and a half hours, the report-path scenarios of the descriptor timeout about 20
   minutes each, the zeroization, duplicate-emission and reconfiguration scenarios three
   to five minutes each, and `release-flow` over four hours for seed 3's routing (known
   issue 4). `make full` builds a second card testbench at -Os for the
   full-size runs (about 15 minutes), since the CI build compiles the scenarios' coroutine
   without optimisation (run record 20).
6. Margins that rest on assumed figures: the USB capture's 0.018 ns of hold, the SRAM
   capture's 85-tap delay (tap delay 25 ps plus or minus 15%, not timed by nextpnr, and
   zero in simulation), the SRAM, RGMII and USB chip figures marked assumed in the pin
   plan, the PHY's MDIO addresses, delay register and recovery time, and a 15 ms PLL lock
   that leaves 1.4 ms of the start-up wipe's 50 ms.
7. After a reconfiguration the epoch starts again at 1, and the sender forgets its epoch
   only on the host's word (R15). top-reconfiguration models a reconfiguration by holding
   the power-on reset and returning the registers that have an initial value and no reset;
   registers without either, and every RAM, keep their contents in it. The key frame
   carries only the low 8 bits of the epoch, which repeat every 256 clk_core resets.
8. After a clk_core reset the host and the sender can disagree on whether a block has an
   outcome, since the two report paths are flushed apart. `top-reports-host-lost` and
   `top-reports-port-a-lost` show the specification's outcome: the host's seed slot is
   freed by the descriptor timeout (152.4 ms after the description with TIMEOUT 1), the
   keys that the sender sends again time out for their seeds, and no key is emitted twice
   or wrong. Both parts of the duplicate-emission window are tested
   (`top-duplicate-emission`, `-pulse`, `-done`). `top-reports-host-lost` failed on the
   RTL of release 1.0, where a clk_core reset under the bridge's response builder sent the
   host a stale packet (R44), and passes since the builder copies the message (run record
   19). Each check of these scenarios was seen to fail with a `PLANT` value
   (run record 20), except the acceptance of a key sent again and the count of discarded
   blocks emitted in `top-reports-port-a-lost`.
9. The key_control testbench with LINK_COUNT = 12 fails its interleaved case: with 12
    links an idle link holds a credit on a shared key slot, and a busy link waits for the
    frame timeouts. Twelve links are for after the release.
10. Aborts met by a clk_core reset, by a zeroize during a parity abort and by the next
    block's ingest, and parity errors on the corner-turn and array-source reads, are tested
    in the sequencer's unit testbench (41 and 30 cases in CI, 454 and 342 in their sweeps,
    33 with the controller RTL; all pass, run record 16). Through the card, a parity fault
    on array B aborts the inverse pass of a one-segment job (3,536 clk_core clocks), and
    `top-abort-reset`, `top-abort-zeroize` and `top-abort-ingest` (full suite, about ten
    minutes each, run record 20) put their event at the start, middle and end of it. The
    reset and zeroize scenarios pass: wipes done 33.75 ms after the parity error, every
    listed store zero, the aborted block discarded as zeroized and never emitted, the next
    block equal. `top-abort-ingest` is a listed miss (R47): the next block's key frame,
    which arrives while the card is zeroized, is neither acknowledged nor reported, against
    the specification; its descriptor and seed chunk are refused and the block after the
    clear is equal. Through the card every abort is also a zeroization, so the unit case of
    the next block's ingest taken during an abort cannot happen there, and the end point
    falls about 1.6 us before the abort's last clock. Not tested: parity on the corner-turn
    and array-source reads through the card, a sequencer reset outside an abort or during
    the engine clear, the controllers' wipe beside the sequencer, ingest during the
    sequencer's scrub (read from the RTL, not run: a word offered then would be taken and
    lost; the card never offers one), and zeroize falling before the engine clear starts
    (the clear is then skipped; the host cannot clear so early on the card). The unit
    testbench's reset also resets its SRAM model, unlike the card's clk_core reset. Every
    check of the unit event cases is seen to fail in
    `unit-sequencer-abort-events-planted` (run record 20); the job_ready check only by
    lowering zeroize just before it is read, since the RTL cannot raise job_ready while
    zeroize is high. A PHY that stops RXC during its set-up would trigger a lost-clock
    zeroization; the PHY model does not stop RXC.
11. Counts above the requirements' estimates, kept as built: key_control (about 3,170
    LUT4 against 1,500), the key ports (key_frame_tx's credit table 1,137 LUT4 with
    carry), pass_sequencer (about 4,360 LUT4 out of context against 4,500 with unpack and
    repack, plus the output stage), drain multiplier (16 MULT18X18D against 9), twiddle
    storage (8 EBR against 6), USB bridge (about 3,420 LUT4 against 2,600), and each SRAM
    controller since the FIFO clears (1,840 LUT4 and 1,631 flip-flops in sram-pack against
    1,600).
12. `conflict_stalls` of the engine is held at zero, because the bank map leaves no clock
    that waits for a bank; the exhaustive check is `make bank-map-check`.
13. The transpose step takes about 3 ms a block against the 1.09 ms of the budget, which
    is why a block takes about 150 ms rather than 133 ms with an ideal memory.
14. The gate-level DP16KD model follows yosys's ECP5 library for the 36-bit pseudo-dual
    port (low half on DOA). The vendor's memory guide could not be read here.
15. The four-state run covers one block of N = 16 and checks control outputs from 30 us
    after power-up.
16. The message model leaves out a clk_mem reset that cuts an emission and a host that
    describes a block again with another seed, and keeps a done from before a clk_core
    reset apart from a later emission only by the 33.6 ms wipe.
17. Repeated code left as it is: the reading of the routed SDF with its checks, the
    clock-domain file and the clock-root lookup in `flow/check_io_paths.py` and
    `flow/check_crossings.py`, and the option header, error task, write-log loop and
    stored-word count that `sram_tear_tb.sv` shares with `sram_controller_tb.sv` (each
    under 15 lines). The RST table reader, the SRAM controller hookup and the sequencer
    models' read-fault injection are each in one file since run record 20.
18. Port A's report queue cannot fill through the pins, since every hold of clk_mem is a
    zeroization trigger and a zeroized card makes at most 32 reports (R46,
    `top-report-queue-held`). Its drop path and count (`port_a_reports_dropped`, which no
    register reads) run only with clk_mem held through clock_reset's request from the
    testbench (`top-report-queue-overflow`: 64 sent in order, 16 counted). On the RTL of
    release 1.0 a burst of more than about 18 reports overran the host's path (R45,
    `top-report-queue-held` got 20 of 32); the bridge now queues 64 reports and the host
    gets all 32 (run record 19). The bridge's `reports_dropped` count is read by no
    register either, so a host that was away cannot learn how many reports it missed.
19. The USB bridge's command executor resets asynchronously and its report queue
    (`lutram_fifo`) synchronously, which `verilator -Wall` reports as SYNCASYNCNET; no CI
    lint runs with that warning. The queue keeps its contents while clk_core is stopped in
    reset, and nothing leaves it then since the crossing's write side is held (read from
    the RTL, not proved). A report can wait behind up to 80 other messages (run record 19).
