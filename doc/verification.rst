Verification
============

The top-level testbench runs ``card_top`` on a model of its board and checks it only at
its pins, as the host, the reconciliation board and the key-management appliance see it.
Blocks come from the reference model, every final key that leaves port B is compared
with the model's output bit for bit, and every report, credit, descriptor result and
register value that the scenario depends on is checked against the interface manual and
the specification. The board models check the card's side of every bus protocol on
their own. The testbench was written from the documents, and reaches into the card only
to see the domain resets of ``clock_reset`` (instance ``clocks``), so that a transfer can
be placed on the first cycle after a reset and no pin may move while its domain is in
reset, and to hold that instance's clk_usb reset request (see Limits).

Testbench
---------

``tests/top/tb_card.sv`` instantiates the card, the board models and the reference
oscillator, and includes the host, the port drivers and monitors, the checks and the
scenarios from ``tests/top/card_*.svh``. The frame and packet layouts are in
``tests/top/card_protocol_pkg.sv``, the expectations of each block in
``tests/top/scoreboard_pkg.sv``, and the reference cases are read by
``tests/top/block_case.sv``. A scenario is chosen with ``+scenario=``, and the testbench
ends with one line, ``top-<scenario>: passed`` or ``top-<scenario>: failed (...)``.

=====================  ==========================================  ==========================================
Model                  Behaviour                                   Checks on the card
=====================  ==========================================  ==========================================
sram_model, two        4M x 36 pipelined SRAM without turnaround   DQ never driven by the card while the
                       cycles (ADV/LD#, CE#, WE#, OE#), address    device drives it, write parity of every
                       at edge k, read data driven from k + 1,     word, no unknown control or write data
                       write data taken at k + 2. Words kept in    (four-state run), reads of words never
                       pages that exist once written, a bitmap of  written, no nonzero write once
                       every address written, parity fault         zeroization has started, every word
                       injection on a word or on the next write    overwritten within 50 ms of a trigger,
                       into a range                                no word left nonzero
rgmii_phy_model, two   RGMII-ID PHY, receive clock at 125 MHz      preamble, start delimiter, frame check
                       with its own drift in ppm, a sweep between  sequence and TX_ER of every frame, 12 idle
                       limits, and a stop; frames with a bad       byte times between frames, no unknown
                       check sequence or RX_ER on request          TXD or TX_CTL in a frame
usb_fifo_model         FT245-style synchronous FIFO chip, 60 MHz   RD# only with OE#, RD# and WR# never
                       clock, outputs 7.15 ns after each rising    together, no card drive while OE# is
                       edge, host stalls (TXE# high) and gaps in   low, no unknown strobe or write data
                       RXF# on request
EHXPLLL (tests/sim)    output period from the measured reference   none; the testbench can take lock away
                       period, lock after 64 reference cycles      or stop the output
reference oscillator   25 MHz with its own drift in ppm
=====================  ==========================================  ==========================================

The ECP5 primitives that the RTL instantiates are modelled in ``tests/sim/ecp5_models.sv``
(EHXPLLL, BB, DELAYG) and taken from ``tests/unit/rgmii/ecp5_io_models.sv`` (IDDRX1F,
ODDRX1F and the I/O flip-flops). The gate-level run adds
``tests/sim/ecp5_gate_models.sv`` (MULT18X18D, DP16KD, TRELLIS_IO) to the installed yosys
simulation library. ``make top-gate-cells`` synthesizes ``tests/top/gate_cells.sv`` (an
18-bit-wide RAM, 9-bit and 2-bit ROMs with initial values, a LUT RAM and an 18 x 18
product) and checks the netlist with these models against known values.

The host resynchronizes the bridge as the interface manual prescribes, releases the PHYs
through PHY_CONTROL, and sends descriptors, seeds in chunks of up to 1,024 words into the
slot that the descriptor result names, register reads and writes, zeroize and clear
commands. It parses every upstream packet and checks its CRC. The sender on port A keeps
the sender rule of the key handling manual: it numbers each link's blocks consecutively,
starts a block the moment the newest credit frame of its link allows it, tags its frames
with the epoch under which the block was started, ignores credit frames of an older
epoch, and sends again, in order, every block without an outcome at a new epoch. It
interleaves the frames of several links. A first frame that no credit frame of the same
epoch acknowledges, and that gets no report, within 1 ms is counted as refused, and any
refusal fails the scenario. Every report on port A and to the host is matched to its
block.

After configuration the card wipes both SRAMs, which takes 33.6 ms of simulated time and
about 100 s of wall time. Every scenario except start-up, full-block and full-rate skips
that wipe with the plusarg ``+skip_start_wipe``, which forces the start-up request
(``card_top.zeroization.start_request``) to 0 from time zero, so those scenarios begin
with a card that is not zeroized. ``mk/top.mk`` sets the plusarg, and the four-state and
gate-level runs set it as well; in the netlist the output of the request's register
(``zeroization.start_request_TRELLIS_FF_Q``) is forced.

For every block the scoreboard holds the reference case and what must happen to it:
emitted, discarded with one of a set of codes, or never emitted. At the end it requires

* for an emitted block: one emission, equal to the reference in every bit, with a good
  block CRC and zero padding, one key-accepted and one emitted report on port A and to
  the host,
* for a discarded block: no frame on port B and one report with an allowed code on
  port A and to the host,
* no final key for a block that was not offered, no error from a board model, and no
  read of an SRAM word that was never written.

A scenario that has not reached its end within its limit of simulated time fails.

Reference cases
---------------

A case is named ``nN_mM_pS`` (n, m and PRNG seed S of ``pa_model case``) or
``nN_mM_ones``. ``mk/top.mk`` writes each case that a scenario needs into
``build/top/cases/`` with the model tool, so the list of scenarios and cases in
``tests/top/scenarios.txt`` is the only committed input. The factor sent with a block is
the smallest f with floor(n f / 2^31) = m.

Scenarios
---------

========================  =====  ===================================================================  ===========================
Scenario                  Suite  What it checks                                                       Covers
========================  =====  ===================================================================  ===========================
short                     CI     N = 1 (n = m = 1, random and all ones), N = 2, N = 16 (n = 9,        shortest blocks, all-ones
                                 m = 8), N = 128 (n = m = 64, random and all ones), descriptor and    key and seed, R2
                                 key in either order, and the review's n = 8 with m = 9 refused
                                 for its factor
segment                   CI     N = 2^11 (n = m = 1,024 and n = 1,025, m = 1,024), the first         R2, single-segment edge
                                 four-step size N = 2^12 (n = m = 1,025, random and all ones) and
                                 n = m = 2,048 all ones
mid                       CI     n = 20,000 with m = 9,000 (N = 2^15), and n = m = 2^14 all ones      four-step passes
interleave                CI     frames of all twelve links interleaved in 8-word frames, then of     interleaved links, late
                                 four links, with the receive clock sweeping from -100 to +100 ppm,   seeds, R9, R13
                                 descriptors before and after the keys, the late seed of block
                                 (2, 20) taken after (2, 21)
                                 retired, a descriptor after a later block retired while its key
                                 is bound, and one link holding 1 + (16 - links) slots while every
                                 other link keeps its credit
errors                    CI     a frame with a bad check sequence, RX_ER in a frame, a missing       errors, R3, no corrupted
                                 frame, a block CRC mismatch, frames longer than the descriptor's n,  block emitted
                                 seventeen CRC discards each followed by its stale descriptor, then
                                 one good block on each of six links
parity                    CI     a parity fault planted in the seed slot that the descriptor result   parity fault, R1
                                 names: the block is discarded for parity and never emitted, a
                                 waiting block is discarded as zeroized, both SRAMs are wiped within
                                 50 ms, credits are withheld, an early clear is refused, and a block
                                 after the clear is emitted
parity-consecutive        CI     two consecutive reads of SRAM0 return a flipped data bit, so the     two parity errors in
                                 arbiter flags parity in two consecutive clk_core clocks: zeroized    consecutive clocks
                                 with the parity cause 100 us later, both wipes running, credits
                                 withdrawn, both blocks reported and never emitted
parity-consecutive-three  CI     as parity-consecutive with three failing reads of SRAM1
parity-consecutive-wipe   full   both cases, each followed by a host zeroize and clear: both wipes    50 ms after two and
                                 done within 50 ms of the first failing read, every word zero, a      three parity errors
                                 block emitted after the clear
control-reset-usb         CI     the host writes CONTROL = 0x10 through the bridge: one clk_usb       reset of clk_usb through
                                 reset that ends, no byte taken during it, the hunt status with       CONTROL
                                 0xE3, 64 bytes read, resynchronization, CONTROL bit 4 read as 0
lost-clock                CI     port A's receive clock stops in the middle of a block while another  lost receive clock, R1
                                 waits for its seed: both discarded, nothing partial on port B, wipe
                                 within 50 ms, credits withheld, early clear refused, then a new
                                 block
host-zeroize              CI     zeroize behind a seed chunk while two blocks are ready behind a      R1, R10
                                 longer one: none of them is emitted after the clear
reset-usb                 CI     clk_usb reset in the middle of a seed: seed abort, no strobe in      reset of clk_usb, R12
                                 reset, a read in the first clocks after it, resynchronization, a
                                 new block
reset-rx-a                CI     clk_rx_a reset through CONTROL in the middle of a block: the block   reset of clk_rx_a
                                 is discarded, a frame that starts in the first cycle after the
                                 release is taken, no zeroization
reset-rx-b                CI     clk_rx_b reset through CONTROL during an emission, which completes   reset of clk_rx_b
reset-core                CI     clk_core reset through CONTROL during a job: zeroization, wipe       reset of clk_core, R4,
                                 within 50 ms, a register read during and right after the reset, a    R33, R35
                                 frame tagged with the old epoch after the clear dropped, an old
                                 credit frame replayed and ignored, a new block
reset-mem                 CI     clk_mem reset through CONTROL during a job, then a second one and a  reset of clk_mem, R5, R11
                                 of the memory PLL's lock during the wipe: every word still
                                 written within 50 ms of the first trigger, the first SRAM write
                                 after the reset measured
mdio                      CI     the host's PHY set-up of the interface manual on both PHYs of the    PHY management
                                 board's MDIO bus, with every register written read back, a command
                                 while busy and a read of an address with no PHY
credit-loss               CI     all eight links send short blocks at their limit while the           cumulative credits, R21
                                 testbench drops every third credit frame, delays every seventh,
                                 repeats every fifth and replays one 20 frames old every eleventh:
                                 no first frame refused, every block emitted, no link waiting
                                 beyond the refresh period plus the longest delay
start-up                  full   both SRAMs power up holding key; the card wipes every word before    start-up wipe, R25, R38
                                 any credit, refuses a descriptor with 0x94, drops a key frame
                                 unacknowledged, clears itself within 50 ms of the power-on reset,
                                 then emits a block
zeroize-stores            full   the memory PLL drops lock in an emission with blocks bound, ready    every key store, R26
                                 and described: after the wipe every store of
                                 tests/cases/zeroize/stores.txt reads zero
reference-stall           full   clk_ref stops in the middle of a wipe: the stall is reported, no     R28
                                 SRAM operation during it, the wipe finishes once clk_ref returns
wipe-failure              full   the memory PLL stays unlocked: failure at 50 ms, descriptor and      R29
                                 clear refused, no port B frame, both SRAMs deselected
zeroize-unlocked-held     full   the memory PLL goes out of lock for good halfway through step 2 of   R18, R42
                                 a 2^15-point job with another block bound: at 50.01 ms every listed
                                 store is zero except port B's word buffer, the failure is on LED 3
                                 and in ZEROIZE_STATUS at 50 ms, discard and scrub are done, both
                                 blocks are reported zeroized to the host, and no port opens
zeroize-reset-held        full   as zeroize-unlocked-held, with the memory reset requested through    R18, R42
                                 CONTROL and held, and a host zeroize behind it
duplicate-emission        full   clk_core is reset 2 us after a block's last frame left port B,       R19
                                 before the emitter's done pulse and any report; the sender sends
                                 the block again, the host describes it again, and the second copy
                                 must equal the first bit for bit; a copy in any other case is an
                                 error
reconfiguration           full   a reconfiguration modelled by holding the power-on reset with both   R15
                                 PLLs stopped and returning every register that has an initial value
                                 and no reset to it, while the SRAMs, the sender and the host run
                                 on; on the host's word the sender takes epoch 1 as new and sends
                                 again, and every block is emitted once and equal
full-block                full   n = m = 2^20 random and all ones, and n = m = 2^19 + 1, each with    full n with the largest
                                 its rate and SRAM share                                              m, R7
full-rate                 full   thirty 2^20-bit blocks offered at 6 Mb/s, every output compared,     6 Mb/s
                                 the achieved rate and the longest time from key to emission; a line
                                 for each block as it leaves; ``RATE_FIRST`` and ``RATE_COUNT`` run
                                 a consecutive part of the thirty
report-queue-held         full   16 keys and 16 descriptors, then the memory PLL out of lock for 3    R42, R45, R46
                                 ms: the discard's 32 reports wait in port A's queue, no frame
                                 leaves port A while clk_mem is down, port A then delivers all 32 in
                                 order, none is dropped, the wipe ends and a block runs; the host
                                 must receive all 32
report-queue-overflow     CI     clk_mem held in reset through clock_reset's request alone, forced    R46
                                 from the testbench, so that the card does not zeroize (no pin can
                                 do this): 80 reports of missing frames, all 80 to the host in
                                 order, the first 64 on port A in order and nothing else,
                                 port_a_reports_dropped 16, then a block runs
reports-host-lost         full   the host stops reading after a block's seed and resets clk_core      R44, known issue 8
                                 after port A has sent the block's report: the host describes the
                                 block again, the descriptor timeout frees the seed slot within its
                                 window (TIMEOUT 1), the block is emitted once, a later block is
                                 equal, and every packet the host reads is one the card made
reports-port-a-lost       full   16 keys wait for seeds when the host zeroizes and resets clk_core    known issue 8
                                 before port A has sent every report: the sender sends the
                                 unreported blocks again, their keys time out for their seeds
                                 (0x85), every key slot is free again, nothing is emitted, and a
                                 block runs
duplicate-emission-pulse  full   clk_core is reset through the reference-clock reset request one      R19
                                 clk_mem clock after the emitter's done pulse, before the report:
                                 both blocks are sent and described again, and the second copy
                                 equals the first
duplicate-emission-done   full   as duplicate-emission-pulse, with the reset after key_control has    R19
                                 registered the done and before it retires the block
twelve-limit              CI     all twelve links at their limit, each with more blocks waiting than  R48, interleaved links
                                 it has credit: every block emitted once and equal, no link starved
twelve-one-busy           CI     one link busy and eleven idle: the busy link holds its own key slot  R48
                                 and the four shared ones (LINK_STATE), every block equal
twelve-late-seeds         CI     late seeds on several links at once, 0x92 when a link's own and the  late seeds
                                 four shared seed slots are taken, later blocks emitted ahead of the
                                 late ones
twelve-wrap               CI     sequences crossing 2^32 - 1 to 0 on links 8 to 11, stale rule        sequence wrap
                                 across the wrap
twelve-bad-link           CI     a key frame and a descriptor for each of links 12 to 15:             links above the count
                                 frames_header_error counts them, the descriptor is answered 0xC0, a
                                 seed chunk is refused, registers 0x1380 to 0x13FC read zero, link
                                 11 works
twelve-zeroize            full   a host zeroize with all twelve links bound: every bound block        R1, R48
                                 discarded (0x8A), credits withdrawn and every generation advanced,
                                 blocks after the clear equal
twelve-idle-grants        full   links take shared credits and go idle: at the second tick their      R48, R50
                                 credits are withdrawn (generation advanced) and a busy link gets
                                 the shared slots (186 ms simulated, no short tick)
twelve-long-idle          full   a link idle for two ticks keeps its own credit and starts at once    R48
credit-withdrawal         full   a first frame sent under a shared credit arrives after the           R50, R52
                                 withdrawal: refused by its tag, sent again under the new
                                 generation, emitted once; the link is passed over until one of its
                                 slots is freed
drop-port-a               CI     80 reports with clk_mem held through clock_reset's request:          R60
                                 PORT_A_REPORTS_DROPPED reads 16, unchanged across a clk_usb and a
                                 clk_core reset
drop-reports              CI     100 reports while the host does not read: REPORTS_DROPPED reads 19,  R60
                                 unchanged across both resets
drop-packets              CI     seed chunks that the bridge's packet buffer cannot take while the    R60
                                 seed path is held: PACKETS_DROPPED reads 5, unchanged across both
                                 resets
zeroized-ingest           CI     a first and a later frame of a new block reach port A while the      R47, R56
                                 card is zeroized: acknowledged, retired as zeroized (0x8A) on both
                                 report paths, no slot bound, not sent again after the clear, the
                                 next block equal
========================  =====  ===================================================================  ===========================

The scenarios of the memory clock fallback, the USB PLL and the sender time-out:

.. list-table::
   :header-rows: 1
   :widths: 24 6 52 18

   * - Scenario
     - Suite
     - What it checks
     - Covers
   * - own-credit-loss
     - CI
     - one-frame blocks of links 5 and 7 under their own credit lost to a bad check sequence: the sender's time-out sends each again 10 ms after its first frame, both are emitted once and equal
     - R57
   * - own-credit-ack-loss
     - CI
     - credit frames lost for 13 ms, so the time-out resends blocks that did bind: the extra, stale and mismatch rows, no key emitted twice
     - R57
   * - reconfiguration-generation
     - full
     - a sender that keeps generation 2 across a reconfiguration: a first frame during the start-up wipe retired as zeroized, one after it refused by its tag and sent again until the host's word, then emitted once
     - R58
   * - usb-clock-stop
     - CI
     - usb_clk stopped in host traffic and started again: clk_usb reset while usb_pll is unlocked, no zeroization, the seed aborts reported (0x88, 0xA8), no packet corrupted, the host path back after the lock
     - R79
   * - usb-clock-first-access
     - CI
     - a host command in the first clk_usb cycle after reset_usb ends, with bytes waiting through the reset and queued as it ends
     - R79, reset rule
   * - usb-read-yield
     - full
     - a FIFO chip that always holds host bytes: answers still go up after each 256-byte read burst
     - R82
   * - header-hold
     - CI
     - twelve one-frame blocks, one a link, sent back to back. In the crossing-hold case the testbench shows port A's crossing full from the end of the second frame until bytes 12 to 20 of the third are in key_frame_rx's header register, so the third frame is lost to the overflow check. In the zeroize-train case a host zeroize is taken while later frames arrive, so that frame ends wait while the next header comes in. Every header that key_control takes is that of a frame sent, FRAMES_OTHER_EPOCH is unchanged, FRAMES_DROPPED rises by the frames that the zeroize cut, and each link's ACKNOWLEDGED, LAST_RETIRED and 0x8A reports follow the frames delivered
     - Key ports, Frame format
   * - source-address
     - CI
     - power-up and one block: every frame on port A carries 02:00:00:00:00:0A and every final-key frame on port B 02:00:00:00:00:0B
     - Key ports, Frame format
   * - read-after-resync
     - CI
     - four register reads right behind the first resynchronization at power-up, then one read at each offset from -1 to 24 clk_usb clocks after the resynchronization packet that follows each of 26 clk_usb resets. Each read is answered with the right data, or a status with 0xE4 reaches the host after the read has been sent and before the wait ends (one status can cover several reads), and no read that the parser's crossing dropped is answered
     - USB host interface, 0xE4
   * - fallback-emission
     - full
     - mem_pll stopped mid-emission on port B: bit 13 set, the wipes and every store cleared on the oscillator within 50 ms, the clear refused until the PLL is back, then a block emitted equal; every switch of clk_mem lands inside its domain resets
     - R66, R73
   * - fallback-start-up
     - full
     - mem_pll locking 20 ms after configuration: the start-up wipe runs on the oscillator, switches once, and the card clears itself
     - R67
   * - fallback-slow
     - full
     - the oscillator at 87.83 MHz with mem_pll dead at the trigger: the wipes end within 50 ms
     - R76
   * - fallback-never-locks
     - full
     - mem_pll never locks until 45 ms: the card stays zeroized with the start-up cause, no credit, the clear refused; it clears itself after the switch to the PLL
     - R68
   * - fallback-flapping-lock
     - full
     - mem_pll's lock flaps (300 us locked, 100 us lost) after a host zeroize: the wipes end within 50 ms
     - R69
   * - fallback-transmit-quiet
     - full
     - TX_CTL of both ports low while bit 13 is set
     - R72
   * - fallback-slow-oscillator
     - full
     - the oscillator at 87.83 MHz with LOCK falling 65.5 us after the clock stops: the wipes end within 50 ms, and every report reaches port A
     - R76, R84

Every reset scenario also makes an access during its reset (a byte offered by the FIFO
chip, a block on port A, a frame into port B, a register read, SRAM commands), which must
be held or refused, and every scenario checks at each clock that neither side of any
crossing FIFO, the SRAM core ports or the register bus is ready while the domain behind it
is in reset. Every scenario runs with port A's receive clock at +100 ppm, port B's at
-100 ppm and the reference at -40 ppm unless it sets its own. A parity fault may be reported with the
parity code or, when the zeroization that it starts retires the block first, with the
zeroized code; both are taken.

Other runs
----------

=================  =====  ====================================================================
Target             Suite  What it does
=================  =====  ====================================================================
top-models         CI     the board models against small drivers of their own, with
                          clock_reset and the PLL models: clock frequencies, a loss of lock,
                          SRAM reads and writes, RGMII loopback with drift and a stopped clock,
                          the FIFO chip against a loopback engine, a wipe of 2^22 words
top-gate-cells     CI     the gate-level cell models on a netlist of test memories written as
                          the card's units write them, which gives every DP16KD configuration
                          of the card, compared clock by clock with the same memories in RTL,
                          and ROM and product values against their formulas
top-four-state     full   ``tests/top/tb_four_state.sv`` in Icarus (``iverilog -g2012``) with
                          four-state values: one block of N = 16, every control output of the
                          card checked for X and Z from the end of power-up, the SRAM and FIFO
                          models' unknown checks, the final key compared
top-gate           full   the synthesized netlist of ``make synth`` (``write_verilog``) with
                          the installed ``ecp5/cells_sim.v`` on one block of N = 16. The
                          library's DP16KD has no behaviour and its TRELLIS_IO does not build
                          in Verilator, so the run's copy leaves both out and
                          ``tests/sim/ecp5_gate_models.sv`` supplies them with MULT18X18D.
                          The run stops before building if the netlist holds a DP16KD
                          configuration that top-gate-cells does not check. The netlist's C++
                          is compiled at -O0, which takes 5 minutes instead of 47
top-coverage       full   every CI scenario in a build with ``--coverage-line``, merged by
                          ``verilator_coverage``, line coverage of ``rtl/`` against 90%
=================  =====  ====================================================================

Running
-------

``make top-<scenario>`` builds the testbench into ``build/top/card/`` with
``verilator --binary --timing``, writes the cases and runs the scenario, whose log is
``build/top/<scenario>/run.log``. Each scenario is registered in CI_TESTS or FULL_TESTS
from the suite column of ``tests/top/scenarios.txt``, which also gives its limit of
simulated time. The clocks have their real periods in picoseconds. The card's testbench
is built with ``--no-sched-zero-delay``, which keeps Verilator from evaluating the card in
its active region (about 1.15 to 1.2 times faster from 13b6b68, measured on a 40 ms
window of full-rate), so a ``#0`` at run time, or a computed delay of zero, stops the run
with a ZERODLY error and no verdict. ``+progress_ms=N`` prints the simulated time every N
ms.

``top-full-block`` and ``top-full-rate`` run a second build, ``build/top/long/``, made with
``-DTB_NO_FORCE``. Every signal that the testbench can force is read through a force
multiplexer, which Verilator evaluates in its active region after each resumed process,
together with much of the card behind it (193 active-region triggers, 56 of them from 14
forced signals). The full-size scenarios force nothing, and in that build every
``TB_FORCE`` or ``TB_RELEASE`` fails the run instead. On full-rate, started side by side
with the normal build on 0b75f04's sources beside the thirty-block run (run record 18):

=====================================  ==================  ==================  =====
Window of simulated time               Normal build        Without forces      Gain
=====================================  ==================  ==================  =====
5 to 35 ms (start-up wipe)             210.8 us/s          269.5 us/s          1.28
35 to 190 ms (block 1)                 192.1 us/s          269.2 us/s          1.40
190 to 360 ms (block 2)                183.9 us/s          228.6 us/s          1.24
35 to 360 ms                           187.7 us/s          246.3 us/s          1.31
=====================================  ==================  ==================  =====

The build without forces gave the same log as the normal build on top-start-up (four
runs) and on the first two blocks of full-rate. Its own check was seen to fail: top-short
in it stops with ``a force is not built in (TB_NO_FORCE)``.

The SRAMs start with random contents and random parity, as after power-up, and a read of
a word that was never written fails the run. ``SRAM_POWER_UP=zero`` starts them at zero,
as after a wipe, and then only notes such reads.

Checks seen to fail
-------------------

======================================  ====================================================================
Check                                   Bad input
======================================  ====================================================================
final key against the reference         ``make top-<scenario> PLANT=outputK`` flips bit 0 of the expected
                                        output of the K-th block of the scenario
bus conflict on DQ                      top-models: a write followed at once by a read
SRAM write parity                       top-models: a word written with one parity bit flipped
parity fault injection                  top-models: the armed fault makes the next read fail parity
read of an unwritten word               top-models: a read of an address never written
wipe completeness                       top-models: a wipe that leaves one word out
RD# without OE#, bus driven under OE#   top-models: the loopback engine planted to do either
frame check sequence and RX_ER          top-models: a frame with a bad check sequence, one with RX_ER
coverage figure                         ``tests/top/line_coverage.py --target 101`` on any coverage file
no ``#0`` at run time                   lost-clock with the PHY model's zero delay after a stopped clock put
                                        back: the run stops with ZERODLY at 42.95 ms
gate-level cell models                  top-gate-cells: the run with ``+plant`` expects one RAM word off by
                                        one, a copy of the models swaps the halves of a 36-bit word, and
                                        another drops the same-edge read rule. Each must fail
sequencer abort event cases             ``make unit-sequencer-abort-events-planted``: ten ``+plant_event``
                                        faults of the stimulus and the SRAM models (no abort, a hung
                                        abort, no reset, zeroize dropped, lowered early or held, ingest
                                        at the scrub or before the next job, the job offered again, the
                                        next block hung), each the first failure of its run
seed timeout, key slots and resends     ``PLANT=timeout-kept``, ``timeout-report-lost``, ``key-extra`` and
(top-reports-port-a-lost)               ``report-missed``
slots after the description             ``PLANT=key-extra``
(top-reports-host-lost)
resend count (top-duplicate-emission-   ``PLANT=report-missed``
pulse and -done)
abort scenarios (top-abort-reset,       ``PLANT=abort-inverted`` turns every check around, ``abort-late``
-zeroize, -ingest)                      puts the event after the abort, ``abort-no-event`` leaves it out
======================================  ====================================================================

Results
-------

The rows come from the release runs of release 1.1 (98aad64, run record 20,
``runs/20-release-1.1``): the CI rows from ``.ci/run`` in a fresh clone (15 min 26 s for
the whole of ``make test``, 57 passed, 0 failed), the others from ``make full`` in a clean
checkout, with Verilator 5.046, Icarus 13 and yosys 0.69. Every figure that release 1.0
(8d5649a, run record 14) also made came out the same, apart from wall times. Wall times
are those of one core; a CI scenario's time includes its wait for the testbench build,
which runs beside the other tests (about three minutes), so a short one can show up to 200
s. Every SRAM starts with random contents and parity.

============================  ==================================================================================
Scenario                      Result
============================  ==================================================================================
top-short                     passed, 8 of 8 blocks equal to the reference, 0.220 ms simulated
top-segment                   passed, 5 of 5 blocks, 1.837 ms
top-mid                       passed, 2 of 2 blocks, 5.034 ms
top-interleave                passed, 18 of 18 blocks, 0.878 ms
top-errors                    passed, 29 blocks, 7 emitted and equal, 22 discarded with the expected codes,
                              0.352 ms
top-parity                    passed, last wipe write 33.585 ms after the fault, wipes and discard done at
                              33.749 ms
top-lost-clock                passed, last wipe write 33.564 ms after the clock stopped, 154 s
top-host-zeroize              passed, last wipe write 33.614 ms after the command, wipes and discard reported
                              done at 33.788 ms, 178 s
top-reset-usb                 passed, OE# low 3 clocks after the clk_usb reset ends, 2 s
top-reset-rx-a                passed, a block sent during the reset neither acknowledged nor reported, 1 s
top-reset-rx-b                passed, 16 s
top-reset-core                passed, last wipe write 33.553 ms after the reset, 200 s
top-reset-mem                 passed, first SRAM write 92 ns after the first clk_mem reset ends, last wipe write
                              34.925 ms after it, 182 s
top-mdio                      passed, both PHYs set up and read back 2.279 ms after the PHY reset, 15 s
top-credit-loss               passed, 256 of 256 blocks, 481 credit frames (160 dropped, 45 delayed, 54
                              repeated, 42 replayed), 256 first frames acknowledged, none refused, 70 s
top-models                    passed, the planted faults of the board models caught, 93 s
top-gate-cells                passed, the three planted model faults caught, 72 s
top-start-up                  passed, every word of both SRAMs written 33.566 ms after the power-on reset, card
                              cleared by itself at 33.7 ms
top-zeroize-stores            passed, wipes, discard and scrub done 33.807 ms after the trigger, all 70 stores
                              of ``tests/cases/zeroize/stores.txt`` zero
top-zeroize-unlocked-held     passed, stores zero 50.010 ms after the trigger, failure on LED 3 at 49.999 ms,
                              the host's reports (code 8a) of both blocks received with clk_mem down
top-zeroize-reset-held        passed, the same with the memory reset held, failure at 49.999 ms
top-reference-stall           passed, wipe done 36.118 ms after the trigger
top-wipe-failure              passed, failure shown 50.001 ms after the trigger, every port closed to 51.053 ms
top-reset-core-emission       passed, the reset 0.6 us into a 2^16-bit emission, the block emitted whole and
                              equal
top-duplicate-emission        passed, block (3, 20) emitted twice 36.195 ms apart, both copies equal
top-reconfiguration           passed, five of five blocks emitted after the modelled reconfiguration
top-gate                      passed, one block of N = 16 emitted and equal on the synthesized netlist
top-four-state                passed, 0 unknown control output events, one block of N = 16
top-coverage                  passed, 92.7% of 4,573 lines of ``rtl/`` (lowest lane_twiddle 45.8%,
                              drain_multiplier 77.1%, sram_wipe 81.8%, usb_bridge 83.3%)
top-full-block                passed with the start-up wipe, 3 of 3 blocks equal, 493.882 ms simulated (table
                              below)
top-full-rate                 passed, 30 of 30 blocks emitted once and equal, 6.023 Mb/s from the first key
                              frame to the last final key, longest block 152.685 ms from key to emission,
                              5,257.650 ms simulated in 21,743 s, from a clean checkout of f52f90b beside
                              ``make full`` (the same full-size testbench; release 1.0 gave the same
                              figures in run record 18)
top-report-queue-overflow     passed, 80 reports, host 80 in order, port A the first 64, 16 counted in
                              port_a_reports_dropped, 5 s
top-report-queue-held         passed, 32 of 32 to the host and on port A in order, none dropped, 221 s; the
                              host got 20 of 32 on the RTL of 8d5649a (R45, run record 16)
top-reports-host-lost         passed, descriptor timeout 152.407 ms after the description, 1,268 s; a stale
                              descriptor result on the RTL of 8d5649a (R44, run record 16)
top-reports-port-a-lost       passed, seed timeouts 152.403 and 152.303 ms after acceptance, 1,265 s
top-duplicate-emission-pulse  passed, reset 4.184 us after the frame end, second copy equal, 224 s
top-duplicate-emission-done   passed, reset 34.6 ns after the done pulse, second copy equal, 282 s
top-abort-reset               passed (run record 20), a clk_core reset at 2%, 50% and 95% of a 3,536-clock
                              parity abort, wipes done 33.76 ms after the parity error, the aborted block
                              reported 0x8A and never emitted, the next block equal, 566 s
top-abort-zeroize             passed (run record 20), the host's zeroize at 1%, 50% and 96% of the abort,
                              543 s
top-abort-ingest              failed, listed miss (R47): the next block's key frame during the abort is not
                              acknowledged; descriptor and seed chunk refused, the block after the clear
                              equal, 539 s
============================  ==================================================================================

======================  ======================  ============  ==========  ===================
Block (top-full-block)  From ready to emission  Rate          Pins busy   Share at 6 Mb/s
======================  ======================  ============  ==========  ===================
n = m = 2^20            152.545 ms              6.874 Mb/s    55.9%       48.8%
n = m = 2^19 + 1        149.437 ms              3.508 Mb/s    56.6%       96.8%
n = m = 2^20, ones      152.684 ms              6.868 Mb/s    55.8%       48.8%
======================  ======================  ============  ==========  ===================

The rate is n over the time from the later of the last key frame and the last seed chunk
to the first final-key frame. The share is the SRAM words of the block at 6 Mb/s against
250M words/s. The requirement of 6 Mb/s is for 2^20-bit blocks. A block of 2^19 + 1 bits
needs the same transform length of 2^21 and takes the same time, so it runs at half the
rate, as the specification's throughput section derives.

The runs found these faults of the card, each fixed in the commit named:

=========================================  ==========================================================
Fault                                      Fix
=========================================  ==========================================================
The descriptor handshake deadlocked:       key_control takes the descriptor once its result is
key_control raised descriptor_ready only   valid (a389298)
with descriptor_result_ready, the bridge
raised that only after descriptor_ready
A four-step block read padding words of    the corner turn reads only the words that ingest wrote
its slots that were never written, met     and loads zeros for the rest (3ed0aeb)
random parity and was zeroized
With a job running at a zeroization, the   the SRAM controller answers every owed read with zero and
sequencer waited for reads that the wipe   executes no core command while zeroized (476a9fd)
dropped, so discard done never came
Held job writes reached the SRAMs after    as above
the wipe that followed a second memory
reset and a loss of lock
The SRAM address pins were unknown while   the issue address is reset and loads only on issue
a port was idle (four-state run)           (476a9fd)
With the sender starting blocks at once,   bit_unpack clears its segment counts at an abort, and the
a zeroization in an unpack pass left the   sequencer its turn flag (03d08cd)
next job waiting in PASS_RUN for ever
(top-host-zeroize, top-reset-mem)
The SRAM core port was ready for one       the port closes in the clock that the synchronized reset
clock of a memory reset (top-reset-mem's   arrives (c66ace5)
check of every port during a reset)
A clk_core reset during an emission        key_control holds the output-stage clear while port B
cleared the output stage under port B,     emits (f9e128a)
which sent zeros under a good block CRC
(top-reset-core-emission)
=========================================  ==========================================================

The gate-level run first failed because the DP16KD model had no 36-bit form, which yosys
gives 65 of the card's 137 block RAMs. The model was rewritten (6f65b60). Before the
corner-turn fix, the scenarios with four-step blocks passed only with
``SRAM_POWER_UP=zero``.

Results at twelve links
~~~~~~~~~~~~~~~~~~~~~~~

The twelve-link RTL (run record 22, ``runs/22-twelve-links``) has been run through CI and
the full-suite scenarios below, not yet through the other full-size runs, so the rows
above stay those of release 1.1. Wall times are with three scenarios at a time on a loaded
machine.

============================  ==================================================================================
Scenario                      Result
============================  ==================================================================================
top-twelve-limit              passed, 60 of 60 blocks equal, every link held back by its credit, 1.491 ms
top-twelve-one-busy           passed, the busy link holds five key slots (LINK_STATE), 6 of 6 equal
top-twelve-late-seeds         passed, 17 of 17 equal, 0x92 once the link's own and the four shared seed slots
                              are taken
top-twelve-wrap               passed, 22 of 22 equal across 2^32 - 1 to 0 on links 8 to 11, 10.771 ms
top-twelve-bad-link           passed, 0xC0 for links 12 to 15, four frames counted in frames_header_error
top-credit-loss               passed, 288 of 288 equal, 554 credit frames (184 dropped, 53 delayed, 62
                              repeated, 48 replayed), none refused, 9.031 ms
top-drop-port-a               passed, PORT_A_REPORTS_DROPPED 16 after 80 reports
top-drop-reports              passed, REPORTS_DROPPED 19 after 100 reports
top-drop-packets              passed, PACKETS_DROPPED 5 after 7 chunks
top-zeroized-ingest           passed, the frames acknowledged and the block retired as zeroized, 166 s
top-abort-ingest              passed, each frame during the three parity aborts retired as zeroized, 505 s
top-credit-withdrawal         passed, refused by its tag 186.383 ms after the grant, sent again once, 993 s
top-twelve-idle-grants        passed, 982 s
top-twelve-zeroize            passed, 209 s
top-reconfiguration           passed, 284 s
top-reports-port-a-lost       passed, 962 s
============================  ==================================================================================

Results with the memory clock fallback and the USB PLL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of 69c2720 (run record 24, ``runs/24-clock-fallback``), each scenario alone
beside other runs:

=============================  ===============================================================================
Scenario                       Result
=============================  ===============================================================================
top-fallback-emission          passed, bit 13 4.0 us after the stop, wipes done 40.840 ms after it, 70 of 70
                               stores zero, a block after the return equal
top-fallback-start-up          passed, every SRAM word written 37.119 ms after configuration with a lock at
                               20 ms, the card cleared itself at 37.329 ms
top-fallback-slow              passed, last wipe write 47.755 ms after the stop at 87.833 MHz
top-fallback-never-locks       passed, zeroized with bit 13 and no failure until the lock at 45.001 ms, then
                               cleared 14.3 us later
top-fallback-flapping-lock     failed (listed miss), wipes done 40.994 ms after the trigger with 103 losses,
                               6 switches where the scenario expects 1
top-fallback-transmit-quiet    failed (listed miss), TX_CTL rises while bit 13 is set (R72)
top-fallback-slow-oscillator   failed (listed miss), last wipe write 47.820 ms after the trigger, one port A
                               report flushed (R84)
top-usb-clock-planted          passed, 17 of 17 plants caught
top-fallback-planted           passed, 19 of 19 plants caught, each by the error its row names
top-gate, top-four-state       passed
=============================  ===============================================================================

The CI scenarios, among them top-usb-clock-stop, top-usb-clock-first-access,
top-own-credit-loss and top-own-credit-ack-loss, passed in CI on e385db0 (75 passed, 0
failed). top-reconfiguration-generation passed on 69c2720.

Limits
------

* The bus-conflict checks see the card driving a 1 where the SRAM or FIFO chip drives a
  0, or any drive when the other side turns on, because Verilator resolves two drivers
  by OR. A card driving 0 against a driven 1 is seen only in the four-state run.
* The SRAM drives read data from edge k + 1 and changes them 1 ns after the falling edge
  between k + 1 and k + 2, which is the rising edge of clk_mem at which the card samples.
  The input delays are zero in simulation, so the nanosecond margins of the pin plan are
  not simulated. The FIFO chip uses one clock-to-output of 7.15 ns at the top level.
* The domain resets are observed inside the card (``card.clocks``). top-reset-usb makes
  the clk_usb reset by holding clock_reset's request from the testbench, and
  top-control-reset-usb requests it through CONTROL.
* Slot timeouts (1.49 s and more) and a reference clock that never returns are not reached
  in the top-level runs.
* The zeroization time is measured from the earliest moment the testbench can name: the
  planted fault, the stopped clock, the reset seen in the card, or the zeroize packet
  given to the FIFO chip. On-chip clearing cannot be seen at the pins, so top-zeroize-stores
  reads the stores through hierarchical references, once, when the host sees the wipes
  done.
* A loss of lock is modelled by LOCK alone, with the PLL's output keeping its period,
  except where a scenario stops the output (the fallback scenarios and usb-clock-stop).
  The PLL model follows its reference in phase with no static offset or jitter, so the
  budgets' PLL figures are not simulated. The OSCG and DCSC models implement the assumed
  behaviour of the clock and reset plan, not the device's.
* A refused first frame is recognised only by its absence from the credit frames and the
  reports within 1 ms, and fails the scenario.
* A run that fails stops most checks that depend on later blocks, so one fault of the card
  can hide others behind it.
