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

The present RTL (8d66ca8) mends five defects: two SRAM parity errors in consecutive clocks zeroize the card, CONTROL bit 4's clk_usb reset ends by itself, a key frame's header entries can no longer come from the next frame, port A and port B send their own source addresses, and a register read that meets the parser's reset mark is answered or reported with 0xE4. key_control opens no frame from a header beat that a zeroization withdrew before it was taken. Its layout meets every clock on all four release seeds, with hold, the crossing check, the I/O path check and check_usb_pll passing on each and the committed seed's bitstream packed (`make release-flow` from a clean clone, run record 26). `make test` passes on it, `top-full-block` passes, the thirty full-size cases pass in three runs of ten consecutive blocks, and the rest of the full suite, run from a clean clone of a241d45, passes except the three listed misses (known issue 28) and `top-parity-consecutive-wipe`, whose block numbering was then mended in the testbench and which passes on 5676ab7. Commits after 8d66ca8 change only tests, documents and make rules. The rows below give the figures of 8d66ca8 (run record 26) where they name it, and otherwise those of 69c2720 (run record 24) or of the run they name.

The card serves twelve links (run record 22). clk_mem falls back to the device's internal
oscillator during a zeroization while the memory PLL is out of lock, so the wipes and every
on-chip store clear without the PLL (known issue 2, narrowed); the USB FIFO capture goes
through a PLL on usb_clk whose feedback cancels the clock network's delay (known issue 24,
narrowed); the sender rule has a time-out (R57) and the reconfiguration outcome with a
raised generation is tested (R58) (run record 24). Release 2.0 is not made (known issue
29). Release 1.1 is commit 98aad64, with eight links (run record 20).

