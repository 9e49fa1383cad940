SRAM controller
===============

Each external SRAM has its own ``sram_controller``. Commands from the core enter an
asynchronous FIFO on clk_core and are executed on clk_mem by a scheduler that posts writes
into a write buffer, lets reads pass the buffered writes unless a read may depend on one,
and drains the buffer in batches so that bus turnarounds stay rare. Read data return
through a second asynchronous FIFO in command order, with the parity of every byte
checked. A wipe engine on clk_mem overwrites the whole device with zero words on request
from zeroization and reports its progress to clk_ref.

==========================  =====================================================
File                        Contents
==========================  =====================================================
``rtl/sram_controller.sv``  top level, joins the port logic and the pins
``rtl/sram_port.sv``        FIFOs, head queue, write buffer, hazard filter, issue,
                            pin pipeline, parity, responses
``rtl/sram_wipe.sv``        wipe engine and progress report
``rtl/sram_pins.sv``        address and control registers, forwarded clock
``rtl/sram_dq_pin.sv``      one DQ pin: buffer with its output, tristate and input
                            registers
``rtl/cdc_*.sv``,           clock-crossing library, see Clock-crossing primitives
``rtl/reset_sync.sv``
==========================  =====================================================

Ports
-----

=========================  =====  ========  ===============================================
Port                       Dir    Clock     Meaning
=========================  =====  ========  ===============================================
clk_core, reset_core       in               core clock and its reset
cmd_valid/ready            in     clk_core  command
cmd_write                  in     clk_core  1 write, 0 read
cmd_address[21:0]          in     clk_core  word address
cmd_data[31:0]             in     clk_core  write data, parity is added here
rsp_valid/ready            out    clk_core  read data, in command order
rsp_data[31:0]             out    clk_core  data bits of the word read
rsp_parity_error           out    clk_core  a byte of this word failed parity
dropping                   out    clk_core  the discarding port is held by a clk_mem reset
                                            and has forgotten the reads it owed
clk_mem, reset_mem         in               memory clock and its reset
zeroize                    in     clk_ref   zeroization level from zeroize_control
wipe_request               in     clk_ref   level from zeroize_control
wipe_resume_address[21:0]  in     clk_ref   first word of the wipe, held while
                                            wipe_request is high
wipe_progress_address      out    clk_mem   every word below it has been written,
[21:0]                                      updated every 4,096 words
wipe_progress_toggle       out    clk_mem   changes with each progress update
wipe_done                  out    clk_mem   the last word has been written, held until
                                            wipe_request falls
wipe_active                out    clk_mem   the wipe engine holds the device
sram_clk                   out              forwarded clock, inverted clk_mem
sram_address[21:0]         out    clk_mem   I/O register
sram_dq[35:0]              inout  clk_mem   output, tristate and input registers
sram_ce_n, sram_we_n,      out    clk_mem   I/O registers, high in reset
sram_oe_n
sram_adv_ld_n              out              tied low, every access loads an address
=========================  =====  ========  ===============================================

Assumed device
--------------

The controller assumes a 4M x 36 pipelined synchronous SRAM without turnaround cycles
(the NBT, ZBT and NoBL protocol), as the pin plan does. At a rising SRAM clock edge k
with CE# and ADV/LD# low the device takes the address, and WE# selects the operation.
Read data are driven after edge k + 1 and held until tOH after edge k + 2. Write data are
taken at edge k + 2, two clocks after the address. A read of a word whose write is
still in the device's write pipeline returns the new data. OE# gates the output drivers
asynchronously, and the device floats its outputs during the data cycle of a write by
itself. Byte writes, clock enable and sleep are tied inactive on the board. The timing
figures (tCO 2.6 ns, tOH 0.8 ns, tS 1.5 ns, tH 0.5 ns, tCLZ 0.8 ns, tCHZ 2.6 ns) are the
assumed figures of the pin plan and are checked there, not here.

Bus timing
----------

The SRAM clock is forwarded by an ODDRX1F with D0 = 0 and D1 = 1, so the SRAM edge k
of an access comes half a clk_mem period after the edge n at which its address leaves
the output registers. Every register of the pins is clocked on the rising edge of
clk_mem. Each DQ input passes a DELAYG of 85 taps in front of its input register, the
delay at which the pin plan's read hold at the shortest traces and read setup at the
longest have about equal slack.

=====================  ===================================================================
clk_mem edge           Action
=====================  ===================================================================
c + 1                  the scheduler's decision of clock c is in the issue register
n = c + 2              address, CE# and WE# leave the I/O registers
n + 1/2                SRAM edge k takes address and control
n + 1, n + 2           OE# is low for a read
n + 2                  write: data and drive leave the output and tristate registers
n + 2 1/2              write: SRAM edge k + 2 takes the data
n + 3                  read: the input registers capture the data driven after k + 1,
                       delayed by 85 taps. Write: the bus is released
n + 4                  read: the raw 36-bit word enters the response skid buffer
n + 5 and later        read: word and parity result enter the response FIFO when it has room
=====================  ===================================================================

A write followed by a read needs one idle clock: a read is not issued in the clock
after a write has been issued. Without it the card would still drive the write data when
the SRAM starts to drive the read data. A read followed by a write needs no idle clock,
because the SRAM floats its outputs tCHZ after edge k + 2 and the card starts to drive
2.56 ns after edge n + 3 of the read. Both margins are worked out in the pin plan.

