Clocks and resets
=================

The card has six clock domains. Two PLLs multiply the 25 MHz reference into clk_mem and
clk_core, the two PHYs supply clk_rx_a and clk_rx_b, a third PLL regenerates the USB FIFO
chip's clock as clk_usb, and clk_ref itself runs the zeroization control. Every domain has
its own reset, asserted asynchronously and released synchronously, and every crossing
between domains goes through one of the primitives in ``rtl/cdc_*.sv`` or
``rtl/reset_sync.sv``. The module ``clock_reset`` (``rtl/clock_reset.sv``) holds the three
PLLs, the lock qualification and the reset synchronizers of all six domains.

PLLs
----

========  ================  ========  =========  =========  ============  ======  =======  ==================
PLL       Output            CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOP_CPHASE  PFD     VCO      Site (BEL)
========  ================  ========  =========  =========  ============  ======  =======  ==================
mem_pll   clk_mem, 125 MHz  1         5          5          2             25 MHz  625 MHz  X125/Y4/EHXPLL_UR
core_pll  clk_core, 90 MHz  5         18         5          2             5 MHz   450 MHz  X2/Y94/EHXPLL_LL
usb_pll   clk_usb, 60 MHz   1         1          10         4             60 MHz  600 MHz  X1/Y4/EHXPLL_UL
========  ================  ========  =========  =========  ============  ======  =======  ==================