| Requirement | State | Evidence |
|---|---|---|
| Output equal to the GF(2) product | met through the card's pins on every CI scenario at twelve links (N = 1 to 2^15, all-ones key and seed, interleaved links on all twelve, errors, parity faults, a lost clock, host zeroization, each domain reset, credit loss with 288 blocks on twelve links); on the gate-level netlist for N = 16 (`top-gate` on 8d66ca8); on the thirty full-size cases in three runs of ten on 8d66ca8 (run record 26); on three full-size blocks at twelve links before the clocking changes (`top-full-block` on f3d4d9c, run record 24) and on release 1.1 on the thirty full-size cases (run record 20) | `make test`, `top-full-block`, `top-full-rate`, `top-gate` |
| 6 Mb/s on 2^20-bit blocks | met on 8d66ca8: 152.494 ms a block, 6.876 Mb/s (all ones 6.883 Mb/s), n = m = 2^19 + 1 149.325 ms, 3.511 Mb/s, SRAM share 48.8% (`top-full-block` from a clean clone, run record 26; the same figures on 688c70a, run record 25). Met at twelve links on f3d4d9c, before the clocking changes, through the card with the start-up wipe and random SRAM contents: 152.545 ms a block, 6.874 Mb/s (all ones 152.684 ms, 6.868 Mb/s); n = m = 2^19 + 1 takes 149.437 ms, 3.508 Mb/s, since it needs the same 2^21-point transform (run record 24, the same figures as release 1.1). Not run on 69c2720, whose changes leave the transform path as it was | `top-full-block` |
| SRAM share below 70% | 48.8% at n = 2^20 through the card on f3d4d9c (run record 24) and on release 1.1, 48.9% derived | `top-full-block`, `make model-budget` |
| Thirty consecutive 1-Mbit blocks at 6 Mb/s, every output equal to the model | met on release 1.1 (run record 20): 30 of 30 emitted once and equal to the reference, 6.023 Mb/s from the first key frame to the last final key, longest block 152.685 ms, 5,257.650 ms simulated in 21,743 s. On twelve links, with the blocks on all twelve links in turn, the run on f3d4d9c (before the clocking changes) had emitted 21 of 30 blocks, each equal to the reference, at 6.033 Mb/s of key since its start when this commit was made (run record 24); on 69c2720 in a clean clone of 7c90e76, 27 of 30 blocks emitted once and equal to the reference at 6.026 Mb/s when run record 25 was written, its end not recorded; on 8d66ca8, in three runs of ten consecutive blocks from power-up (cases p100 to p109, p110 to p119 and p120 to p129, clean clones), each emitted 10 of 10 once and equal to the reference at 6.070 Mb/s from the first key frame to the last final key, longest block 152.527 ms, 1,762.127 ms simulated in about 7,600 s; the run of all thirty in one, started beside them, had emitted 14 of 30, each equal, at this commit (known issue 1) | `top-full-rate` |
| Every clock, committed seed and one of three others | met on all four seeds of 8d66ca8 (run record 26): committed seed 1 clk_core 100.15 MHz (90), clk_mem 126.14 MHz (125), clk_usb 109.00 MHz (60), clk_rx_a 142.88 MHz (125); seeds 2 to 4 clk_core 91.65, 101.30 and 99.74 MHz, clk_mem 134.41, 131.01 and 146.54 MHz, clk_rx_a 140.04, 153.87 and 132.08 MHz; router1 235 to 265 s. clk_mem on seed 1 and clk_core on seed 2 are within 2% of their targets | `make release-flow` |
| Hold | met on all four seeds of 8d66ca8, 143,120 register inputs each, worst +359 ps on the committed seed and +317 ps on seed 2 (run record 26) | `flow/check_hold_seeds.py` |
| Clock crossings listed, synchronized and bounded | met on all four seeds of 8d66ca8, 971 crossing inputs in 73 groups each (run record 26) | `flow/check_crossings.py` |
| Every I/O register path bounded | met on all four seeds of 8d66ca8: 330 I/O registers and 2,514 paths each, worst clk_mem margin 2.598, 2.698, 2.676 and 2.991 ns, clk_usb 6.861, 6.551, 7.065 and 6.299 ns; usb_pll's reference on B11's dedicated input and its feedback from the clock network on every seed (`check_usb_pll`, run record 26) | `flow/check_io_paths.py`, `flow/check_usb_pll.py`, `doc/pin_plan.rst` |
| Bitstream | packs for the committed seed on 8d66ca8 (run record 26), and for release 1.1 (run record 20) | `make bitstream`, `make release-flow` |
| Frozen pin and bank plan, 173 pins | met and checked; clock targets and PLL dividers checked against the clock plan | `make pins-check`, `flow/check_clocks.py` |
| USB capture for both FIFO chip classes | met on paper with 0.5 ns or more on every edge: usb_pll on B11's dedicated input with network feedback and the 127-tap delay gives 1.357 ns of input hold and 1.716 ns of output setup for the worse class, on four assumed PLL figures (0.247 ns with all four at their ends, known issue 6) | `doc/pin_plan.rst`, `make usb-pll-checks`, `make unit-usb` |
| Zeroization of every key store within 50 ms | met on the RTL of this round for the 70 stores of `tests/cases/zeroize/stores.txt` with the memory PLL stopped mid-emission: wipes, discard and scrub done 40.840 ms after the stop on the oscillator, 70 of 70 zero (`top-fallback-emission`); with the oscillator at 87.83 MHz the last wipe write 47.755 ms after the stop (`top-fallback-slow`); start-up wipe with a lock at 20 ms done 37.119 ms after configuration, and with no lock the card stays zeroized (`top-fallback-start-up`, `-never-locks`); the CI zeroization scenarios (`top-host-zeroize`, `top-lost-clock`, `top-parity`) pass. Release 1.1's held and stall scenarios now also stop the oscillator. Open: the assumed oscillator and DCSC, no read-back, a dead clk_ref, and port A's report lost when LOCK falls late (known issues 2 and 25) | `top-fallback-*`, `top-zeroize-stores`, `top-start-up`, `top-reference-stall`, `top-wipe-failure` |
| No port accepts a transfer while the logic behind it is in reset | met in every top-level scenario: both sides of all ten crossing FIFOs, both SRAM core ports and the register bus checked at each clock, and an access made during each domain reset | `top-reset-*` |
| Cumulative credits | met at twelve links: 288 blocks with 554 credit frames, 184 dropped, 53 delayed, 62 repeated and 48 replayed, none refused (`top-credit-loss`); a first frame that meets a withdrawal (186.383 ms after the credit was given) is refused by its generation tag, the link is passed over until its waiting block retires 20 ms later, and the block is sent again and emitted once (`top-credit-withdrawal`, full suite, 993 s) | `top-credit-loss`, `top-credit-withdrawal` |
| Duplicate emission and reconfiguration | on release 1.1 (run record 20): a block emitted again after a clk_core reset is identical to its first copy (R19); after a modelled reconfiguration the sender forgets its epoch on the host's word and five of five blocks are emitted (R15). A reconfiguration with a sender that keeps generation 2 passes on 69c2720 (`top-reconfiguration-generation`, R58) | `top-duplicate-emission`, `top-reconfiguration`, `top-reconfiguration-generation` |
| PHY management | met: the host's PHY set-up on both PHYs with read back, 2.279 ms after the PHY reset | `top-mdio` |
| No unknown control output after reset (four-state) | not met through the start-up wipe. With the wipe skipped (`+skip_start_wipe`) `top-four-state` passes on 8d66ca8, 688c70a and 69c2720: 0 events, one block of N = 16 in Icarus. The real power-up on 69c2720 ran four-state to 2.92 ms of its 34 ms wipe with 0 events, through both clk_mem switches; the self-clear at the end of the wipe and the block after it have not been run (known issue 15) | `top-four-state` |
| 90% line coverage | met on 8d66ca8: 93.6% of 4,866 lines of `rtl/` over the CI scenarios (lowest lane_twiddle 45.8%, drain_multiplier 77.7%, sram_wipe 81.8%, key_control 87.2%, usb_bridge 89.6%; key_frame_rx 93.0%, clock_reset 100%) (`top-coverage` in the full suite from a clean clone of a241d45, run record 26) | `top-coverage` |
| Review findings R1 to R86 | each has a row in `doc/design_review.rst` with its test or run. R66 to R86 come from a review of the fallback and USB PLL plan before the merge and from their tests. R70, R71, R75 and R81 are not built (known issues 2 and 24), and the tests of R69, R72 and R84 are listed misses (known issues 25 and 28) | |
| Block protocol model-checked | two Murphi models in sixteen runs, with a configuration of two links and one shared slot for the withdrawal, generation and tag, and four runs with the sender's time-out (R57); `make model` passed on 3b5f761 (run record 24), longest 187 s (messages_zeroize, 1,477,112 states) against the 300 s limit, messages_timeout_faults 170 s; `make model-planted` passed, each of 33 planted variants found; counterexamples M7 and M8 fixed in the RTL and the sender rule, and the time-out's liveness counterexample (R57) in the sender rule | `make model`, `make model-planted` |
| Planted faults | 18 rows of `tests/mutants.csv`: 11 live and caught, 7 shown equivalent; 18 SRAM controller rows caught | `make mutants`, `make unit-sram-mutants` |
| CI within twenty minutes | met: `.ci/run` in a fresh clone of 4c5d026 with an empty HOME ended 81 passed, 0 failed in 765 s, beside the thirty-block run (run record 26); on a241d45 81 passed, 0 failed in 833 s. Later commits change only README.md and runs/, and `make docs-check` passes on them | `.ci/run` |