A command that reaches an empty head queue is decided in its third clock there, so an
isolated read has its address on the bus seven clk_mem clocks after it leaves the
command FIFO and its data enter the response FIFO five clocks after that. At one
command per clock the queue hides this latency.

Scheduling
----------

Commands leave the command FIFO through one register into a four-entry head queue.
Entry 0 is decided on each clock.

* A write at the head is posted into the write buffer (64 entries, address in LUT RAM,
  data in an EBR) and leaves the queue.
* A read at the head is issued when no drain is in progress, the previous issue was not
  a write, no buffered write may have its address, and the response path has room for it
  and every read in flight (eight slots: the pipeline and the skid buffer).
* A drain issues the buffered writes in order, one a clock, until the buffer is empty.
  It starts when the buffer holds 48 writes, when the read at the head may depend on a
  buffered write, or when the queue has been empty for eight clocks. Writes that arrive
  during a drain are posted and drained with it.

Reads therefore keep their order among themselves and with respect to every write they
may depend on, and writes keep their order. A write batch is at least 48 writes long
unless a dependent read or an idle command stream ends it, so a stream without such
reads has at most one turnaround clock per 96 accesses from batching and a few more from
filter aliases.

The hazard filter is a 4,096 x 4 EBR indexed by a 12-bit hash of the address (the low 12
bits XOR the high 10 bits). Posting a write stores the current epoch at its hash, and the
epoch advances each time the buffer empties, so a tag equal to the epoch marks a hash that
a buffered write may have. Each queue entry reads its tag when it enters, registers it
once because the EBR output alone takes 4.3 ns, and compares it in its second clock. A
write posted while the entry waits is compared with the entry's hash directly. A false
match, from a hash alias or from a tag 16 epochs old, only starts an early drain.

Parity
------

Byte b of the 32 data bits is on DQ[9b+7:9b] and its even parity bit on DQ[9b+8]. The
controller adds the parity on every write and checks every byte of every word read.
rsp_parity_error is set on the response of the word that failed. An all-zero word has
correct parity, which is what the wipe writes.

Wipe
----

wipe_request is synchronized into clk_mem. While it is high the wipe engine holds the
device (wipe_active), and the controller takes no command:

* cmd_ready is low on clk_core within two synchronizers of wipe_active, unless the
  core port discards (see Zeroization).
* The write buffer and the head queue are cleared (see Clearing the stores).
* Commands still in the command FIFO, the head queue and the write buffer are dropped
  without being executed and without a response.
* Reads already issued to the bus complete, and their responses are delivered.

Three clocks after the request has been seen, and once no write of an earlier wipe is
left in the pin pipeline, the engine takes wipe_resume_address and writes zero words from
there to the last address, one a clock. A whole device takes 2^22 / 125 MHz = 33.55 ms.
The engine counts a word as written in the clock after the SRAM edge that took its data,
three clocks after its address edge, so a word whose data never reached the SRAM is never
counted. Each time the count crosses a multiple of 4,096, wipe_progress_address is set
to it and wipe_progress_toggle changes. The next update comes 4,096 clocks later, so the
address is stable for 32.8 us after each toggle, long enough for a two-flop synchronizer
on clk_ref and a sample. When the last word is counted, wipe_done rises and stays high
until wipe_request falls. A falling wipe_request stops the engine and ends the hold.

wipe_progress_address and wipe_progress_toggle are kept out of the clk_mem reset. A
clk_mem reset stops the wipe with the words after the last reported address possibly
unwritten or cut mid-cycle. zeroize_control restarts the wipe from its checkpoint (the
last address it sampled) by presenting it on wipe_resume_address before the reset ends,
and the engine starts from it again, so every word that had not been counted is written
again. A resumed wipe writes at most 4,096 words plus the pin pipeline twice.

Zeroization
-----------

zeroize is synchronized into clk_core, and from the third clk_core clock after it rises
the core port discards. While clk_mem is out of reset and the command FIFO's flush has
ended, cmd_ready is then high and every command is taken, but none enters the command
FIFO. The port counts the reads it has taken and the responses it has delivered, and
answers every read still owed with a zero word without a parity error, one a clock as
rsp_ready allows. That includes reads taken before zeroize that the wipe or a clk_mem
reset has dropped, and the responses that still come from clk_mem are drained without
being delivered. The core therefore never waits for a read while the card is zeroized,
and a command that it holds back cannot reach the device after the wipe or after a
memory reset, because the port takes it without passing it on.

While clk_mem is in reset the discarding port holds: cmd_ready and rsp_valid are low, so
no command is taken and no owed read is answered. reset_mem sets a clk_mem register at
once, which reaches clk_core through a two-flop synchronizer, and the port opens again in the first clock in which that copy is
low and the command FIFO shows write_ready, which is after the reset's flush. A
command taken in the two clk_core clocks before the reset reaches the synchronizer is
dropped like one taken earlier. From the clock after the discarding port holds, it raises
dropping and clears its count of owed reads, and it makes no handshake in a clock in which
dropping is high. The sequencer's SRAM arbiter then answers those reads itself (Pass
sequencer manual, section Abort, parity errors and zeroization), so the abandoned job ends
while clk_mem stays in reset. The port does not depend on the wipe or on zeroize_control.