Both PLLs take clk_ref from A6 and feed back from CLKOP. Their loop settings
(ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are the ones
that ecppll writes. Project Trellis ecppll 1.4 gives exactly the mem_pll settings for
``ecppll -i 25 -o 125``. For ``ecppll -i 25 -o 90`` it chooses CLKOP_DIV 7 and a 630 MHz
VCO. The core_pll keeps the planned 450 MHz VCO with CLKOP_DIV 5, because its PFD of
5 MHz and its VCO are inside the ranges that ecppll accepts (3.125 to 400 MHz and 400 to
800 MHz), and CLKOP_CPHASE 2 is the value that ecppll gives a divide-by-5 output.

usb_pll takes the FIFO chip's clock from B11 (PCLKT0_0) on input 6 of the upper-left
PLL's reference multiplexer, which is that pin's dedicated route. No other PLL site is
reached from B11 without fabric or clock network routing, and nextpnr would otherwise
place a PLL fed from a pin at the free site nearest the pin (the upper right), so every
PLL carries a BEL attribute and mem_pll moves to the upper right. The usb_clk net must
have usb_pll as its only load. With a second load nextpnr promotes the pin to a global
and feeds CLKI from the network, whose delay is then not compensated. CLKOP drives an
explicit DCCA (usb_clock_buffer), and its output is clk_usb and also CLKFB with
FEEDBK_PATH CLKOP. nextpnr then feeds CLKFB from the same primary network that clocks
the bridge's I/O cells, so the PLL places the clock edge at those I/O cells near the
edge at B11 and the network delay cancels (Pin and bank plan, section USB FIFO). A CLKFB
tied to CLKOP itself is routed in the fabric, outside the network. Its loop settings are
those of ``ecppll -i 60 -o 60`` (ecppll 1.4). ``flow/check_usb_pll.py`` checks the site,
the reference input, the single load of the pin and the network feedback on the routed
card.

No PLL has a secondary output. The RGMII transmit clock needs no 90 degree copy of
clk_mem, because each PHY delays TXC internally, as the RGMII budget of the pin plan
assumes. nextpnr derives the 125 MHz and 90 MHz constraints from these settings.

Memory clock fallback
---------------------

clk_mem is the output of a clock select (``mem_clock_select``, a DCSC) that takes
mem_pll's CLKOP on CLK0 and the device's internal oscillator (``mem_oscillator``, an OSCG
with DIV 3) on CLK1. mem_pll feeds back from its own CLKOP ahead of the select, so that it
can lock again while clk_mem runs from the oscillator. The oscillator is used only during a
zeroization in which mem_pll is out of lock, so that both SRAM wipes and the clears of the
clk_mem stores finish when mem_pll has stopped (Key handling, section Lost memory clock).
Neither the oscillator's tolerance nor the switching of the DCSC is taken from a document
read for this design. Both are assumed:

==============================  ==============================================================
Figure                          Value
==============================  ==============================================================
OSCG frequency at DIV 3         310 MHz / 3 = 103.3 MHz nominal
OSCG tolerance                  plus or minus 15 %, 87.8 to 118.8 MHz (assumed)
DCSC with MODESEL high          plain multiplexer: DCSOUT follows CLK1 while SEL0 and SEL1
                                are high and CLK0 while they are low, also when the clock
                                it leaves has stopped, and it may give a runt pulse at a
                                change of the select (assumed)
DCSMODE                         POS, the library default, left as it is because MODESEL is
                                tied high (assumed to have no effect then)
==============================  ==============================================================

Every frequency of the assumed range is below the 125 MHz at which clk_mem is timed. The
setup and hold margins of the SRAM writes, which are centred on the inverted forwarded
clock, grow with the period. The RGMII transmit side of both ports runs from the same
clock, so while on the oscillator TXC is outside the rate that the PHYs expect. The card
sends no key while zeroized, and a credit frame of port A that the PHY or the peer
cannot take is lost like any other frame.

The select (``mem_select``) is a register of clk_ref that drives SEL0 and SEL1, with
MODESEL tied high. Its rule is:

==============  ==================================================  ==============
mem_select      Condition                                           Switch to
==============  ==================================================  ==============
0 (mem_pll)     zeroize high and mem_locked low                     the oscillator
1 (oscillator)  mem_locked high, and zeroize low, both wipes done   mem_pll
                (wipes_done) or no return yet in this zeroization
==============  ==================================================  ==============

mem_locked already contains the 256-cycle settle, so the card returns to mem_pll only
after a lock that has lasted 10.24 us. Every return is a memory reset that restarts both
wipes behind their checkpoints, so within one zeroization clk_mem returns to mem_pll once
before both wipes are done (``mem_returned``), and after a second loss of lock it stays on
the oscillator until they are. A lock that comes and goes then costs the wipes at most two
restarts. The start-up wipe still switches to mem_pll at its first lock. Each switch raises ``mem_switching``, which holds
clk_mem's domain in reset through all four of its reset synchronizers, changes mem_select
16 clk_ref clocks later and releases the domain 16 clk_ref clocks after that (1.28 us in
all). No register or RAM of clk_mem is written while the select changes, so a runt pulse
cannot act. A switch always runs to its end, and the rule is applied again after it. A
mem_pll that loses its lock during the switch back is therefore left again by the next
switch.

mem_select crosses from clk_ref into the clock network of clk_mem, not into a register. It
is static while the domain runs, because it changes only 16 clk_ref clocks after the
domain's reset has been asserted and 16 before it is released, so it has no synchronizer
and no row in the Crossings table. The DCSC's select inputs have no timing check in the
SDF, and the crossing check does not see them.

While mem_select is on the oscillator, the lock of mem_pll no longer holds clk_mem's
domain, which runs and is released by its reset synchronizers on the oscillator's clock.
request_reset_mem still holds it. At start-up zeroize is high from the power-on reset, so
clk_mem starts on the oscillator, the start-up wipe begins there while mem_pll locks, and
the card switches to mem_pll when mem_locked rises. A testbench that skips the start-up
wipe leaves the card on mem_pll from the start.

In the routed committed seed of run record 24, nextpnr derives 103.3 MHz for the
oscillator's net and carries mem_pll's 125 MHz through the select onto clk_mem, so clk_mem
is timed at 125 MHz without a FREQUENCY NET. It places the select at DCS0 (X66/Y22, DCSMODE
POS in the bitstream) and the oscillator at X4/Y94 (OSC.DIV 3). It inserts a DCCA in front of
each input: mem_pll's CLKOP reaches CLK0 through TDCC0 and G_VPFS0000, and the oscillator
reaches CLK1 through LDCC2 and G_HPFE0200. The select's output drives the primary clock 7
of all four quadrants. mem_pll's CLKFB is routed in the fabric from its own CLKOP
(JCLKOP_PLL to JCLKFB3), as it was before the select was added.

clock_reset gives zeroize_control two levels of clk_ref. mem_fallback is high from the
start of the switch to the oscillator to the end of the switch back (mem_select or
mem_switching), so the card cannot leave zeroization while clk_mem runs from the
oscillator or is being switched. mem_running is high while the clocking does not hold
clk_mem's domain in reset (no switch under way, and mem_select on the oscillator or
mem_locked high), and zeroize_control starts and restarts its wipe handshake on it.

Clocks
------

========  ================  =================================  =======================================================================================================
Clock     Frequency         Source                             Logic
========  ================  =================================  =======================================================================================================
clk_ref   25 MHz            oscillator on A6 (ULC_GPLL1T_IN)   PLL reference, clock_reset, zeroize_control, receive-clock monitors, zeroization timer
clk_mem   125 MHz           mem_pll, OSCG during a fallback    sram_controller pin side and wipe engine, RGMII transmit of both ports, output_stage read side, emitter
clk_core  90 MHz            core_pll                           lanes, engine, drain multiplier, pass_sequencer, key_control, register bus, output_stage write side
clk_rx_a  125 MHz, 100 ppm  PHY A RXC on L19 (PCLKT3_0)        port A receive
clk_rx_b  125 MHz, 100 ppm  PHY B RXC on L20 (PCLKT3_1)        port B receive
clk_usb   60 MHz            usb_pll from B11 (PCLKT0_0)        usb_bridge pin side, USB side of its crossings, clock watch of zeroize_control
========  ================  =================================  =======================================================================================================

