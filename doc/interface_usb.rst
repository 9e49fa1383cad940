USB host interface
==================

The host reaches the card through an FT245-style synchronous FIFO chip at
60 MHz. All traffic is in command packets protected by CRC-32. The bridge reads
the chip without pause, checks each packet in the clk_usb domain, and passes
packets for the core to a packet buffer on clk_core, where a packet becomes
visible only after its CRC has passed. Zeroization commands bypass every queue.
Seed words go to key_control only into seed slots that key_control has
reserved through an accepted descriptor, so the byte stream never waits for a
slot. After a reset of clk_usb or any framing error the bridge ignores its
input until the host resynchronizes the stream.

FIFO chip
---------

The bridge follows the synchronous FIFO timing of the FT232H data sheet
(FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet,
section 4.4, FT245 Synchronous FIFO Interface Mode Description, Table 4.1).
usb_clk is the chip's CLKOUT (16.67 ns). The chip changes RXF#, TXE# and read
data at most 9 ns after a rising edge and needs OE#, RD#, WR# and write data
7.5 ns before one, with zero hold. A byte moves on a rising edge where the chip
sees its strobe and its flag both low. The FT2232H uses the same interface, but
its data sheet was not read for this manual.

Every register at a bridge pin sits in its I/O cell (see the I/O cells section below).
The pin side runs on clk_usb, the output of usb_pll, which takes usb_clk on its dedicated
input and follows it in phase. The strobes, the data and its tristate control leave on
the rising edge of clk_usb. RXF#, TXE# and the data bus pass the longest fixed input
delay (127 taps) and are captured on the rising edge, so the bridge sees each value one
clock after the chip drove it. The budget of the pins, board delays included, is in Pin
and bank plan, section Timing budgets. It is worked for a chip of the FT2232H class
(outputs at most 7.15 ns after the edge) and of the FT232H class (9 ns), and the card
must work with either. On the assumed figures of that budget every edge of both classes
keeps at least 1.357 ns, provided the chip changes its outputs no sooner than 1.0 ns
after its clock edge.

==============  =====  ========================================================
Pin             Dir    Use
==============  =====  ========================================================
usb_clk         in     CLKOUT, usb_pll's reference, whose output clk_usb clocks the bridge
usb_data[7:0]   inout  data, driven by the card only while OE# is high
usb_rxf_n       in     the chip holds data for the card
usb_txe_n       in     the chip can take data from the card
usb_rd_n        out    read strobe, low one clock after OE#
usb_wr_n        out    write strobe
usb_oe_n        out    chip drives the data bus
usb_siwu_n      out    held high, the host sets the chip's latency timer
phy_mdc         out    MDIO clock, clk_usb / 32 = 1.875 MHz
phy_mdio        inout  MDIO data
phy_reset_n     out    reset of both PHYs, from PHY_CONTROL
==============  =====  ========================================================