Commands that entered the command FIFO before the discard began are executed until the
wipe starts or dropped when it starts, and the wipe overwrites the words that they wrote.
When zeroize falls, cmd_ready stays low until the last owed answer has been taken, and
the port then works as before. No response to a read that the discard answered can come
after the clear, because the clear is accepted only after both wipes are done and no
read is issued once a wipe has started.

Clearing the stores
~~~~~~~~~~~~~~~~~~~

Every word of the controller that can hold key data is overwritten during a zeroization,
by the means below. Each runs whenever the clocks that it needs run, and starts again
after any reset of either domain, so the stores are clear by the time the wipe is done,
whatever resets came in between.

=====================================  ==============================================================
Store                                  Clear
=====================================  ==============================================================
command FIFO, 16 x 56 LUT RAM          While zeroize is high on clk_core, the write port writes zero
                                       to one entry in every clk_core clock without a push
                                       (CLEAR_WALK). While it discards, the core port also pushes
                                       filler entries (all zero) whenever the FIFO has room, so
                                       every entry is zero within 32 clocks, also while clk_mem is
                                       in reset or stopped. Bit 55 of a command is 1, and the
                                       clk_mem side drops an entry whose bit 55 is 0.
command FIFO read register (56         Reset through a reset_sync on clk_mem by zeroize's clk_core
flip-flops, clk_mem)                   copy (CLEAR_READ_DATA), at once and without a clk_mem edge.
incoming register, head queue          The incoming register takes each filler popped. It and the
(4 x 56 flip-flops)                    four queue entries are reset through their asynchronous
                                       reset inputs by a register copy of wipe_active, from the
                                       second clock of the wipe on, and by reset_mem at once. The
                                       wipe drops every queued entry within four clocks and no
                                       command enters meanwhile.
write buffer, 64 x 32 EBR and          While wipe_active is high or clk_mem is in reset, a six-bit
                                       counter that takes no reset writes the head
64 x 22 LUT RAM                        entry, zero from the wipe's third clock on, to one entry a
                                       clock, so every entry is zero 67 clocks after the wipe
                                       engine takes the device. The buffer's read register and the
                                       write data pipeline follow within three clocks.
DQ output registers                    hold the write data pipeline's word, zero after the walk.
response skid, 8 x 36 LUT RAM          While zeroize is high on clk_mem and the skid is empty with
                                       no read about to enter it, the same counter writes zero to
                                       one slot a clock.
response FIFO, 16 x 34 flip-flops      Built with CLEARABLE. zeroize's clk_core copy resets the 16
and write stage                        words and the write stage at once, also while clk_mem is in
                                       reset or stopped, and a response written before three
                                       clk_mem clocks after it falls reads as zero. While zeroize is
                                       high on clk_mem and the skid is empty, the clk_mem side also
                                       pushes filler entries (all zero). Bit 33 of a response is 1,
                                       and the core side drops an entry whose bit 33 is 0 without
                                       delivering it. The clk_core read register loads zero in the
                                       next clk_core clock.
capture registers                      take the bus every clock. During the wipe the card drives
                                       zero words on every clock, and no read is issued after it.
=====================================  ==============================================================

Both crossing FIFOs and their read registers are clear 32 clk_core clocks (0.4 us) after
zeroize reaches clk_core, whether clk_mem runs or not, and the skid about 1 us after zeroize
reaches clk_mem with no read in flight. While clk_mem is held in reset with its clock
running, the incoming register, the head queue, the write buffer with its read register
and write pipeline, the DQ registers and the skid are clear within 67 clk_mem clocks. With
the memory PLL out of lock and its output stopped, reset_mem still clears the incoming
register, the head queue and the DQ output and capture registers at once, but the write
buffer, its read register, the write data pipeline and the skid keep their words until
clk_mem returns, as the SRAM devices keep theirs. The wipe is timed from the first trigger,
so a clock that does not return within the limit is reported as a zeroization failure.
The buffer and the queue are clear 67 clk_mem clocks (0.5 us) after each start
of the wipe. Filler entries keep crossing in both directions while the card is zeroized.
The addresses in the buffer and the hazard filter's epochs are no key data, and the buffer
addresses are cleared with the data only because they share its counter.

Resets
------

reset_mem and reset_core are asserted asynchronously and released synchronously.

* clk_mem reset: CE#, WE# and OE# go high and DQ floats at once, because the I/O
  registers are reset asynchronously. The head queue, the write buffer, the response
  path and the wipe engine are cleared. A write whose data phase is cut may leave a wrong
  word in the SRAM. Both FIFOs are flushed on both sides, so the core sees no cmd_ready
  and no response until the flush is complete, also while the port discards (Zeroization
  above), and reads in flight get no response until the flush has ended and the discard
  answers them.
* clk_core reset: both FIFOs are flushed on both sides. On clk_mem the head queue, the
  write buffer and the response path are cleared asynchronously through a reset
  synchronizer of reset_core, so no command taken before the reset is executed after it
  and no response to an earlier read reaches the core. Commands already in the issue
  register and the pin pipeline complete on the bus. Since the reset lands anywhere in a
  clk_mem clock, the issue register can also take one read, or one drain of a write buffer
  entry (possibly one already drained), at the reset's edge, at an address whose bits may
  come partly from the buffer and partly from the head (Torn commands below). The wipe
  engine is not affected.
  The count of owed reads is cleared, so the discard answers only reads taken after the
  reset. The core port takes no command while reset_core is high.