clk_mem and clk_core come from different PLLs and are treated as unrelated, like every
other pair of domains.

Every clock reaches its flip-flops and I/O registers on a global network. nextpnr
promotes a clock net with five clock loads or more to a global network through a DCCA of
its own, which covers clk_mem, clk_core and clk_ref. clk_usb has its DCCA in clock_reset
(usb_clock_buffer), because CLKFB must be taken from its output, and the two receive
clocks pass through a DCCA each in card_top (rx_a_clock_buffer and rx_b_clock_buffer). Port
B's received frames are not used, so synthesis removes its receive logic, and clk_rx_b
clocks only the four flip-flops of the receive clock monitor's divider, too few to be
promoted. On local routing their clock skew cost hold margin. nextpnr places each DCCA at
a DCC site of the right edge that the clock's PCLK ball reaches on dedicated routing.

clock_reset ports
-----------------

======================================  ===  ===============================================================================
Port                                    Dir  Meaning
======================================  ===  ===============================================================================
clk_ref                                 in   reference clock from its pin
clk_rx_a, clk_rx_b                      in   receive clocks after their DCCA, used to release their domain resets
usb_clk                                 in   FIFO chip clock from its pin, usb_pll's reference and nothing else
request_reset_mem                       in   clk_ref level, holds clk_mem in reset while high
request_reset_core                      in   clk_ref level, holds clk_core in reset while high
request_reset_rx_a, request_reset_rx_b  in   clk_ref levels, hold the receive domains in reset while high
request_reset_usb                       in   clk_ref level, holds clk_usb in reset while high
zeroize                                 in   clk_ref zeroization level, for the memory clock select
wipes_done                              in   clk_ref level, both SRAM wipes of the zeroization done
clk_mem                                 out  clock select output
clk_core                                out  core PLL output
clk_usb                                 out  usb_pll output after usb_clock_buffer
mem_locked, core_locked, usb_locked     out  clk_ref levels, PLL locked for 256 reference cycles since its last loss of lock
mem_fallback                            out  clk_ref level, clk_mem on the oscillator or being switched
mem_running                             out  clk_ref level, clk_mem's domain not held in reset by the clocking
reset_ref                               out  clk_ref power-on reset, high for the first 16 cycles after configuration
reset_mem, reset_core                   out  domain resets, active high, released on their own clock
reset_mem_sram0, reset_mem_sram1        out  clk_mem resets of SRAM controllers 0 and 1, from synchronizers of their own
reset_mem_ports                         out  clk_mem reset of the transmit side of key ports A and B, from a synchronizer of its own
reset_rx_a, reset_rx_b, reset_usb       out  domain resets, active high, released on their own clock
======================================  ===  ===============================================================================

The requests come from the clk_ref domain. The receive-clock monitors of zeroize_control
hold request_reset_rx_a or request_reset_rx_b while they see no edges of that receive
clock. The other requests exist to reset one domain alone, by a host command or from the
top-level testbench, and card_top ties any request it does not use to zero.

Resets
------

========  ====================================================  ==============================================================
Domain    Asserted by                                           Released
========  ====================================================  ==============================================================
clk_ref   configuration                                         16 cycles later, never asserted again
clk_mem   reset_ref, loss of mem_pll lock while on mem_pll,     3 clk_mem edges after the switch ends, mem_locked rises (on
          a switch of source, request_reset_mem                 mem_pll) and the request falls
clk_core  reset_ref, loss of core_pll lock, request_reset_core  3 clk_core edges after core_locked rises and the request falls
clk_rx_a  reset_ref, request_reset_rx_a                         3 clk_rx_a edges after the request falls
clk_rx_b  reset_ref, request_reset_rx_b                         3 clk_rx_b edges after the request falls
clk_usb   reset_ref, loss of usb_pll lock, request_reset_usb    3 clk_usb edges after usb_locked rises and the request falls
========  ====================================================  ==============================================================

clk_ref is reset only at power-on, by a count that starts from its configuration value.
The zeroization request is held in this domain, so no other reset can clear it. The
power-on reset leaves zeroize_control zeroized with the start-up cause, so that both SRAMs
are wiped before the card takes any key (Key handling, section Start-up wipe).

Every other reset is a reset_sync in its own domain. Its input is the OR of the causes
above, so the reset is asserted as soon as any cause appears, even while the domain's
clock is stopped, and released on the third edge of the domain's clock after all causes
have gone. A receive domain whose RXC has stopped therefore stays in reset until the
clock returns.