## Known issues

1. The thirty-block run takes six hours in one simulation (6 h 2 min on release 1.1 at
   243 us/s with the build without the testbench's forces), longer than a working session
   has left after an RTL change. On 8d66ca8 the thirty cases passed as three runs of ten
   consecutive blocks from power-up (`RATE_FIRST`, `RATE_COUNT`), which check every block's
   output and rate but not thirty blocks in one run; the run of all thirty, started beside
   them, had emitted 14 of 30, each equal to the reference, at this commit.
   Thirty in one run passed last on release 1.1 (run record 20).
2. Zeroization with the memory clock down: clk_mem now falls back to the device's
   internal oscillator behind a DCSC during a zeroization while mem_pll is out of lock, so
   the wipes and every clk_mem store clear without the PLL (R66 to R69,
   `top-fallback-emission`, `-start-up`, `-slow`, `-never-locks`; with a flapping lock the
   wipes end 40.994 ms after the trigger, known issue 28). What
   stays open: the DCSC is assumed to switch away from a stopped clock with MODESEL high,
   and the oscillator to run at 87.8 to 118.8 MHz with an even duty cycle, from no
   document read here; a DCSC that waits for an edge of the dead clock would leave the
   wipes stopped and the failure reported only at 50 ms, and nothing on the card measures
   clk_mem's rate on the oscillator (R70). No wipe is read back (R71). At 87.83 MHz the
   wipe from a dead PLL ends 47.755 ms after the trigger, 2.2 ms inside the limit. A dead
   clk_ref leaves the select on mem_pll and the card reports the stall (R75); the operator
   must then remove power (Key handling, Lost memory clock).
3. Torn commands at the zeroization clear and at the resets are simulated by
   `unit-sram-tear`, which tears the SRAM controller's command read register, response read
   register, queue and queue control at the clk_mem edge at which each clear lands: in
   6,000 trials no torn command ran after the wipe started, and every SRAM word and store
   was zero after it (run record 16, R43). The model leaves out a register that stays
   metastable past the next edge, tears of the command FIFO's pointers at a clk_core reset,
   and the card-level order of the triggers, for which random ranges stand in. A clk_core
   reset can issue one stray read or write at its edge, which the wipe that it triggers
   overwrites.
4. Routing time: the slow seeds of release 1.1 (seed 3, 14,911 s) and run record 22 (seed
   4, 3,054 s of router1) came from one reset net with thousands of loads whose driver
   the placer left beside clock_reset, far from its loads, where it became the critical
   path and held router1 (run record 23). The key ports' transmit side now resets from
   local flip-flops, and all four release seeds routed in 304 to 381 s of router1 (run record 24).
   reset_core, reset_usb and reset_mem keep the same structure, and whether such a
   stall starts depends on the router's order, so the flow still stops a seed at
   PNR_LIMIT (3600 s).
5. The full-size runs are long: the thirty-block run about six to seven hours,
   `top-full-block` about 40 minutes, each run of ten consecutive full-size blocks about
   two and a half hours, the report-path scenarios of the descriptor timeout about 20
   minutes each, the zeroization, duplicate-emission and reconfiguration scenarios three
   to five minutes each, the withdrawal scenarios about 17 minutes each, and
   `release-flow` as long as its slowest seed's routing (known issue 4). Every build
   of the card testbench compiles the scenarios' coroutine (14.6 MB) without
   optimisation, and each takes about five minutes (run record 24); the fallback
   scenarios take six to eight minutes each, and `top-fallback-planted` runs 19 plants
   one after another.
6. Margins that rest on assumed figures: the USB capture's 1.357 ns of input hold through
   usb_pll (four assumed PLL figures, 0.247 ns with all four at their ends at once), the
   SRAM capture's 85-tap delay (tap delay 25 ps plus or minus 15%, not timed by nextpnr,
   and zero in simulation), the SRAM, RGMII and USB chip figures marked assumed in the pin
   plan, the PHY's MDIO addresses, delay register and recovery time, the oscillator's
   range and duty cycle and the DCSC's behaviour (known issue 2). The start-up wipe no
   longer waits for the memory PLL's lock: it runs on the oscillator until the lock and
   ended 37.119 ms after configuration with a lock at 20 ms (`top-fallback-start-up`).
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
9. The key_control unit testbench runs at twelve links with the card's timeout of 16
    ticks. With its earlier 4 ticks the interleaved case fails even under the new grant
    policy, since a shared credit is withdrawn only at the second tick and the blocks of
    the links that hold it time out first.