Both resets are zeroization triggers, so the words that they leave in an unknown state
are overwritten by the wipe that follows.

Clock-crossing primitives
-------------------------

=======================================  ===================================================
Module                                   Behaviour
=======================================  ===================================================
``reset_sync``                           ports clk, async_reset_in and reset_out. Active
                                         high, asserted asynchronously, released on the
                                         third clk edge after async_reset_in falls
``cdc_sync #(WIDTH, STAGES)``            ports clk, in and out. STAGES flip-flops, no
                                         reset. Neither yosys nor nextpnr-ecp5 has an
                                         ASYNC_REG attribute, so none is set
``cdc_pulse``                            ports source_clk, source_reset, source_pulse,
                                         dest_clk, dest_reset and dest_pulse. Toggle on
                                         source_clk, two-flop synchronizer and edge
                                         detector on dest_clk. The toggle and its copy are
                                         not reset, so a reset of either side creates no
                                         event. Pulses must be at least three dest_clk
                                         periods plus one source_clk period apart, and a
                                         simulation check reports an error when a pulse
                                         comes before the previous event has reached
                                         dest_seen. An event sent while either side is in
                                         reset may be lost
``cdc_async_fifo #(WIDTH, DEPTH_LOG2)``  Gray pointers through two-flop synchronizers,
                                         first-word-fall-through read, the flush handshake
                                         below. The empty flag is registered, so a write
                                         is seen on the read side one clock after its
                                         synchronized pointer. Yosys maps the memory to
                                         LUT RAM up to DEPTH_LOG2 = 5 and to an EBR above.
                                         With the parameter CLEARABLE (default 0) the words
                                         are flip-flops instead, and storage_clear, a level
                                         from any domain, sets them to zero at once, also
                                         while write_clk is stopped. A reset_sync on
                                         write_clk releases the clear on the third edge
                                         after storage_clear falls. Every entry written
                                         before the clear or while it is held reads as zero,
                                         and the reader must drop what it reads from the
                                         clear on. A write is staged in a register for one
                                         write_clk clock, and the write pointer reaches the
                                         read side one clock later with it. With
                                         CLEAR_WALK (default 0) the words stay in a RAM,
                                         and while storage_clear, a write_clk level, is
                                         high the write port writes zero to one word in
                                         every clock without a write. With
                                         CLEAR_READ_DATA (default 0) storage_clear also
                                         resets the read register at once, through a
                                         reset_sync on read_clk. Without any of the
                                         three, storage_clear is not used
=======================================  ===================================================

Each side of ``cdc_async_fifo`` has a ``cdc_fifo_flush`` controller with three levels to
the other side: hold, request and acknowledge. A reset sets hold and request at once.
The other side stops on hold, answers request by clearing its own pointer and raising
acknowledge, and from then on ignores the resetting side's pointer. Once its reset has
ended and the acknowledge has arrived, the resetting side clears its own pointer and
drops hold and request. The other side drops acknowledge when it sees request low and the
resetting side's synchronized pointer at zero, because the pointer and the request cross
in separate synchronizers. The resetting side runs again when it sees acknowledge low.
Neither pointer is reset directly, so a synchronizer never sees a pointer jump while the
far side uses it, and after a reset of either side both pointers are zero and no stale
entry is replayed. A reset that comes while the previous handshake is still draining
raises hold at once but request only after the old acknowledge has fallen, so that the
old acknowledge is not taken for the new one. The handshake needs both clocks, and a
FIFO whose far clock has stopped stays held, neither ready nor valid, until it returns.
A transfer accepted in the two clocks before a far-side reset reaches this side is lost
with that reset.

I/O cells
---------

Every address and control pin has its register in the output register of its I/O cell.
Each DQ pin is a ``sram_dq_pin``, whose output, tristate and input registers all sit in
the pin's I/O cell. The tristate register drives the T input of the BB buffer directly,
as the pin plan requires. The 36 tristate registers hold the same value, so the module
keeps its own hierarchy to stop synthesis from merging them. Because the three registers
of an I/O cell share one set/reset net, the output and input registers take the clk_mem
reset as well. BB is not in the yosys ECP5 cell library, so synthesis of a design with
these pins needs a blackbox declaration of its ports
(``tests/unit/sram_controller/bb_blackbox.sv``).

Packing is checked by ``make sram-pack``. It synthesizes ``sram_pack_top``, a stand-in
top with one controller on the SRAM0 balls of the board constraints, packs it with
``nextpnr-ecp5 --pack-only --write`` and runs ``check_io_packing.py`` on the packed
netlist. For each of the 62 pins the script finds the I/O logic cell at the pin's site
and checks its modes: OUTREG as a flip-flop on CLK for address and control, OUTREG and
TSREG as flip-flops on CLK and the input register as a flip-flop on the inverted clock for
DQ, and the ODDRX1 mode for the clock. nextpnr also stops with an error when a register
marked syn_useioff cannot be packed. The same target packs a copy whose DQ input
register runs on the rising edge, and the script must reject it.

Verification
------------

``make unit-cdc`` and ``make unit-sram`` run in CI, and ``make sram-pack`` as well.
``make unit-sram-mutants``, ``make sram-ooc`` and ``make sram-place`` are full-size runs.