Each domain reset drives only asynchronous reset and set inputs, so that no reset net
drives a synchronous reset as well. Logic that resets synchronously takes a copy of its
domain reset from a flip-flop of its own, which the domain reset sets asynchronously and
which falls on the first clock edge after the domain reset has fallen. The copy is
asserted together with the domain reset and released one clock after it, and it drives
only synchronous resets. Each unit's copy is kept apart in synthesis so that it can be
placed beside the unit.

===============================  ========  ==========  ==========================================
Copy                             Clock     Set by      Drives
===============================  ========  ==========  ==========================================
control_reset (card_top)         clk_core  reset_core  key_control
engine_reset (card_top)          clk_core  reset_core  ntt_engine
stage_reset (card_top)           clk_core  reset_core  output_stage write side
stage_reset_mem (card_top)       clk_mem   reset_mem   output_stage read registers
core_reset (pass_sequencer)      clk_core  reset_core  pass_sequencer
device_reset (pass_sequencer)    clk_core  reset_core  both SRAM arbiters
===============================  ========  ==========  ==========================================

All clk_core copies fall on the same edge, one clk_core clock after reset_core, so
key_control, the engine, the output stage and the pass sequencer leave reset together.
Their ports stay closed in that clock. The logic on reset_core itself (the crossings, the
bridge's core side, the core sides of key_frame_rx and key_frame_tx, the drain multiplier
and card_top's report fan-out) leaves reset when reset_core falls, a clock earlier, and
its handshakes wait. The one event that is not held, port B's emit_done, is dropped in that
clock, and it can only end an emission from before the reset, which key_control ignores
after a reset in any case.

A lutram_fifo on a domain reset is built with ASYNC_RESET set, so its pointers and count
clear as soon as the reset is asserted, also while the clock is stopped, and no entry
from before the reset can leave after it. Its LUT RAM keeps the old words, which no
pointer reaches. This holds for the bridge's report queue, port A's report queue in
card_top and the drain multiplier's twiddle and result queues. key_control's report
FIFO resets synchronously on control_reset. The USB bridge resets asynchronously on
both of its clocks, the command executor included.

cdc_pulse drops the events that its source offers in reset. source_reset clears a
flip-flop (source_open) asynchronously and drives nothing else, and source_open enables
the toggle, so an event in the first source clock after the reset is dropped as well.
The bridge's zeroize and clear pulses (usb_zeroize, usb_clear_zeroized) reach clk_ref
through card_top's cdc_pulse instances, whose source_reset is reset_usb. The bridge's own
copies of them to clk_core tie source_reset low, because the parser holds both pulses low
in reset, and card_top does not use their outputs. A simulation check that must stay quiet
in reset reads the reset only in a block that also waits on it, as an asynchronous reset
does (card_top's check of zeroize against reset_mem, the drain multiplier's check of its
pass settings).

``make card-lint`` runs ``verilator --lint-only -Wall`` over every file of ``rtl/`` with
the cell models and no named top, so card_top must be the only top. SYNCASYNCNET is never
waived in the lint's configuration. The other rules are waived by rule (PINCONNECTEMPTY,
PROCASSINIT, UNUSEDPARAM, UNUSEDSIGNAL), by rule in the model files (BLKSEQ, DECLFILENAME,
ZERODLY) and by rule and signal in single files (PINMISSING in clock_reset and for
emit_busy in card_top, WIDTHTRUNC for the drop counts in card_top, VARHIDDEN in
mdio_master). Two planted copies must be rejected. The drain copy resets result_credit
synchronously again, and the pulse copy reads source_reset in cdc_pulse's toggle again.
``make usb-lint`` runs the same rule over the bridge alone, with read_slang.

The results below are those of one ``make card-lint`` run on this RTL, and of the same
target on copies of the tree for the last three rows.

==========================================  =========================================================
Input                                       card-lint result
==========================================  =========================================================
rtl/ as described here                      passes, no warning
drain copy                                  fails, SYNCASYNCNET on reset_core at result_credit
pulse copy                                  fails, SYNCASYNCNET on reset_core, reset_usb and
                                            port B's reset_local at cdc_pulse's toggle
rtl/ of 5b2de58                             fails, SYNCASYNCNET on reset_mem, reset_core and
                                            reset_usb, no other warning
rtl/ with a third SYNCASYNCNET waiver       fails before Verilator runs
rtl/ with a module that card_top lacks      fails, MULTITOP
==========================================  =========================================================

The whole target took 41 s on the twelve-link RTL (run record 22), and the rows of the
plants and of 5b2de58 come from the run before the twelve-link merge. The lint has the
following limits.

* Verilator reports a net when one flip-flop's block reads it directly as a
  synchronous condition or data while another block has it in its sensitivity list.
  A reset that passes through logic first is another net to it. key_control's key and
  seed clears (wipe and crc_clear, each control_reset OR zeroize) are such nets, and
  nothing checks their style.
* Verilator names one synchronous and one asynchronous use per net, so a net with
  several synchronous uses is fixed one finding at a time.