Reading has priority. The bridge lowers OE#, then RD# a clock later, and keeps
RD# low while RXF# is low, taking a byte every clock (60 Mbyte/s). When
upstream bytes wait, it leaves a read burst after 256 bytes, raises OE# and RD#
together, lets the bus turn for a clock, and writes up to 64 bytes at one byte
every two clocks before it reads again. The longest pause of reading while the
chip holds data is therefore about 135 clocks (2.3 us). A byte that the chip
refuses (TXE# high at the edge) is put on the bus again.

Packets
-------

Packets in both directions have the same frame. Multi-byte fields are sent
least significant byte first. The CRC is CRC-32 with the Ethernet polynomial,
reflected, initial value and final XOR 0xFFFFFFFF, over the opcode, the length
and the payload.

======  =====  ====================================================
Offset  Size   Field
======  =====  ====================================================
0       2      sync bytes 0xA5, 0x5A
2       1      opcode (host to card) or type (card to host)
3       2      payload length in bytes
5       L      payload
5+L     4      CRC-32
======  =====  ====================================================

Host to card
~~~~~~~~~~~~

Each opcode has the lengths listed. Any other length, or any other opcode,
puts the bridge in the hunt state with code 0xE1 before the payload is read.

======  ==================  ===========  ===============================================  ==================
Opcode  Name                Length       Payload                                          Answer
======  ==================  ===========  ===============================================  ==================
0x01    register write      8            address (2), zero (2), value (4)                 none
0x02    register read       4            address (2), zero (2)                            register data
0x03    status request      0                                                             status
0x10    descriptor          16           link (1), n (3), sequence (4), factor f (4),     descriptor result
                                         seed CRC (4)
0x11    seed chunk          16 to 4,108  link (1), seed slot (1), flags (1, bit 0: last   seed report when
                                         chunk of the seed), zero (1), sequence (4),      refused
                                         word offset (2), zero (2), 1 to 1,024 words (4
                                         each)
0x20    zeroize             0                                                             none
0x21    clear zeroized      0                                                             none
0x30    resynchronize       4            epoch (2), zero (2)                              status
======  ==================  ===========  ===============================================  ==================

Status requests that arrive while a status packet waits to leave are answered
by that one packet and are not counted as dropped. Errors also share a waiting
status packet, which carries the last code, so one status with 0xE4 reports
every packet that was dropped before it leaves.

Register addresses 0xFF00 to 0xFFFF belong to the bridge and are handled on
clk_usb. All other addresses go to the register bus on clk_core, in order with
the descriptors and seed chunks before them.

Card to host
~~~~~~~~~~~~

======  ==================  ======  =====================================================
Type    Name                Length  Payload
======  ==================  ======  =====================================================
0x81    register data       7       address (2), value (4), status (1): 0 good, 1 no
                                    answer from the register bus within 4,096 clk_core
                                    cycles
0x90    descriptor result   10      link (1), sequence (4), result (1), seed slot (1),
                                    m (3)
0x91    seed report         8       link (1), sequence (4), word offset (2), code (1)
0xA0    block report        6       link (1), sequence (4), code (1) from key_control
0xB0    status              4       epoch (2), state (1, bit 0: hunting), last error (1)
0xB1    packet dropped      3       opcode (1), length (2)
======  ==================  ======  =====================================================

Codes
~~~~~

=======  ====================  ============================================================
Code     Packet                Meaning
=======  ====================  ============================================================
0x00     descriptor result     accepted, the seed slot field names the reserved slot
0x80 up  descriptor result     refused by key_control with this reason
0xC0     descriptor result     n is 0 or above 2^20, or the link is outside the link count,
                               and the descriptor is not passed to key_control
0xC1     descriptor result     no result from key_control within 4,096 clk_core cycles
0xD0     seed report           the named slot is not reserved for this link and sequence
0xD1     seed report           the word offset is not the next word of the seed
0xD2     seed report           the seed was aborted by a reset of clk_usb
0xD3     seed report           the packet buffer was full, the chunk was dropped
0xD4     seed report           the card is being zeroized
0xD5     seed report           word offset plus words exceed 65,536
0xE0     status                a byte other than the sync bytes where a packet starts
0xE1     status                unknown opcode or illegal length
0xE2     status                bad CRC
0xE3     status                reset of clk_usb
0xE4     status                the crossing to the core refused an entry of a good packet,
                               which was then lost
=======  ====================  ============================================================

Descriptors and seeds
---------------------

The bridge computes m = floor(n f / 2^31) with a shift-and-add multiplier
(33 clk_core cycles), sets bad_factor when m = 0 or m > n, and passes the
descriptor to key_control with m = 0 in that case. The result packet reports
key_control's answer and m, and m is 0 in a result with 0x93 or 0xC0. An
accepted descriptor reserves the seed slot that the result names, and the
bridge records the link and sequence of that slot and the next word of its
seed, which starts at 0.

A seed is sent as chunks that name the reserved slot and follow each other in
word order. A chunk is passed to key_control only when its slot is reserved for
its link and sequence, its word offset is the next word of the seed, and the
card is not being zeroized. Its words then leave on the seed stream, word index
offset + i, with seed_last on the last word of a chunk flagged as last, and the
reservation ends with that chunk. Any other chunk is read to its end and
dropped, and a seed report gives the reason. A chunk is tested in the order
0xD4, 0xD0, 0xD1, 0xD5 and gets the first code that applies. A refused chunk
leaves the reservation as it was, so the host can send the right chunk again.
The bridge learns of reservations only from descriptor results. When
key_control frees a slot for a reason of its own (a discard or a time-out), the
reservation stays in the bridge until the slot is reserved again, and chunks
sent for the freed block reach key_control, which refuses them (0xB1).

The packet buffer holds 2,048 words (four EBR). A packet takes one word for its
header and one for each four payload bytes, and room is tested for every word
as it arrives, keeping one word free. A packet that meets a full buffer is
dropped whole and reported (0xD3 for a seed chunk, 0xB1 for others). The report
is formed when the packet's end entry arrives. A packet dropped while the report
of an earlier drop still waits for the message crossing is counted in
PACKETS_DROPPED and not reported. Seed words
leave the buffer at the pace of seed_ready. key_control must take them at the
USB rate or faster (15 M words/s on average), and then the buffer holds at most
about one chunk.

Zeroization
-----------

A zeroize or clear-zeroized packet acts as soon as its CRC has passed. The
bridge pulses usb_zeroize or usb_clear_zeroized on clk_usb for zeroize_control,
which zeroizes key_control. The bridge's clk_core copies of the two pulses
(command_zeroize and command_clear_zeroized) are not used on the card. Nothing
queued for the core delays them. A zeroize packet that
follows a 1,024-word chunk is acted on 193 ns after its first byte is read from
the chip (unit-usb), and it is read at most 69 us after the first byte of that
chunk, plus any read pause for upstream bytes. Bytes that wait in the chip or in
the host come on top. While zeroize is high on clk_core, every reservation is
cleared and seed chunks are refused with 0xD4.

Resynchronization
-----------------

The bridge starts in the hunt state after a reset of clk_usb and enters it on
every framing, length or CRC error. Each entry advances a 16-bit epoch, which
has no reset, and sends a status packet with the hunt bit set and the cause in
the error field. The status is repeated every 2^16 clk_usb cycles (1.09 ms)
while the bridge hunts. In the hunt state every byte is ignored except the
resynchronization packet that carries the current epoch, which is the 13 bytes
0xA5 0x5A 0x30 0x04 0x00, the epoch, 0x00 0x00 and its CRC. The bridge leaves
the hunt state on the last of them and answers with a status packet with the
hunt bit clear. Bytes that the host sent before it had seen the new epoch
therefore cannot end the hunt, so the rest of a seed cut by a reset or an
error is never parsed as packets. A random seed contains the 13 bytes with
probability 2^-104 at each position.

The host resynchronizes as follows:

1. Stop sending. If the bridge may be inside a packet, for example after the
   host was restarted, send 4,120 bytes of 0x00, which end any packet with a
   framing or CRC error.
2. Read status packets until one shows the hunt bit, and take its epoch.
3. Send the resynchronization packet with that epoch.
4. Read status packets until one shows the hunt bit clear. If another status
   with the hunt bit set comes first, send the packet again.

In the hunt state the bridge matches the 13 bytes one at a time and, on a
mismatch, restarts at the current byte. A resynchronization packet is missed
only when the bytes before it end with the first nine or more bytes of a
resynchronization packet for the same epoch, and step 4 then sends it again.

Resets
------

A reset of clk_usb alone clears the parser and the pin side, flushes both
crossings, and enters the hunt state. The first entry sent to the core after
the reset is a mark. Until the crossing has taken it, every entry of a packet is
refused, so such a packet is dropped and reported with 0xE4 as below. On
clk_core the mark drops any packet that was arriving, and is executed in order
after the packets already complete in the buffer: for
every reserved slot the bridge sends a seed beat with seed_abort set (link,
sequence and slot of the reservation) so that key_control discards that block,
sends a seed report with code 0xD2, and ends the reservation. The bridge
aborts every reservation, not only the seeds that had begun, because the host
cannot know which result packets it lost. PHY_CONTROL and the epoch keep their
values through the reset, so the PHYs and the receive clocks are not
disturbed.

On the card the bridge runs on clk_usb, the output of usb_pll, which follows usb_clk in
phase (Clocks and resets, section PLLs). When the chip's clock stops, usb_pll loses lock
and clk_usb is reset as above until the clock has returned and usb_locked has risen. It
is not a zeroization trigger. A packet that the bridge was sending to the host when the
clock stopped is cut, and the host then finds a status packet with the hunt bit set
where it expected the rest. A host that reads by packet length must therefore check the
CRC of every packet, drop a packet whose CRC fails, and look for the next sync bytes
(0xA5 0x5A) from the byte after that packet's sync bytes.

A reset of clk_core alone empties the packet buffer, the report queue and the
reservations, and flushes both crossings. The drop counts keep their values
through it. The response builder copies a message when it takes it from the
message crossing and pops the crossing in the same clock, so a message under
way is sent whole and the flush removes only those behind it. A packet whose
entries meet the crossing while it is flushing is dropped, and the bridge
reports code 0xE4 in a status packet when the crossing refuses an entry, the
end entry included. The ports to key_control accept nothing while clk_core is in
reset.

Registers
---------

==========  ======================  ====  ====================================================
Address     Name                    Mode  Content
==========  ======================  ====  ====================================================
0xFF00      BRIDGE_STATUS           R     bits 15:0 epoch, bit 16 hunting, bits 31:24 last
                                          error code, 0x00 from the end of the hunt until
                                          the next error
0xFF04      PHY_CONTROL             RW    bit 0 drives phy_reset_n. It is 0 after
                                          configuration, so the PHYs are held in reset until
                                          the host sets it, and a clk_usb reset keeps it
0xFF08      MDIO_COMMAND            RW    bits 15:0 write data, 20:16 register, 25:21 PHY
                                          address, 26 read. A write starts a clause 22
                                          transaction and is ignored while one runs
0xFF0C      MDIO_STATUS             R     bits 15:0 data of the last read, bit 16 busy
0xFF10      PACKETS_GOOD            R     packets with a good CRC, 16 bits
0xFF14      PACKETS_BAD             R     packets that ended in the hunt state, 16 bits
0xFF18      RESPONSES_DROPPED       R     bridge register reads whose answer was lost because
                                          the previous answer had not left, 16 bits
0xFF1C      REPORTS_DROPPED         R     block reports that found the bridge's report queue
                                          full (reports_dropped), 16 bits, wrapping, 0 after
                                          configuration and kept through every reset
0xFF20      PACKETS_DROPPED         R     packets dropped whole at a full packet buffer
                                          (packets_dropped), 16 bits, wrapping, 0 after
                                          configuration and kept through every reset
0xFF24      PORT_A_REPORTS_DROPPED  R     block reports that found port A's report queue full
                                          and were not sent on port A
                                          (port_a_reports_dropped), 16 bits, wrapping, 0
                                          after configuration and kept through every reset
0x1004      ZEROIZE_STATUS          R     on the register bus (key_control's STATUS, bits
                                          15:0): 5:0 causes, 6 and 7 wipe done of SRAM0 and
                                          SRAM1, 8 failure, 9 zeroized, 10 reference stall,
                                          11 discard done, 12 start-up cause, 13 memory
                                          clock on oscillator. After configuration it reads
                                          zeroized with the start-up cause until the
                                          start-up wipe ends
others      none                    R     0, writes are ignored
==========  ======================  ====  ====================================================

An MDIO transaction sends 32 preamble ones, start, opcode, addresses,
turnaround and 16 data bits, 64 MDC periods or 34 us. Read data is taken from
the pin four usb_clk cycles (67 ns) before each rising MDC edge at the pin, which
is 467 ns after the previous rising edge, against the 300 ns within which the PHY
must drive it.

The three drop counts at 0xFF1C to 0xFF24 are counted on clk_core, two in the
command executor and one beside port A's report queue in card_top. They have no
reset, so a host can tell from the difference between two reads how many
reports or packets it missed, also across a zeroization or a domain reset.
Each count reaches the register page as a Gray code through a two-stage
cdc_sync and is converted back on clk_usb. A count moves by at most one a
clk_core clock and is never cleared, so one bit of its Gray code changes at a
time and a read returns a value that the count held at most one clk_core and
three clk_usb cycles (about 61 ns) before the read. A snapshot handshake was
not used, because it would capture the count in an enabled register outside
any cdc_sync, which the crossing check rejects as unsynchronized (Clocks and
resets, section Crossing check).

The report queue is a LUT RAM FIFO in the command executor, and at the message
crossing it gives way to descriptor results, seed reports and dropped-packet
reports. Together with the 16 entries of the crossing and the message held by
the response builder it keeps 81 reports for a host that is not reading. The
discard of a zeroization makes at most 32 reports, one for each key slot and
each seed slot.

PHY set-up
----------

The RGMII budgets of the pin plan assume that each PHY delays RXC and TXC
itself, so the host sets that mode over MDIO after configuration and before key
is sent to the card. Both PHYs share MDC, MDIO and phy_reset_n. The
specification names neither the PHY part nor its management addresses, so the
addresses, the delay register and the recovery time below are assumed, and a
board's own PHY data sheet replaces them.

========  =======  ==========  ===========================================
PHY       Address  Register    Setting
========  =======  ==========  ===========================================
port A    1        20 (0x14)   bit 7 set (RXC delay), bit 1 set (TXC delay)
port B    2        20 (0x14)   bit 7 set (RXC delay), bit 1 set (TXC delay)
========  =======  ==========  ===========================================

The host proceeds as follows. Before each MDIO_COMMAND write it reads
MDIO_STATUS until bit 16 (busy) is clear, because a command written while one
runs is ignored.

1. Write 1 to PHY_CONTROL, which releases phy_reset_n, and read it back.
2. Wait 2 ms, the assumed reset recovery of the PHY. A PHY in reset or recovery
   does not answer, and a read then returns 0xFFFF from the pull-up on MDIO, as
   does a read of an address at which no PHY sits.
3. For each PHY, read register 20 (MDIO_COMMAND with bit 26 set) and take
   bits 15:0 of MDIO_STATUS once busy has cleared.
4. Write that value back with bits 7 and 1 set.
5. Read register 20 again and compare it with the value written. A PHY whose
   register does not read back as written is not set up, and its port must not
   be used.

The card sends credit frames on port A from the release of clk_mem on, so the
first of them can reach PHY A before its set-up. They are repeated, so this
only delays the first credit. If a PHY stops RXC while its delay mode changes,
the receive-clock monitor takes that as a lost receive clock and the card
zeroizes, because a monitor stays armed from the first RXC edge on. The PHY
models of the testbench keep RXC running through a PHY reset and the set-up.

Core-side ports
---------------

The descriptor, seed, command pulse and register bus signals are those of the
microarchitecture, with the additions and rules below.

===============================  =====  ======================================================
Port                             Dir    Meaning
===============================  =====  ======================================================
descriptor_valid/ready           out    the descriptor, held until ready. key_control raises
                                        ready in the clocks where its result is already valid,
                                        whatever descriptor_result_ready is, and the bridge
                                        raises descriptor_result_ready only after the
                                        descriptor handshake
descriptor_result_valid/ready    in     key_control's answer to the last descriptor, held
                                        until ready. One descriptor is outstanding at a time
descriptor_result_accepted       in     the seed slot is reserved
descriptor_result_slot           in     the slot, 4 bits
descriptor_result_code           in     reason when not accepted
seed_slot                        out    the reserved slot the chunk named
seed_abort                       out    this beat carries no data, key_control discards the
                                        seed of link, sequence and slot, and its block
reg_read_valid                   in     one-clock answer to an accepted read, in the same
                                        clock as reg_ready or later
report_valid/ready               in     always ready outside reset. Reports wait in a queue
                                        of 64 on clk_core for the message crossing, and a
                                        report that finds it full is counted in
                                        reports_dropped
port_a_reports_dropped           in     clk_core count of port A's queue, 16 bits, moving
                                        by at most one a clock and never reset
usb_zeroize                      out    clk_usb pulse for zeroize_control
usb_clear_zeroized               out    clk_usb pulse for zeroize_control
===============================  =====  ======================================================

I/O cells
---------

============================  =========================  =======================
Pins                          Registers in the I/O cell  Edge of clk_usb
============================  =========================  =======================
usb_data[7:0]                 output, tristate, input    rising
usb_rxf_n, usb_txe_n          input                      rising
usb_rd_n, usb_wr_n, usb_oe_n  output                     rising
phy_mdc, phy_reset_n          output                     rising
phy_mdio                      output, tristate, input    rising
usb_siwu_n                    none, tied high
============================  =========================  =======================

The output and tristate registers are OFS1P3DX and OFS1P3BX cells, one of each
per pin, because synthesis merges equal inferred registers, and the eight
tristate registers of usb_data always hold the same value. Each drives the I or
T input of its pin's BB buffer directly, with T high for high impedance. The
input registers of usb_data, usb_rxf_n and usb_txe_n are inferred with the
syn_useioff attribute, and each takes its pin through a DELAYG with DEL_VALUE
127, which nextpnr places in the same I/O cell (DELAY.DEL_VALUE 127). The
registers of a pin share one reset (usb_reset), and none has a clock enable,
because the three registers of an I/O cell share one. The data outputs therefore
follow the source while WR# is high. phy_reset_n has no reset and keeps its value through a
clk_usb reset, like PHY_CONTROL. The MDIO pin registers run one usb_clk cycle
behind the master on MDC, data and enable alike, and the MDIO input register is
the first stage of its two-stage synchronizer. ``make net-io-packing`` checks
that every one of these registers is in its I/O cell (see Key ports, section
I/O cells).

Verification
------------

``make unit-usb`` builds tests/unit/usb_bridge with Verilator 5.046 and runs it
against a model of the FIFO chip that follows the rules above, changes its
outputs 7 ns after each edge, checks that RD# falls only after OE# and that the
bus is never driven from both sides, and measures every pause in reading. The
testbench holds a host model, a key_control model, a register bus and an MDIO
PHY model. It checks that a packet sent before the first resynchronization is
ignored, register writes and reads on both sides of the address split, an MDIO
read and write, descriptors with m = n/2, m = 2^20 - 1, m = 0 and m > n and
n = 0, a two-chunk seed, four back-to-back 1,024-word chunks while key_control
takes a word every second clock, chunks without a reservation, for another
block's slot and out of order, a block report, a seed chunk with a bad CRC (no
word of it used, the status shows code 0xE2, nothing is executed until the
resynchronization), a zeroize packet behind three 1,024-word chunks while
key_control holds the seed port, and a clk_usb reset in the middle of a chunk
that carries a whole zeroize packet among its words (the zeroize is not
executed, both reservations are aborted, the register write after the chunk is
not executed). It ends with a clk_core reset followed at once by a register
access, and with 100 reports while the host reads nothing, of which the report
queue, the crossing and the response builder keep 81 and 19 must be counted in
reports_dropped. PACKETS_DROPPED must read 2 after the zeroize case, and again
after the clk_usb reset and after the clk_core reset, and REPORTS_DROPPED must
read 19. Last, the testbench steps port_a_reports_dropped once a clk_core clock
for 70,000 clocks, past its wrap, while the host reads PORT_A_REPORTS_DROPPED
back to back. Every answer must lie between the count at the read's request and
the count at its answer, and a read after the count stops must return it
exactly. The make target then
runs the testbench again with the chip's outputs changed 9 ns after the edge, as
a chip of the FT232H class may (+plant=late), which must pass. It then runs the
planted faults of USB_PLANTS (a register write with a bad CRC expected to act, a
seed word changed on the way in, a resynchronization with the wrong epoch, the
clk_usb reset left out, a zeroize packet delayed by 3 us, and every drop count
read one word higher, which fails each drop count check) and fails unless
each one makes the test fail. The bus check compares the chip's drive with the
tristate registers of the data pins. The simulation models of the delay line and
the I/O registers carry no delay, so the testbench checks the capture cycle, and
the capture timing is left to the pin budget.