The CDC testbench (``tests/unit/cdc``) runs a 16-entry FIFO and a ``cdc_pulse`` between
unrelated clocks with random stalls, resets of either side alone or both at random
times and widths (down to 0.3 ns raw pulses), valid and ready held high around every
reset release so that the first possible transfer is taken, and a reset storm mode with
resets 0 to 16 slow periods apart. It checks order, no stale or unknown entry, no entry
lost unless a reset followed it or came within eight slow periods before it, no port open
while its side is in reset or six clocks into a far-side reset, the port reopening within
64 clocks of both resets ending, and for the pulses no spurious event and no loss outside
resets. Each clock pair runs once with the real synchronizer and once with a model in
which a changing bit is taken one clock late at random. Each clock pair also runs the
same checks on a FIFO built with ``CLEARABLE``, and a clear test (``cdc_clear_tb``) on a
34-bit CLEARABLE FIFO. The clear test passes traffic, fills all 16 words, stops
write_clk at a random phase, raises storage_clear and reads every word of the storage by
hierarchical reference, which must all be zero, as must the read register two read
clocks later. The 16 entries must then read as zero words. With the clear released while
write_clk is stopped and a write offered on every edge once it runs again, the words
taken on the first three rising edges must read as zero and every later one as written.
A clear with both clocks running must clear every word, and traffic must pass again
afterwards. The testbench drives and samples its ports on falling edges. Five planted
faults must fail: a FIFO built with ``CDC_FIFO_LOCAL_RESET_ONLY`` (each side clears only
its own pointer on its own reset, without the handshake), a flush controller that raises
its request again while draining (stale acknowledge), a pulse crossing whose toggle is
reset, a CLEARABLE FIFO whose storage_clear is left unconnected, and one whose words
take storage_clear directly, so that the clear is released without write_clk. The last
two must each fail the clear test on all four clock pairs. With ``+close_pulses`` the
testbench offers two events in consecutive source clocks once, away from any reset.
cdc_pulse's simulation check must stop the run where one source period is shorter than
three destination periods, and on the fourth pair (6,800 and 2,000 ps half periods),
where the toggle carries both events, the run must pass without it.

==============================================  ==========================================
Run (``make unit-cdc``, 68 s)                   Result
==============================================  ==========================================
clear test, each clock pair                     passed, 16 of 16 words cleared with
                                                write_clk stopped, 16 zero entries read,
                                                the word of the third edge after the
                                                release lost and every later one kept
CLEARABLE traffic, each clock pair              passed, 37 to 46 write, 36 to 57 read and
                                                22 to 38 joint resets a pair
storage_clear left unconnected                  failed on 4 of 4 clock pairs, 16 of 16
                                                words kept
clear taken directly by the words               failed on 4 of 4 clock pairs, the word of
                                                the third edge kept
==============================================  ==========================================