* The zeroize levels are not domain resets. sram_port's zeroize_core clears the SRAM
  crossings through a reset_sync and is read as data, and zeroize_ref is taken into
  synchronizers and also sets key_frame_rx's receive-domain synchronizer and clears port
  A's crossing, because a receive clock may be absent. Their findings are waived at their
  declarations in sram_port.sv and card_top.sv, the only waivers that card-lint accepts.
  Verilator 5.046 reported zeroize_ref only once key_frame_rx set a synchronizer from it
  directly.

clk_mem's reset has four synchronizers with the same input: reset_mem for the output
stage's read side, reset_mem_sram0 and reset_mem_sram1 for controllers 0 and 1, and
reset_mem_ports for both key ports' transmit logic (key_frame_tx and rgmii_tx of ports A
and B). Each controller's command reset synchronizer takes the OR of reset_core and its own
copy (SRAM controller, section Resets), so the synchronizers of the two controllers,
which are placed on opposite edges of the die, share no net. With a single reset_mem,
synthesis merged the two OR gates into one LUT, whose net drew both synchronizers
together in placement. A cause that falls close to a clk_mem edge can release the copies
one edge apart. This is harmless, because an SRAM controller exchanges signals with the
other clk_mem logic only through synchronizers, and port B's emitter, the only clk_mem
logic that reads the output stage directly, clears its word buffer for 512 clocks after
its reset before it issues a read. reset_mem_ports was split from reset_mem because one
synchronizer placed between the output stage and the key ports' I/O registers left 6.66
ns of routing to port B's transmit data registers on seed 3 of the first placement of
the twelve-link card (run record 22).

key_frame_tx and rgmii_tx do not use reset_mem_ports directly. Each resets its clk_mem
side from a flip-flop of its own (reset_local), set asynchronously by reset_mem_ports and
released one clk_mem edge after it, so the transmit side of both key ports leaves reset
one edge later than before. The copy has a single input net and is placed among its
loads. Driven straight from its synchronizer, which is placed with the other reset
synchronizers, reset_mem_ports reached 2,698 reset inputs across the die and held
router1 for most of an hour on one seed (run record 23).

A PLL's LOCK output enters clk_ref through a reset_sync, which is set asynchronously, so a
loss of lock shorter than a reference cycle is still seen. mem_locked, core_locked and
usb_locked fall within five reference cycles of any loss of lock and rise again after 256
cycles (10.24 us) of continuous lock. reset_mem, reset_core and reset_usb are asserted by
the loss of lock itself and held until the locked output rises again, reset_mem only
while clk_mem runs from mem_pll (Memory clock fallback). zeroize_control takes a low
mem_locked or core_locked as the loss-of-lock and domain-reset trigger, and it knows the
requests it drives. usb_locked is not a zeroization trigger. usb_pll has a reset_sync, a
cdc_sync and a settle counter of its own, apart from the other two.

Crossings
---------

========================================  ==================  ==================  ============================
Crossing                                  From                To                  Synchronizer
========================================  ==================  ==================  ============================
SRAM commands, one FIFO per SRAM          clk_core            clk_mem             cdc_async_fifo
SRAM read responses, one FIFO per SRAM    clk_mem             clk_core            cdc_async_fifo
port A receive frames                     clk_rx_a            clk_core            cdc_async_fifo
port A reports and credits                clk_core            clk_mem             cdc_async_fifo
emit requests (link, sequence, n, m)      clk_core            clk_mem             cdc_async_fifo
emit_done                                 clk_mem             clk_core            cdc_pulse
port B emitter busy level                 clk_mem             clk_core            cdc_sync, level
output stage contents                     clk_core            clk_mem             none, see below
output stage clear level                  clk_core            clk_mem             cdc_sync, level
host command bytes                        clk_usb             clk_core            cdc_async_fifo
responses and reports to the host         clk_core            clk_usb             cdc_async_fifo
drop counts of the bridge's registers     clk_core            clk_usb             cdc_sync, Gray counts
wipe_request, one per SRAM                clk_ref             clk_mem             cdc_sync, level
wipe active and wipe done, one per SRAM   clk_mem             clk_ref             cdc_sync, levels
zeroize level                             clk_ref             every other domain  cdc_sync, level
zeroize clear of port A's crossing words  clk_ref             clk_rx_a            reset_sync in cdc_async_fifo
discard-all and output stage clear        clk_ref             clk_core            cdc_sync, level
discard and clear complete                clk_core            clk_ref             cdc_sync, level
host zeroize and clear_zeroized commands  clk_usb             clk_ref             cdc_pulse
SRAM command state reset, one per SRAM    clk_core            clk_mem             reset_sync
SRAM FIFO zeroize clear, one per SRAM     clk_core            clk_mem             reset_sync in cdc_async_fifo
wipe hold of the core port, one per SRAM  clk_mem             clk_core            cdc_sync, level
memory reset of the core port, per SRAM   clk_mem             clk_core            cdc_sync, level
reference watchdog inputs                 clk_ref             clk_usb             cdc_sync, levels
reference stall flag                      clk_usb             clk_ref             cdc_sync, level
SRAM parity error of either SRAM          clk_core            clk_ref             cdc_sync, held level
clk_usb reset, ends CONTROL's request     clk_usb             clk_core            cdc_sync, level
receive clock activity, one per port      clk_rx_a, clk_rx_b  clk_ref             cdc_sync of a divided toggle
PLL lock of mem_pll, core_pll, usb_pll    PLL                 clk_ref             reset_sync, then cdc_sync
domain reset requests                     clk_ref             each domain         reset_sync
========================================  ==================  ==================  ============================