=================================  ==============================================
Run                                Result
=================================  ==============================================
make unit-usb                      passed, 65,207 bytes read, longest read pause
                                   97 clocks (while the drop counts were read
                                   back to back), zeroize on clk_core 193 ns
                                   after its first byte, 19 of 100 reports
                                   dropped while the host was away,
                                   PORT_A_REPORTS_DROPPED read 832 times over
                                   70,000 steps and 0x1170 at rest, the same
                                   with the chip's outputs at 9 ns, all six
                                   planted faults caught
make usb-lint                      passed, Verilator -Wall with SYNCASYNCNET and
                                   read_slang without warnings, the planted
                                   synchronous reset of the report queue
                                   rejected with SYNCASYNCNET on reset
=================================  ==============================================

``make usb-lint`` lints the bridge with ``verilator --lint-only -Wall``. Its
waivers are listed in the target, each for one rule and, in the RTL, for one
signal. The cell models are waived rule by rule, because a waiver of every rule
in a model file also hid SYNCASYNCNET on the bridge's reset nets. The target
then lints a copy of the command executor whose report queue is built with the
synchronous reset again, and fails unless Verilator rejects it with
SYNCASYNCNET.

``make top-mdio`` runs the PHY set-up above on the whole card, through the host
model and the FIFO chip, against the MDIO model of both PHYs in
tests/top/mdio_phy_model.sv. The model takes clause 22 frames at addresses 1
and 2 and drives MDIO only for the second turnaround bit and the data of a read
addressed to it, 300 ns after the rising MDC edge. It fails a preamble of fewer
than 32 ones, a start other than 01, an opcode other than 01 or 10, a write
turnaround other than 10, a read turnaround driven by the master, a read data
bit that differs from its own drive, an MDC period below 400 ns or a high or
low time below 160 ns, and an MDIO change less than 10 ns before or after a
rising MDC edge while the master drives (IEEE 802.3, clause 22). Its registers
return to their power-up values while phy_reset_n is low, and it ignores frames
in reset and for 2 ms after. The scenario puts both PHYs back into reset,
checks that a read then returns 0xFFFF, runs the set-up, and compares each
read-back with the register in the model. It also checks that a command written
while one runs is ignored and that a read of address 3 returns 0xFFFF.
``make top-models`` shows the model failing each of the faults above once, from
a bit-banged master.