The SRAM testbench (``tests/unit/sram_controller``) drives the controller against a
behavioural model of the assumed device with parity fault injection. It checks every
response against a reference memory in command order, every write seen at the SRAM
against the command that made it, parity on every write, a read never directly after a
write, and no bus conflict between the card's drive and the SRAM's. The model presents
read data at the card's input buffers after the board's round trip from the card's clock
edge, 3.801 ns at the shortest and 4.375 ns at the longest (the pin plan's read budget),
so a word is valid from 6.975 ns after its SRAM edge to 4.601 ns after the next one, and
reads inverted in between. The DELAYG model adds 25 ps a tap. Its phases are:

#. A stream without address dependences, 50% writes, with command and response stalls.
   The turnaround clocks must stay below 3% of the accesses.
#. A stream with 60% of the accesses in a 64-word window and 10% of the reads to the
   last written word, and four parity faults, each in a word written before, read six
   times among its neighbours. The flagged word and its data must match.
#. Eight resets of each domain alone in mid-traffic, with valid held high around the
   release. Reads in flight may be lost and writes not yet executed may be lost, but no
   write taken before a reset may reach the SRAM after the first command accepted after
   it, no response to an older read may arrive, and cmd_ready must rise within 100
   clk_core clocks of the resets ending.
#. A wipe of the whole device from address 0 started during traffic. The SRAM is filled
   with a non-zero pattern first. Every word must be written exactly once with zero,
   every progress report must be a multiple of 4,096 above the previous one, stable when
   sampled on clk_ref, and no word below it may be unwritten. Reads then return zero.
#. A wipe from 0x300000 interrupted by a clk_mem reset at a random point, resumed from
   the last sampled progress address, and a wipe from 0x3C0000 reset in the very clock
   in which the progress address moves, resumed from that address. Every word from the
   start address up must be zero at the end, at least one write must have been cut by
   the reset, and no word below the start address may be written.
#. Zeroization during traffic. zeroize rises while reads are outstanding and commands go
   on throughout. A wipe from 0x3C0000 is interrupted by a clk_mem reset at a random
   point and resumed, and the commands continue for 2,000 clk_core clocks after the wipe
   has ended. Every read taken before or during the zeroization must be answered, those
   taken while the port discards with zero words, and so must the reads that the resets
   and wipes of the earlier phases dropped. No write taken while the port discards may
   reach the SRAM, and the port must work as before once zeroize has fallen. Once the wipe
   is done, every store of the controller (command FIFO words and read register, incoming
   register, queue entries, write buffer, its read register and write data pipeline, DQ
   output and capture registers, response skid and response FIFO words and read register)
   is read by hierarchical reference and must be zero, and the command FIFO, the write
   buffer and the response path must have held data before zeroize rose.
#. Zeroization as in phase 6, with a wipe from 0x3F0000, a clk_mem reset of 1 to 40 us
   starting 0 to 12 clk_core clocks after the port begins to discard (while the fillers
   overwrite the FIFOs) and a second one 1 to 60 clk_mem clocks after the wipe engine takes
   the device (while the write buffer is walked), besides the reset in mid wipe. Every
   store must read zero after the wipe. The stores, the two crossing FIFOs among them, must
   read zero at the end of the first reset. A second zeroization, with a wipe from
   0x3F8000, starts with clk_mem stopped (no edge) and its domain in reset during traffic,
   and zeroize rises after that, as on a loss of lock. After 2 to 40 us the words of both
   crossing FIFOs, the response FIFO's write stage and both read registers must read zero,
   and must have held data when clk_mem stopped.

Throughout all phases cmd_ready and rsp_valid must stay low from the eighth clk_core clock
of a clk_mem reset, and cmd_ready from the fourth while zeroize is high, because the port
holds during a clk_mem reset also while it discards.

The first run covers all phases with clk_core at 90 MHz, two more cover phases 1, 2, 6
and 7 with clk_core at 60 and 120 MHz. Results of ``make unit-sram`` on this version
(3 min 8 s with the build, on two cores shared with two nextpnr runs):

======================================  =====================  ==============
Phase, seed 1 (90 MHz)                  Result                 Figure
======================================  =====================  ==============
stream without dependences              20,001 accesses        2.39% turnaround
stream with dependences                 30,004 accesses        7.17% turnaround
parity faults                           4 injected             all flagged
resets                                  8 of each domain       reopen in 8 clocks
whole-device wipe                       4,194,304 words        33.555 ms
wipe resumed after a random reset       1,016 words again      2 writes cut
wipe reset at a progress update         3 words again          2 writes cut
zeroization with traffic                155,169 commands       77,691 zero answers
stores after phase 6                    115 nonzero before     0 after
zeroization, resets in the clears       196,368 commands       98,266 zero answers
stores after phase 7                    116 nonzero before     0 after
read directly after a write             0
bus conflicts                           0
======================================  =====================  ==============

The runs at 60 and 120 MHz gave 2.48% and 2.38% turnaround without dependences, and
103,629 and 204,818 commands taken while zeroized in phase 6, all of them discarded, and
every store zero after phases 6 and 7. With clk_mem stopped, the crossing FIFOs held 35, 34
and 34 nonzero words at the stop and none 2 to 40 us after zeroize, on the three rates,
while the write buffer, its read register and pipeline and the skid kept 75 nonzero words
until clk_mem returned (``make unit-sram`` with the FIFO clears, 1 min 31 s with the build). The planted faults of ``make unit-sram-mutants`` are
listed in its output, each must make the testbench fail: wipe progress counted at issue,
no idle clock after a write, parity not checked, hazard filter ignored, a core reset that
leaves the command state, reads left unanswered while zeroized, commands executed while
zeroized, commands taken while zeroized during a clk_mem reset, no command fillers, no
write buffer walk, no queue clear, no response skid walk or fillers, neither crossing FIFO
cleared, no command FIFO walk, no reset of its read register, no response FIFO clear, the
DQ capture on the falling edge, and the fabric capture stage kept behind the DQ input registers.

==============================  ==================================================================
Mutant (unit-sram-mutants)      First error
==============================  ==================================================================
zeroize_takes_in_memory_reset   cmd_ready while zeroized and clk_mem has been in reset for four
                                core clocks
command_fillers_missing         words left: command FIFO 17
write_buffer_walk_missing       words left: write buffer 64, write path 4
queue_clear_missing             words left: queue 4, write buffer 64, write path 4 (the walk
                                writes the head entry)
response_clear_missing          words left: responses 25
capture_on_falling_edge         read of 19ead2 returned ffffffff parity error 1, expected 00000000
                                parity error 0
capture_stage_kept              read of 012376 returned 000071ad parity error 0, expected 000071ad
                                parity error 1
==============================  ==================================================================

The run of the first twelve mutants took 10 min 36 s. The two capture mutants were run
alone, with phase 1 on the three clk_core rates, and each failed on every rate.

Torn commands
~~~~~~~~~~~~~

zeroize's clk_core copy and the two resets reach registers of the command path through
asynchronous reset inputs, at any point of a clk_mem clock. In the clock in which such a
clear arrives, the registers that take a cleared register's output may take each bit as it
was or as zero. The registers that can be left holding a part-old, part-zero word, and
what follows from it, are:

=================================  ==========================  ==================================================
Cleared register                   Taken by, in that clock     What follows
=================================  ==========================  ==================================================
command FIFO read register,        incoming register, its      A command with bit 55 zero is dropped at entry.
by zeroize_core                    hash and valid bit          Otherwise it runs as a read, or is posted as a
                                                               write and drained, until wipe_active rises, or
                                                               is dropped from the queue or the write buffer
                                                               when it rises. Its address and data bits are a
                                                               subset of the old command's, and the wipe then
                                                               writes every address. A read's response comes
                                                               while the port discards and is drained.
command FIFO words, walk and       the read register           None. The read register is held from zeroize_core's
fillers on clk_core                                            rise to the third clk_mem clock after its fall,
                                                               so a word that it takes mid-write is zero.
response FIFO words and write      clk_core read register,     The port discards from the same clock on, so the
stage, by zeroize_core             next clk_core clock         entry is drained and rsp_data is zero. The write
                                                               stage's write into a word loses to the reset.
incoming register and queue        write buffer entry at the   The buffer is walked in the reset and again by the
entries, by reset_mem              walk address, hazard        wipe. The issue register is reset at once.
                                   filter
head queue and write buffer        issue register, write       One read, or a drain of a buffer entry (also one
control, by reset_core through     buffer, queue entries       already drained), can be issued at the reset's
the command reset synchronizer                                 edge, in the device at an address whose bits may
                                                               come partly from the buffer and partly from the
                                                               head. It reaches the SRAM before the wipe that
                                                               the reset triggers.
=================================  ==========================  ==================================================

``sram_tear_tb`` simulates this, since a zero-delay simulation cannot tear a word. At the
time that the clear or reset reaches each register of the table, the testbench writes
into it its value of the last clk_mem edge ANDed with a mask (ORed with the reset value
where that is one), and the register's own clear takes it at the next edge as usual, so
the registers behind it take the torn word. The masks are uniform per bit, the old word
with one bit cleared in turn, uniform with the live and write bits kept, and mostly old.
In half of the torn commands that enter, the hash is torn apart from the address. Walk
and filler writes on clk_core within 1 ns of a clk_mem edge that reads the same word are
counted, and torn as well when the read register is not held.

A trial runs random reads and writes of key-pattern data (0xA5 in the top byte), raises
zeroize at a random time and requests a wipe 0 to 400 ns later. Of each ten trials, one
starts the wipe 0.2 to 5 us before zeroize, one adds a clk_mem reset and one a clk_core
reset, each 200 ns before to 200 ns after zeroize and 0.3 to 1 us long. The device is
scaled to 1,024 words at the top of the address space, with the higher address bits
tied high at the SRAM model, so that every torn address lands in it and a wipe from
0x3FFC00 writes each word once. The specification's 50 ms budget scales to 12.207 us.
Each trial must meet these checks:

* every word of the 1,024 is zero when the wipe is done, within 12.207 us of zeroize or
  the wipe request, whichever came first, and every store of the controller reads zero
  then,
* every write at the SRAM before the wipe is a write taken before the discard began, or
  carries a subset of the bits of data that the port has taken since the last wipe, and no
  write taken while zeroized reaches it,
* every response while zeroized is zero without a parity error, no response comes without
  a read, and every owed read is answered within 2,000 clk_core clocks,
* after the clear the port opens within 200 clk_core clocks, and every write and read after
  it reaches the SRAM as commanded and returns the written data, with no other write,
* each torn command is dropped or executed within 20 us.

Results of ``make unit-sram-tear-long`` on the RTL of release 1.0 (8d5649a, run record 16;
2,000 trials a clk_core rate, 3 min 22 s with the build on two cores), summed over clk_core at 90, 120 and 60 MHz:

==========================================================  ==========
Outcome                                                     Count
==========================================================  ==========
command FIFO read register torn                             6,000
  no command taken from it in that clock                    3,984
  dropped at entry, bit 55 torn to zero                     463
  dropped at entry, wipe active                             6
  dropped from the queue by the wipe                        113
  executed as a read before the wipe                        857
  posted, dropped from the write buffer by the wipe         284
  written to the SRAM before the wipe                       293
  executed after the wipe started                           0
incoming register and queue torn by reset_mem               600
  torn head taken into the write buffer by the walk         593
queue and buffer control torn by reset_core                 600
  read issued at the reset's edge                           55
  write issued at the reset's edge                          41
response FIFO read register torn                            6,000
  live bit kept, drained by the discard                     5,080
walk or filler write under a clk_mem read                   2,470
  with the read register not held                           0
torn or replayed writes at the SRAM before the wipe         323
nonzero writes at the SRAM after the wipe's first write     0
key words checked zero after the wipe                       280,003
longest zeroize or request to wipe done                     9.700 us
==========================================================  ==========

No check failed. The clears and resets arrived evenly over the clk_mem clock, 270 to 327
of the 2,400 of each rate in each eighth of it. ``make unit-sram-tear``, in CI, runs 150
trials a rate (42.9 s with the build). ``make unit-sram-tear-planted`` runs one planted
fault at a time and requires the named check to fail: the model keeping one key word
through the wipe, key data torn into a command after the clear, a command after the clear
torn from a write into a read, a lost wipe count, the port held closed after the clear,
nonzero response data while zeroized, a key word left in the write buffer, a write taken
while zeroized put into the read register, a write of data that no command carried put
into it before zeroize, the port forgetting its owed reads, wipe_active held after the
request, rsp_valid while the port drops, no response after the clear, a clk_mem reset that
cuts a write after the clear, a torn command followed under another value, each of the
four tears not written, and the testbench held past its time limit. Every one failed with
its check's message (30.9 s with the build).

The model leaves out a metastable register that resolves after the next edge, tears of
the command FIFO's read pointers where the command reset gates command_pop (from the RTL,
the reset's flush clears them before either side uses them again, which was not
simulated), and the card-level order of the triggers, the resets and the wipe request,
for which the ranges above stand in.