10. Aborts met by a clk_core reset, by a zeroize during a parity abort and by the next
    block's ingest, and parity errors on the corner-turn and array-source reads, are tested
    in the sequencer's unit testbench (41 and 30 cases in CI, 454 and 342 in their sweeps,
    33 with the controller RTL; all pass, run record 16). Through the card, a parity fault
    on array B aborts the inverse pass of a one-segment job (3,536 clk_core clocks), and
    `top-abort-reset`, `top-abort-zeroize` and `top-abort-ingest` (full suite, about ten
    minutes each, run record 20) put their event at the start, middle and end of it. The
    reset and zeroize scenarios pass: wipes done 33.75 ms after the parity error, every
    listed store zero, the aborted block discarded as zeroized and never emitted, the next
    block equal. `top-abort-ingest` failed on release 1.1 (R47): the next block's key
    frame, which arrives while the card is zeroized, was neither acknowledged nor reported;
    port A now passes its header and end beats while zeroized (R47, R54), and it passes
    (run record 22). Through the card every abort is also a zeroization, so the unit case of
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
11. Counts above the requirements' estimates, kept as built: key_control (3,316 LUT4 out
    of context at twelve links against 1,500), the key ports (key_frame_tx's credit table
    1,468 LUT4 with carry at twelve links), pass_sequencer (about 4,360 LUT4 out of
    context against 4,500 with unpack and repack, plus the output stage), drain
    multiplier (16 MULT18X18D against 9), twiddle storage (8 EBR against 6), USB bridge
    (3,998 LUT4 with carry and LUT RAM out of context against 2,600), and each SRAM
    controller since the FIFO clears (1,840 LUT4 and 1,631 flip-flops in sram-pack against
    1,600).