=======================================  ==========================================
Run                                      Result
=======================================  ==========================================
make top-mdio                            passed, 10 MDIO frames, register 20 of
                                         both PHYs set and read back, set-up done
                                         2.28 ms after the PHY reset, 2.43 ms
                                         simulated in 11 s
make top-mdio PLANT=mdio_no_wait         failed as planted, 9 frames ignored in
                                         recovery and every read-back 0xFFFF
make top-models                          passed, the ten MDIO faults caught
=======================================  ==========================================

Out-of-context timing
---------------------

usb_bridge was synthesized alone with ``synth_ecp5 -nowidelut``, its input delays
bypassed and its I/O cell attribute removed, so that its pin registers are placed in
the fabric, and placed and routed with ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static --seed 1`` (the usb_bridge steps of
``make net-timing`` with NET_SEED=1). The paths between the I/O cells and the fabric
are checked on the routed card (Pin and bank plan, section I/O register paths).

========  ========  ========  ===========  ===========  ======
Clock     Target    Reached   LUT4+carry   Registers    EBR
========  ========  ========  ===========  ===========  ======
usb_clk   80 MHz    116 MHz   3,998        2,259        4
clk_core  120 MHz   130 MHz
========  ========  ========  ===========  ===========  ======

The clk_core figure is limited by the packet buffer's occupancy, which is
registered from the next fetch pointer (7.72 ns from fetch_pointer to used).
The bridge uses 3,998 LUT4 with carry and distributed RAM cells (2,738 LUT4,
260 CCU2C and 91 DPR16X4 in the synthesized netlist), against the plan's 2,600
LUTs for the bridge, register bus and queues. The same steps on the RTL
before the drop counts reached the register page gave 114 MHz on usb_clk and
137 MHz on clk_core with 2,625 LUT4 and 2,073 registers, clk_core then limited
by the write enable of the report queue, so the drop counts and the single
reset style take 113 LUT4 and 186 registers. With NET_SEED=2 the bridge reached
110 MHz on usb_clk and 139 MHz on clk_core, against 112 and 127 MHz before the
drop counts, so the lower clk_core figure of seed 1 is a matter of placement. The report queue and the response
builder's copy of the message take 457 LUT4 with carry and 68 registers (44
DPR16X4), a figure from the run before the drop counts. The largest parts are the command executor (about 1,950, with the
packet buffer control, the seed slot table, the report queue and the upstream
messages) and the packet parser (about 700).