Timing
------

Unit timing is ``sram_port`` (everything except the pins) out of context::

  yosys: read_slang <cdc and sram sources> --top sram_port; synth_ecp5 -nowidelut -top sram_port
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --threads 1 --freq 166.7 --seed <1..4>

Both clocks are constrained to 166.7 MHz, against targets of 166.7 MHz for clk_mem and
120 MHz for clk_core.

Results of ``make sram-ooc`` on this version (after), and of the same synthesis and place
and route of the version before the store clears (before), run on the same tools:

======  ==================  ==================  ==================  ==================
Seed    clk_mem before      clk_mem after       clk_core before     clk_core after
======  ==================  ==================  ==================  ==================
1       185.8               179.8               191.4               200.2
2       185.8               174.5               200.6               192.4
3       181.2               173.6               201.7               199.8
4       183.0               183.4               207.8               197.9
======  ==================  ==================  ==================  ==================

Both clocks meet their targets on every seed, and the worst clk_mem seed is 4.1% above
the target (181.2 MHz before). The worst paths after are the same as before: the queue
decision into the entries' load enables (5.76 ns on seed 3) and the command FIFO's read
side from its flush hold through the read address into the LUT RAM (5.73 ns on seed 2).
A run of the same RTL without the reset of the walk counter gave 184.7, 185.6, 184.3 and
178.9 MHz, so about 5 MHz of the spread is placement. A first version that cleared the queue entries with a
synchronous reset from wipe_active reached only 158.9 MHz on seed 3, because the clear
reached the queue's load enables, so the entries are cleared through their asynchronous
reset inputs from a register copy of wipe_active instead. The worst clk_mem paths are the write
buffer's block RAM output into the pin pipeline (5.5 ns, of which the RAM's clock to
output takes 4.3 ns) and wipe_active into the enables of the queue entries (5.5 ns, five
LUT levels). Three choices keep the decision short. The buffer flags and the room for
responses are formed from the present count and the clock's strobes, with no adder in
front of them. The command registers of a queue entry are enabled by consume through one
LUT. The hash of a command is registered when it leaves the FIFO.