Port B's receive side crosses nothing into the core, because its frames are not used and only
its clock is watched.

The SRAM parity error crosses as a level (parity_pending in card_top), because the
sequencer flags every failing response of either SRAM for one clk_core clock and
responses can fail in consecutive clocks. Any flag sets the level, and it is held until
clk_core sees zeroize together with the parity cause of ZEROIZE_STATUS, so any number of
failing responses make the same zeroization as one. The level has no reset, and a clk_core
reset does not lose it. It has fallen long before the host can clear
the card.

The routed delay of every crossing, from the source register to the first synchronizer
flip-flop, must stay below the period of the faster of its two clocks (8.0 ns for
clk_mem, clk_rx_a and clk_rx_b, 11.1 ns for clk_core, 16.7 ns for clk_usb, 40 ns for
clk_ref). A Gray pointer or a handshake level then never reaches the far side more than
one cycle out of step. The output stage is the one crossing without a synchronizer. It
is a dual-clock EBR written in clk_core and read in clk_mem, and the emit request and
emit_done handshake keeps its write side idle while the emitter reads it, so no bit is
sampled while it changes.

FIFO reset handshake
--------------------

cdc_async_fifo has a reset on each side. When either reset is asserted, that side raises
a flush request to the other, each side clears its own pointer while the other is known
to ignore it, and neither side asserts ready or valid until both have acknowledged the
flush and both resets are released. A reset of one domain therefore also empties the far
side of every FIFO that crosses into or out of it, and entries in flight are dropped.
Stale entries are never replayed, because no pointer ever keeps a count that the other
side has lost. The handshake needs both clocks, so a FIFO whose far clock has stopped
stays held, neither ready nor valid, until that clock returns.

No port accepts a transfer while the logic behind it is in reset. At the FIFO ports this
follows from the handshake. At the pins it is kept as follows.

* While clk_mem is in reset, sram0_ce_n and sram1_ce_n are high, the output enables are
  high and DQ is released, so no SRAM access starts.
* While clk_usb is in reset, usb_rd_n, usb_wr_n and usb_oe_n are high and usb_data is
  released, so the FIFO chip neither gives nor takes a byte and loses none.
* While a receive domain is in reset, its IDDRX1F cells are held in reset and no frame
  enters its FIFO. RGMII has no flow control, so frames sent meanwhile are lost.
* While clk_mem is in reset, both TX_CTL pins are low and no frame is sent.
* While clk_core is in reset, reg_ready is low.
* While clk_mem is in reset, each SRAM controller's core port is not ready and gives no
  response, also while it discards during a zeroization. It learns of the reset through
  a two-flop synchronizer and opens again after the flush of its command FIFO (SRAM
  controller, section Zeroization).

The first transfer after a reset can be accepted on the first edge at which the reset is
released and the flush handshake of the port has completed. The top-level testbench
makes an access in exactly that cycle after each reset.

The testbench also makes an access during each reset, which must be refused or held:
a byte waiting in the FIFO chip through a clk_usb reset, a whole key block on port A
during a clk_rx_a reset, a frame on port B's receive side during a clk_rx_b reset, a
register read during a clk_core reset, and the SRAM commands and port A reports that
the core offers during a clk_mem reset. Throughout every RTL scenario it checks both sides
of every cdc_async_fifo, the SRAM controllers' cmd_ready, reg_ready, the GMII receive
valid of both ports, CE# of both SRAMs and TX_CTL of both ports. A side is checked from
its second clock edge in its own reset and from its third in the far side's, which
leaves the flush handshake its two synchronizer stages.

Reset of one domain alone
-------------------------

clk_mem
~~~~~~~