12. `conflict_stalls` of the engine is held at zero, because the bank map leaves no clock
    that waits for a bank; the exhaustive check is `make bank-map-check`.
13. The transpose step takes about 3 ms a block against the 1.09 ms of the budget, which
    is why a block takes about 150 ms rather than 133 ms with an ideal memory.
14. The gate-level DP16KD model follows yosys's ECP5 library for the 36-bit pseudo-dual
    port (low half on DOA). The vendor's memory guide could not be read here.
15. `top-four-state` covers one block of N = 16 and checks control outputs from 30 us
    after configuration, with the start-up wipe skipped by `+skip_start_wipe`. Icarus
    simulates the card at about 0.5 us per second of wall time, so the 34 ms wipe would
    take about 18 hours on one core. Without the plusarg the testbench waits for the wipe
    to clear itself before the block (`vvp -n build/top/four_state/tb.vvp
    +case=build/top/cases/n9_m8_p13.txt` after `make top-four-state`). Such a run on the
    RTL of 69c2720 took clk_mem to the oscillator at 1.3 us and back to mem_pll at
    13.7 us, had every control output known from 1.431 us on (prints added to a copy of
    the testbench), and had reached 2.92 ms
    with 0 unknown control output events after 1 h 32 min of wall time. The self-clear at the
    end of the wipe and the block after it have not been run four-state.
16. The message model leaves out a clk_mem reset that cuts an emission and a host that
    describes a block again with another seed, and keeps a done from before a clk_core
    reset apart from a later emission only by the 33.6 ms wipe.
17. Repeated code left as it is: the reading of the routed SDF with its checks, the
    clock-domain file and the clock-root lookup in `flow/check_io_paths.py` and
    `flow/check_crossings.py`, the option header, error task, write-log loop and
    stored-word count that `sram_tear_tb.sv` shares with `sram_controller_tb.sv`, the
    instance wiring and option header that `tb_port_a_zeroized.sv` shares with
    `card_top.sv` and `tb_rgmii.sv`, card_top's four reset copies, and the rules that the
    two Murphi models each state (a Murphi model is one file), the parameter lists of
    clock_reset's three PLL instances, its port list in the test tops, and the local reset
    flip-flop that key_frame_tx and rgmii_tx each hold (run record 23). Each run is under
    20 lines.
18. Port A's report queue cannot fill through the pins, since every hold of clk_mem is a
    zeroization trigger and a zeroized card makes at most 44 reports with twelve links
    (R46). Its drop path runs only with clk_mem held through clock_reset's request from
    the testbench (`top-drop-port-a`: 80 made, PORT_A_REPORTS_DROPPED 16). The three drop
    counts are 16-bit, wrap and are never reset, so a host reads a difference.
19. `card-lint` checks that each domain reset drives one reset style, with Verilator's
    SYNCASYNCNET, which sees only a reset that a flip-flop's block reads directly: a reset
    passed through logic first (key_control's key and seed clears, each a reset copy OR
    zeroize) is not checked. zeroize_ref and sram_port's zeroize_core are levels used both
    ways on purpose, and their findings are waived at their declarations. cdc_pulse now
    drops an event in the first source clock after its reset, and the units with
    synchronous resets leave reset one clock after their domain reset (R61); no user
    makes an event in that clock.
20. A block lost on port A under the link's own credit is sent again by the sender's
    time-out, 10 ms after its first frame (R57, Key handling, Sender time-out;
    `top-own-credit-loss`, `top-own-credit-ack-loss`). The card relies on the
    reconciliation board keeping that rule: a sender without it still stalls its link.
    A copy that meets a block that did bind gives a second, stale report (0xB0) after the
    block's own outcome, so the host and the sender must keep the first.
21. After a reconfiguration the sender keeps its generations until the host's word (R58).
    A block whose first frame reaches the card during the start-up wipe before that word
    is retired as zeroized and lost; one sent after the wipe is refused by its old tag and
    sent again by the time-out until the word (`top-reconfiguration-generation`, with
    generation 2). A kept generation equal to the card's modulo 128 is not run.
22. A shared credit is withdrawn only at the second tick (93 to 186 ms), so the scenarios
    of a withdrawal (`top-twelve-idle-grants`, `top-twelve-long-idle`,
    `top-credit-withdrawal`) simulate about 190 ms and run in the full suite, about 17
    minutes each; CI reaches a withdrawal only in the unit testbench, whose tick is 1,024
    clocks. The card has no short-tick setting.