``make sram-place`` places and routes ``sram_pack_top`` on the SRAM0 balls of the board
constraints, with clk_mem taken from the rgmii_a_rxc pin at 166.7 MHz and clk_core from
the usb_clk pin at 120 MHz, so that the paths into the I/O cells are routed to their
real sites::

  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --threads 1 --seed <1, 2> \
    --json place_top.json --lpf pack.lpf

======  =====================  ======================
Seed    clk_mem (MHz)          clk_core (MHz)
======  =====================  ======================
1       176.4                  177.0
2       182.8                  186.3
======  =====================  ======================

The worst paths of both seeds are the same fabric paths as out of context, none of them
ends at an I/O register. These runs were made while the DQ input registers captured on
the falling edge, with a fabric capture register half a period later, and nextpnr did
not time that path. The input registers now capture on the rising edge and feed the
response skid buffer directly, a full-period path that nextpnr times. The skid keeps the
raw word and the parity is checked on its read side, because with the parity tree in
front of the skid the path reached 8.0 ns in net-io-routed at bf66309.

Resources of ``sram_port`` from the synthesis of the same run:

================  ========  ========
Cell              Before    After
================  ========  ========
LUT4              799       948
CCU2C             48        51
TRELLIS_DPR16X4   56        56
TRELLIS_FF        995       1,010
DP16KD            2         2
================  ========  ========

The store clears add 149 LUT4, mostly the zero multiplexers in front of the FIFO and skid
words.

The pins add 133 flip-flops in I/O cells (22 address, 3 control and 3 on each DQ pin),
one ODDRX1F and 36 BB buffers. The requirements budget 1,600 LUTs and four RAMs for each
controller. The LUT RAM of the FIFOs and of the buffered write addresses takes 56
TRELLIS_DPR16X4 cells on top of the LUT4 count.

The crossing FIFO clears (the command FIFO's walk and read register reset, the response
FIFO in flip-flops) were measured with ``make sram-ooc`` against the version without them,
on the same tools:

======  ==================  ==================  ==================  ==================
Seed    clk_mem before      clk_mem after       clk_core before     clk_core after
======  ==================  ==================  ==================  ==================
1       181.6               183.4               199.0               150.3
2       178.7               177.0               198.3               157.4
3       180.8               181.0               199.6               156.2
4       185.0               181.3               192.7               153.7
======  ==================  ==================  ==================  ==================

The clk_mem figures stay within the spread of placement. clk_core is now set by the
response FIFO's read side, from its flush hold through the read address into the 16-to-1
multiplexer of its flip-flop words (6.7 ns on seed 1), still 25% above its 120 MHz
target. ``sram_port`` grows from 955 to 1,427 LUT4 and from 975 to 1,573 TRELLIS_FF,
and its TRELLIS_DPR16X4 cells fall from 56 to 47. A first version that kept both FIFOs
in flip-flops reached only 136.3 to 144.8 MHz on clk_mem, because the command FIFO's
read address then passed through four LUT levels of multiplexer, so the command FIFO,
whose write clock keeps running when clk_mem stops, is cleared through its RAM write port
instead.