Both SRAM pin sides go idle as soon as the reset is asserted, because their I/O registers
are reset asynchronously, and their command and response FIFOs, the port A report FIFO
and the emit FIFO are flushed. Commands and reads in flight are lost, and the core side
sees no ready and no response until the flush is complete, whether zeroize has reached
the controllers or not. From then on, while zeroized, their core ports take and drop
every command and answer the lost reads with zero words (SRAM controller, section
Zeroization). A frame being transmitted on either port is cut off, and the peer discards
it by its frame check sequence and block CRC. Port B's emitter clears its 512-word buffer
in the 512 clk_mem clocks after the reset ends, before it takes the next emission
request. The wipe address is kept outside this reset, so an interrupted
wipe resumes where it stopped. A memory reset is a zeroization trigger, so every bound
slot and descriptor is discarded and both SRAMs are wiped after the reset ends.

clk_core
~~~~~~~~

The lanes, buffers, pass sequencer, key_control and register bus are cleared, and every
FIFO to or from clk_core is flushed on both sides. In particular the SRAM side drops the
commands that the core had queued, so no command of the interrupted pass is replayed
after the reset. The receive and USB sides see their FIFOs not ready until the flush
completes, so received frames are lost. The bridge keeps reading bytes from the FIFO
chip, drops a packet whose entries meet the flushing crossing and reports code 0xE4
(USB interface, section Resets). The drop counts that the host reads in the bridge's
register page keep their values.
A core reset is a zeroization trigger.

clk_rx_a and clk_rx_b
~~~~~~~~~~~~~~~~~~~~~

The receive framing of the port is cleared asynchronously, which also works without its
clock, and its frame FIFO is flushed. The frame in progress and every frame that arrives
during the reset are lost, so the block they belong to is incomplete and is discarded by
key_control, never emitted. The reset itself is not a zeroization trigger, but the loss
of the receive clock that usually causes it is.

clk_usb
~~~~~~~

The FIFO chip strobes become inactive and both USB FIFOs are flushed. Bytes that the
bridge had already taken from the FIFO chip but not yet passed on are lost, so a command
packet cut this way fails its length and CRC check and is dropped, and the host repeats
it when its response does not come. Responses waiting for the host are lost as well.

A loss of the FIFO chip's clock unlocks usb_pll and so resets this domain, whose reset
stays asserted until the clock has returned, usb_pll has locked and usb_locked has risen
256 clk_ref cycles later. The rules above apply to it unchanged. It is not a
zeroization trigger. A card whose FIFO chip clock never returns keeps its key state, and
zeroize_control's clock watch, which runs on clk_usb, stops with the clock and holds its
flag.

Crossing check
--------------

nextpnr-ecp5 does not time paths between unrelated clocks, and its set_false_path has
no effect, so the crossings are checked on the routed design by
``flow/check_crossings.py``. It reads the SDF and the routed netlist of one place and
route run, the synthesized netlist, an instance list written by
``read_slang --keep-hierarchy``, the domain list ``flow/clock_domains.csv`` and the
Crossings table above. ``make release-timing`` runs it on every release seed, and every
seed must pass.

The clock pin of each register is traced back through the routed clock network to its
root, which is a clock input pin, a PLL output, a clock divider output or a clock select
output. The trace stops at a clock select (DCSC), whose output feeds one domain from either
source, so clk_mem is rooted at mem_clock_select's output and not at mem_pll or the
oscillator. ``flow/clock_domains.csv`` still maps mem_pll's CLKOP to clk_mem as well, for
the hand-written SDF and netlist excerpts of the check's own tests, which predate the
select. On the card only the select and mem_pll's own feedback take that net, so a
register clocked from it directly would not be flagged.
``flow/clock_domains.csv`` maps each root to one domain by a pattern on the root's name
and gives the period of the domain. A path is a crossing when it runs from the
clock-to-out of a register, through interconnect and logic, to a timing-checked input of
a register whose root belongs to another domain. The asynchronous reset input (LSR) of a
flip-flop is such an input, because the SDF gives it setup and hold checks. The SDF has
no arc from the write clock of a RAM to its read data, so every EBR or LUT RAM written in
one domain is taken as a launch point of that domain, and the register that reads it
captures an array crossing.

Every crossing must meet three conditions.

* It is synchronized. A register crossing must be captured inside a cdc_sync, or at the
  LSR input of a reset_sync. cdc_pulse, cdc_async_fifo and cdc_fifo_flush cross only
  through their own cdc_sync instances. An array crossing must be read by a register of
  the cdc_async_fifo or output_stage instance that holds the RAM.
* It is listed. Its two domains and its outermost synchronizer module must appear
  together in a row of the Crossings table, where output_stage stands for the row
  without a synchronizer. A cdc_async_fifo carries pointer and flush crossings against
  the direction of its data, so its register crossings may match a row in either
  direction. Its array crossing must match the direction of the row.
* It is bounded. The latest routed arrival of a register crossing, from the clock-to-out
  of the source register to the synchronizer input, must be below the period of the
  faster of the two clocks. The maximum of every SDF delay triple is used, and neither
  clock insertion delay nor setup time is added. An array crossing has no routed path
  through the RAM and carries no bound.