23. A link whose shared credit was withdrawn is passed over until one of its key slots is
    freed (R50), so a link that went idle for two ticks with a block waiting for its seed
    cannot start another block until one of its blocks retires. The message model grants
    more loosely (a withdrawn credit is offered again when no other link waits); every
    property it checks holds under both.
24. The USB capture goes through usb_pll (R78 to R80), whose figures are assumed: its
    input route, static phase offset, jitter and the branch skew of its feedback (pin
    plan). Its lock time, and how LOCK behaves when usb_clk stops, are not known; the
    model drops LOCK within three reference periods, and nothing on the card measures
    clk_usb's rate (R81). Host access waits for usb_locked after power-up. clock_reset
    cannot be timed out of context, since nextpnr aborts in routing with the PLLs in it; it
    is timed only on the whole card.
25. Fallback findings left open: port A's report of a block discarded while mem_pll's
    clock has stopped and LOCK is still high is flushed by the memory reset that follows,
    against the interface manual (R84, `top-fallback-slow-oscillator` fails); on the
    oscillator both RGMII transmitters send at 87.8 to 118.8 MHz, outside what the PHYs
    take, and holding them idle lost port A's reports (R72,
    `top-fallback-transmit-quiet` fails); every switch of clk_mem is a memory reset that
    cuts the port A frame under way (R77).
26. Port A while zeroized: a frame already complete in the frame buffer when zeroize
    rises is dropped without an acknowledgement, as is one cut by the crossing's clear or
    received across the fall of zeroize (counted as overflow); the sender sends each again.
    A zeroize that rises again within three receive clocks of its fall would find the
    crossing's clear held released; the words that entered meanwhile would stay in it
    (read from the RTL, not run).
27. Test limits: `top-four-state` passes with the lutram_fifo checks' error lines in its
    log, since its verdict reads the control outputs only; two of the key_control unit
    plants for the findings (zeroized_tag, zeroize_credit) change the testbench or force a
    register rather than plant an RTL fault, the 8-link unit build runs only the data
    plant, and several unit cases read key_control's internal names. The Murphi models
    check two links: three links waiting at once and a withdrawal beside a host did not
    finish within five minutes, and messages_zeroize takes 176 s of the 300 s limit.
28. Listed misses (`tests/known_misses.txt`): `top-fallback-slow-oscillator` (R84),
    `top-fallback-transmit-quiet` (R72) and `top-fallback-flapping-lock` (R69: the test
    expects clk_mem to stay on the oscillator until the wipes are done, the RTL returns
    once within a zeroization, and the wipes end 40.994 ms after the trigger). The sender model of the card testbench cancels a
    block queued to be sent again only when the newest credit words show it acknowledged,
    not on its outcome report alone, since a report carries no epoch (M8). Two port checks
    of the top level still read the card's reset_mem where the SRAM controllers now take
    their own copies, one clk_mem edge apart at most.
29. Release 2.0 is not made: `make full` as committed has not been run whole on the present
    RTL from a clean checkout. Its thirty-block run alone takes about six hours, so a release
    run cannot end within one working session after an RTL change. On 8d66ca8 its parts ran
    from clean clones instead: `release-flow`, `top-full-block`, the thirty cases as three
    runs of ten consecutive blocks, and every other full test with `make full` limited to
    them (run record 26).
30. The OSCG model slows the top-level simulations by about 4 to 12%, and the fallback
    scenarios run only in the full suite.
31. Limits of the mends of 688c70a and 8d66ca8: a count of held frame ends stops at 255 in one stall;
    a framing error right after a packet whose end entry was refused replaces 0xE4 by 0xE0
    in the status; a drop that ends while an earlier drop's 0xB1 or 0xD3 report waits is
    counted in PACKETS_DROPPED but not reported; the host zeroize and clear pulses reach
    clk_ref through cdc_pulse at 9 clk_usb clocks apart at the closest, 13 ns more than the
    crossing needs at the nominal clock rates. The parser's reset mark was met only at
    power-up in `top-read-after-resync`, never after a clk_usb reset alone. key_control
    takes no header beat while a zeroization is up and not yet seen, for the case of
    another frame's header-only beat offered in place of a withdrawn one; no run has
    reached that case. The held-end unit cases hold the crossing by a force on its full
    flag only, not by a core reset or a stalled header-only delivery.