The check also fails on a clock pin that is reached from more than one root, a root that
matches no domain or more than one, a combinational loop, an SDF entry that it cannot
parse, a timescale other than 1 ps, a missing or unreadable input, and a netlist in which
no crossing is found. It prints one row for each source domain, destination domain,
synchronizer instance and kind, with the number of synchronizer inputs, the worst arrival
and the bound, followed by the paths of every failing row. Rows of the Crossings table
whose domains do not meet in the netlist are listed for information.

After flattening, synth_ecp5 names each flip-flop after one of the nets on its output.
That net can be an input port of another instance, so the last stage of a reset_sync can
be named after the reset input of the FIFO that it drives, and the routed netlist keeps
only one name per net. The check therefore places a register in the hierarchy through
all RTL names of its output net in the synthesized netlist, and a name that is an input
port of an instance shows that the register lies outside it. Names made by yosys
autoname are ignored. When synthesis has left the output with no RTL name, the source
line of the register gives the module and the names on its data input give the instance.
RAM cells are placed by their cell name, which yosys takes from the memory.

``make crossings-checks`` synthesizes ``tests/cases/crossings/crossing_top.sv`` and
places and routes it with nextpnr-ecp5 (static placer, seed 1) on the card's device and
clock pins. The design contains clock_reset with its three PLLs, a cdc_async_fifo from
clk_usb (usb_pll's output) to clk_core, a cdc_pulse from clk_usb to clk_ref, a level
cdc_sync from clk_ref to clk_mem, one cdc_sync per receive clock in a generate loop, and
an output_stage written in clk_core and read in clk_mem. Defining UNSYNCHRONIZED adds a clk_mem register that
samples a clk_core value and a clk_mem register that reset_core clears asynchronously.
The other bad inputs are hand-written SDF files, or copies of the good inputs with one
fault planted. The results below are those of the crossings-checks run.

==============  ============================================  =================================================
Case            Input                                         Result
==============  ============================================  =================================================
good            crossing_top                                  passes with 134 inputs in the 16 groups of
                                                              ``good_groups.txt``, worst arrival 3.62 ns
bad             crossing_top with UNSYNCHRONIZED              fails, 8 inputs of checksum_mem and the LSR input
                                                              of the reset_core register unsynchronized
tiny_good       hand-written SDF with one cdc_sync            passes, arrival 2.66 ns against 8.0 ns
tiny_slow       tiny_good with a 9.2 ns route                 fails, 11.76 ns over bound
tiny_one_clock  tiny_good with both registers on clk_mem      fails, no crossing found
tiny_two_roots  tiny_good with a clock multiplexer            fails, clock pin reached from 2 roots
tiny_loop       tiny_good with a combinational loop           fails, combinational loop
no usb domain   good, clk_usb removed from the domain list    fails, root clocks.usb_pll/CLKOP maps to no domain
unlisted        good, both clk_usb rows removed from the      fails, command_fifo crossings unlisted
                table
unparsed        good SDF with a RECREM check added            fails, unparsed SDF entry
missing         good, synthesized netlist missing             fails, input cannot be read
==============  ============================================  =================================================

The check has the following limits.

* Only paths that start at a register or a RAM are seen. An input pin, a PLL LOCK output
  or any other asynchronous source is not a crossing here.
* Only inputs with an SDF timing check are seen as captures. In the test design every
  flip-flop, EBR, LUT RAM and I/O register has checks, but a cell that nextpnr writes
  without checks would be missed.
* Logic between the source register and the synchronizer is allowed, as in the bound
  rule of Crossings. A synchronizer input that combines several source registers, and
  can therefore glitch, is not flagged.
* The synchronizer modules are trusted. The number of cdc_sync stages and the absence of
  logic between the stages are not checked.
* Two registers that synthesis merges carry the names of both. If one of them is a
  synchronizer stage, the merged register passes as synchronized.
* The data direction of a cdc_async_fifo is checked only through its array crossing. A
  FIFO whose storage is mapped to flip-flops has no array crossing, and its data path is
  then reported as unsynchronized. Port A's crossing is built with ``CLEARABLE`` and keeps
  its words in flip-flops. The check takes a path from a flip-flop that the FIFO's own
  storage clear resets to the FIFO's read register as the FIFO's data path, and
  crossings-checks shows such a path reported as unsynchronized once the clear's name is
  removed from the netlist. The clear enters clk_rx_a at the LSR input of the reset_sync
  inside the FIFO.
* The instance list comes from a second elaboration, whose instance names must match the
  flattened names of synthesis. They matched in the test design, generate blocks
  included.
* The patterns in ``flow/clock_domains.csv`` name the card's clock pins, PLL instances
  and clock select. An out-of-context run needs its own list, because its clock roots are named
  by port nets.
