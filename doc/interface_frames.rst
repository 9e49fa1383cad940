Key ports
=========

The card has two gigabit RGMII ports. Port A receives reconciled key from the
reconciliation board and returns block reports and credits to it. Port B sends
final key to the key-management appliance. Both ports carry Ethernet II frames
of EtherType 0x88B5 with the header below, and every block carries its own
CRC-32 in its last frame. Frames received on port B are not used, and only its
receive clock is watched by the zeroization monitors.

Physical layer
--------------

The PHYs run RGMII at 1000 Mb/s with their internal delays enabled on both
directions. Receive data is therefore centred on RXC at the card. Each data
input passes a DELAYG in the SCLK_CENTERED mode and is taken by an IDDRX1F cell
clocked by the pin clock itself (clk_rx_a, clk_rx_b, 125 MHz +/-100 ppm). The
low nibble and RX_DV arrive on the rising edge, the high nibble and RX_DV xor
RX_ER on the falling edge. Transmit data leaves
ODDRX1F cells clocked by clk_mem, and TXC is forwarded by an ODDRX1F of the same
kind driving 1 then 0, so that the clock is edge-aligned and the PHY adds the
delay. TXC keeps running while clk_mem is in reset.

===================  =====  ==========================================================
Pin (per port)       Dir    Use
===================  =====  ==========================================================
rgmii_*_rxc          in     receive clock from the PHY, a primary clock input
rgmii_*_rx_ctl       in     RX_DV on the rising edge, RX_DV xor RX_ER on the falling
rgmii_*_rxd[3:0]     in     bits 3:0 on the rising edge, bits 7:4 on the falling
rgmii_*_txc          out    forwarded clk_mem
rgmii_*_tx_ctl       out    TX_EN on the rising edge, TX_EN xor TX_ER on the falling
rgmii_*_txd[3:0]     out    bits 3:0 on the rising edge, bits 7:4 on the falling
===================  =====  ==========================================================

Frame format
------------

A frame is sent as seven preamble bytes 0x55, the start delimiter 0xD5, the
fields below, padding to the 64-byte minimum, and the frame check sequence
(CRC-32 of IEEE 802.3 over the destination address to the last pad byte). At
least 12 idle byte times separate frames. Every field of more than one byte
after the EtherType is sent least significant byte first, so that a 32-bit word
in the payload appears on the wire in the order of the byte lanes of the card's
packed words. Addresses and the EtherType keep the Ethernet byte order.

=======  =====  ===================  =====================================================
Offset   Size   Field                Value
=======  =====  ===================  =====================================================
0        6      destination address  broadcast on transmit, not checked on receive
6        6      source address       02:00:00:00:00:0A on port A, ...:0B on port B, not checked on receive
12       2      EtherType            0x88B5, sent 0x88 then 0xB5
14       1      type                 see the next table
15       1      link                 0 to the specification's link count minus one
16       4      sequence             block sequence number
20       3      offset               bit offset of the first payload word, a multiple of 32
23       3      length               block length in bits (n for key, m for final key)
26       2      count                payload words in this frame, 1 to 368
28       1      flags                bit 0 last frame of the block, bits 7:1 the low 7 bits of the generation under which a key block's first frame was last sent (zero on frames the card sends)
29       1      epoch                key data: low 8 bits of the epoch under which the block was started, zero on frames the card sends
30       4 w    payload              count words, bit j of word w is bit 32 w + j
30+4w    4      block CRC            last frame of a key or final-key block only
=======  =====  ===================  =====================================================

The longest frame (368 words and the block CRC) is 1,510 bytes with the check
sequence, within the 1,518-byte maximum. On receive, bytes between the payload
(and the block CRC on a last frame) and the check sequence, such as the padding
to the 64-byte minimum, are ignored.

==========  ========================  ========  ================================================
Type        Name                      Port      Payload
==========  ========================  ========  ================================================
0x01        key data                  A in      key words, offset and length as above
0x11        final key                 B out     final-key words, offset and length as above
0x21        block report              A out     one word, bits 7:0 the report code
0x22        credits                   A out     two words per link, its grant and its state
==========  ========================  ========  ================================================

The block CRC is CRC-32 with the Ethernet polynomial, reflected, with initial
value and final XOR 0xFFFFFFFF, over the block's ceil(length / 32) packed words
sent least significant byte first, with the padding bits of the last word zero.
It is sent as a 32-bit field like the others.

A block report carries the link and sequence of the block it concerns, and
offset, length and flags zero. The report codes are those of key_control (0x00
key accepted, 0x01 block emitted, 0x80 and above discard reasons). A credit
frame carries link 0, a sequence that counts credit frames from 0 after each
clk_mem reset, offset and length zero, and count equal to twice the link count
(24 words with twelve links). Words 2i and 2i + 1 hold the state of link i as
key_control last reported it. The grant, the set bit, the credit, the
generation and the epoch are defined in Key handling, section Credits, which
also gives the rule by which a sender uses them.

==========  ======  ============================================================
Word        Bits    Content
==========  ======  ============================================================
2i          31:0    grant of link i (ACKNOWLEDGED plus credit), zero when unset
2i + 1      0       set: a sequence of link i has been acknowledged since the
                    last initialization of key_control
2i + 1      1       credit of link i, 0 or 1
2i + 1      15:2    generation of link i (14 bits)
2i + 1      31:16   epoch, the same in every word of the frame
==========  ======  ============================================================

Port A receive
--------------

key_frame_rx checks a frame in the receive domain as it arrives and passes it
to the core as 32-bit words through an asynchronous FIFO of 16 entries, which
needs about 31 M entries/s at line rate. On clk_core the words are written to a
frame buffer of 1,024 words (two EBR), and a frame becomes visible to
key_control only when its end entry reports it good. The header of a frame
takes three entries, so a frame needs count + 3 words, and one more when it is
the last of its block.

A frame is delivered only when every check below passes. A frame that fails any
of them is not delivered at all, and is counted once, in the counter of the
first failing check in this order. kf_frame_ok is therefore 1 on every end beat.

=======================================================  =====================
Check                                                    Counter
=======================================================  =====================
RX_ER during the frame, or a byte other than 0x55 or     frames_receive_error
0xD5 before the start delimiter
more than 1,518 bytes from destination to check field    frames_length_error
fewer than 64 bytes                                      frames_length_error
frame check sequence                                     frames_fcs_error
EtherType 0x88B5                                         frames_header_error
type 0x01, link below the link count, length 1 to 2^20,  frames_header_error
offset a multiple of 32 and below the length, count 1
to 368, the frame inside the block, and the last-frame
flag set exactly on the frame that ends at
ceil(length / 32) words
frame long enough for the count and the block CRC        frames_length_error
room in the frame buffer                                 frames_overflow
=======================================================  =====================

A link of 12 to 15 is at or above the link count, so such a frame is counted in
frames_header_error. The third header entry keeps bits 19:0 of the length, which
are all zero only for a length of 2^20, and flags bits 7:1 in the bits this frees.

Each delivered frame becomes a header beat, one data beat per payload word and
an end beat on the kf stream. The header beat carries the epoch byte as kf_epoch
and flags bits 7:1 as kf_generation, neither of which key_frame_rx checks.
key_control drops a frame whose epoch byte is not that of its own epoch, and
refuses a first frame whose generation tag is not that of its link (Key
handling, section Key frames). The end beat of a
last frame carries the block CRC from the frame, and that of any other frame
carries zero. Frames of different
links may interleave, and the frames of one block must be sent in offset order.
A missing or dropped frame shows as a gap in the offsets of its block, or as a
block whose last frame never comes. The gap is found by key_control, which
compares each frame's offset with the next word of the slot it writes.
key_frame_rx keeps no state per link.

A frame that meets a full buffer is dropped whole and counted in
frames_overflow, and the reader never sees part of a frame.

The three header entries and the end entry of a frame are written into the
crossing after the frame has ended, from a copy of its header taken at its end,
so the next frame's bytes cannot change them while they wait. A frame that
starts, or whose payload words arrive, while an end entry is still waiting has
lost its words and is not delivered. When such a frame ends before the waiting
end entry has been written, its end is held in the receive domain and written
after it, with the status of the first failing check, or of frames_overflow
when every other check passes. Up to 255 held ends per counter are kept, and an
end beyond that is not counted.

When zeroize is asserted, key_frame_rx removes the kf beat it is offering, drops
the frames in the buffer, and overwrites all 1,024 buffer words with zeros, which
takes 1,024 clk_core cycles (11.4 us). Frames that were complete in the buffer
are never delivered and stay counted as good, so their blocks are not
acknowledged. A frame that is being delivered when zeroize rises is cut, and its
end beat never comes.

While zeroize is high, no payload word is written into the crossing or the
buffer, and no data beat is sent. Each frame that passes every check and whose
three header entries and end entry reach the core while zeroize is high there is
passed on as its header beat followed by an end beat with kf_frame_ok 1 and
kf_block_crc zero, so that key_control acknowledges a first frame and retires its
block as zeroized (Key handling, section Key frames). The header entries are
written together just before the end entry, so this also holds for a frame that
began before zeroize rose. Such a frame is counted as good, and every other frame
in the counter of its first failing check. A delivery that has begun is finished
after zeroize falls, and no further entry is taken meanwhile.
A frame whose reception overlaps the fall of zeroize in the receive domain has
lost its payload words. It is passed on as a header beat and an end beat when it
reaches the core while zeroize is still high there, and is otherwise counted in
frames_overflow and not delivered.

The crossing keeps its 16 entries in flip-flops, which zeroize_async (zeroize_ref
on the card) clears asynchronously, also while clk_rx is stopped. A reset
synchronizer on clk_rx is set by zeroize_async at once and released three clk_rx
edges after it falls, and while it is set no payload word of any frame enters the
crossing. The clear is released once that holds, a few clk_rx edges after
zeroize_async rises, so that the header
and end entries of frames received while zeroized reach the core. An entry
written before the release reads as a zero word and is dropped. After each end
entry written while zeroized, sixteen zero words are written, which overwrite
the whole crossing, so no header stays in it. A receive reset while zeroized
does not raise the clear again, because a clear that met a header entry being
read would pass on part of it. The crossing then holds no payload word to clear.
The parser clears its word assembly register and its running check sequence at
the end of every frame.

A reset of the receive domain alone clears the parser asynchronously and flushes
both sides of the crossing. The frame in progress is never delivered, because
each frame opens with a start entry that discards any unfinished frame in the
buffer. When the reset ends before that frame does, its remainder is counted as
a receive error. A reset of clk_core empties the buffer without clearing it. A
frame whose entries meet the crossing while it is flushing loses its end entry
and is discarded by the next start entry. Frames lost while the core domain is
in reset are not counted, except those whose end entries wait in the receive
domain until the crossing runs again, which are counted then.

Port A transmit
---------------

key_frame_tx with MODE 0 takes reports and credit beats on clk_core, carries
them to clk_mem through asynchronous FIFOs of four entries each, and sends one
report frame per report. A credit beat (link, credit, acknowledged sequence, set
bit, epoch and generation) is registered once on clk_mem and then written into
the link's entry of a table that holds its grant, set bit, credit, generation and
epoch, with the grant formed as the acknowledged sequence plus the credit, or
zero when unset. Each
write marks the table for sending. The next credit frame sends a copy of the
whole table taken when the frame starts, and a frame is also sent every 2^17
clk_mem cycles (1.05 ms) when nothing has changed, so that a lost credit frame
is repaired. When a report and a credit frame are both due, the report goes
first. A change that arrives while a credit frame is being sent is sent in the
next one. report_ready and credit_ready follow the FIFOs, so key_frame_tx takes
no more while five reports are waiting, one of them beside the crossing. In the
card, reports reach it from a queue of 64 reports on clk_core, which takes each
report in the clock in which key_control offers it, so that port A never holds
the host's copy, also while clk_mem is in reset or out of lock. A report that
finds that queue full is not sent on port A; the host still gets it. A report
frame takes 0.67 us on the line, and a credit frame 1.2 us with twelve links.

A credit frame starts only when every link's entry has been written since the
last clk_mem reset and all entries carry the same epoch. A beat whose epoch
differs from the table's marks every other link's entry as not written, so after
an initialization of key_control no frame is sent until every link's new state
has arrived, and no frame mixes two epochs. A clk_mem reset clears the table
and flushes the crossing. key_control marks every link for a beat while the
crossing is not ready, so every link is sent again once the flush has ended.

Port B transmit
---------------

key_frame_tx with MODE 1 sends one final-key block per emit request. The request
crosses to clk_mem, and the emitter reads the output stage a byte a clock from
byte address floor(s / 8), where s = (n - 1) mod 2^20 is the block's first bit.
The byte address wraps at 2^17, so the bit address wraps at 2^20. Four bytes form
an aligned word, and each final-key word is taken from two aligned words shifted
by s mod 8. The last word has its bits from m upwards cleared. The words go to a
word buffer of 512 words (one EBR), and the block CRC is computed from them a
byte a clock.

The crossing holds four requests, and key_control sends the next only after
emit_done. A frame of min(368, remaining) words starts once all its words are in
the buffer, so a frame never waits for the output stage in the middle. The last
frame carries the block CRC. A 2^20-bit block is 90 frames and leaves in about
1.1 ms. After the last frame the emitter writes zeros over the whole word buffer
and clears its word registers (512 clk_mem cycles), then pulses emit_done on
clk_core. The emitter has no zeroize input. A block that has started always
finishes, as the zeroization sequence expects. If the serializer finds no word
at a word boundary, which the start rule prevents, it marks the rest of the
frame with TX_ER so that the receiver drops it, and counts it in underruns.

Unit ports
----------

The kf stream and the report, credit and emission signals are those of the
microarchitecture. The ports below are added by these units.

==========================  =====  ===========  ====================================================
Port                        Dir    Clock        Meaning
==========================  =====  ===========  ====================================================
credit_valid/ready          in     clk_core     key_frame_tx MODE 0: a link's credit state changed
credit_link, credit_free    in     clk_core     link and its credit (8 bits, 0 or 1)
credit_sequence             in     clk_core     the link's acknowledged sequence (32 bits)
credit_sequence_valid       in     clk_core     the link is set
credit_epoch                in     clk_core     key_control's epoch (16 bits)
credit_generation           in     clk_core     the link's credit generation (14 bits)
stage_read                  out    clk_mem      key_frame_tx MODE 1: read the output stage
stage_address[16:0]         out    clk_mem      byte address, data expected two clocks after stage_read
stage_data[7:0]             in     clk_mem      bit j is bit address 8 a + j
frames_sent, underruns      out    clk_mem      32-bit counters
frames_* (six counters)     out    clk_core     key_frame_rx, 32-bit counters of the table above
kf_generation               out    clk_core     key_frame_rx: flags bits 7:1, with the header beat
zeroize                     in     clk_core     key_frame_rx: level from zeroize_control
zeroize_async               in     any          key_frame_rx: zeroize level taken asynchronously, clears the crossing
ACCEPT_TYPE                 param               key_frame_rx: the frame type taken, 0x01 on port A
==========================  =====  ===========  ====================================================

Verification
------------

``make unit-rgmii`` builds tests/unit/rgmii with Verilator 5.046 and runs it,
with card_pkg's twelve links. Port A receives blocks of nine links (among them
links 8 to 11) with their frames interleaved, the first and last frames of a
2^20-bit block and the first frame of a (2^20 - 1)-bit block, then frames with
each fault of the table above between good ones (a link equal to the link count
and link 15 among them), a block whose middle frame fails its check sequence,
five 368-word frames while key_control holds kf_ready low (two are delivered and
three counted as overflow), a zeroization with a frame in the buffer (every
buffer word is read back as zero and the frame never appears), six frames while
zeroized, ten frames across the fall of zeroize, five across its rise, and a
receive-domain reset in the middle of a frame. Every key frame
carries a generation tag in flags bits 7:1, which must reach kf_generation. Of
the six frames received while zeroized, the four good ones must arrive as a
header beat and an end beat alone (block CRC zero on the last frame of a block),
one with a bad check sequence and one for link 15 are counted and not delivered,
no payload word may enter the crossing meanwhile, and afterwards every entry of
the crossing and every buffer word must read as zero. A data beat while zeroize
is high fails the test. Each frame across the fall may arrive whole, as its
header and end beats alone, or not at all (counted in frames_overflow), and
nothing else. zeroize falls from 3 us before to 13 us after the start of a
368-word frame in steps of 2 us, which gave two frames whole, six lost and one
as header and end beats. In the tenth, the receive domain sees the fall 1 us
after the core, so that the core opens the frame while its first words are still
stopped, and the frame is lost. When zeroize rises 2, 4, 6, 8 or 10 us into a
368-word frame, the frame must arrive as its header and end beats. These five
cases fail with the earlier key_frame_rx that passed on only frames whose start
entry came while zeroized (run once, outside the make target).

The held frame ends are tested after the overflow case by a force on the
crossing's full flag, set at the end of a good frame and released once every
frame behind it has been received, so that the good frame's end entry waits
across all of them. No entry may leave the crossing while it is held. In the
first case 19 frames are held: three good ones, two with a bad check sequence,
two runts, one oversized, one short, two with another EtherType, the link equal
to the link count, link 15, an unaligned offset, a count of 369, type 0x21, two
with RX_ER and one with a bad preamble. After the release the crossing must
pass the good frame's three header entries and exactly one end entry per held
frame, and no payload word. Only the good frame may be delivered. Each held
frame must raise the counter of its first failing check by one, the good ones
frames_overflow, and two frames sent after the release must be delivered and
counted as good. The second case holds 257 runts, 256 good frames and two with
a bad check sequence, so frames_length_error and frames_overflow must each rise
by exactly 255 and frames_fcs_error by 2. In the third, a 368-word good frame
starts while the end entry waits and the crossing is released 3 us later, inside
its payload. That frame must not be delivered and is counted in frames_overflow.

Port B emits nine blocks from a random output stage, among them n = m = 1,
n = m = 2^20 (first bit 2^20 - 1, so the read wraps at once), n = 2^20 - 3 with
m = 400, unaligned starts and link 11, and its frames are looped back through a
PHY model whose receive clock sweeps between -100 and +100 ppm into a second
key_frame_rx. Every delivered frame is compared with the model, every
transmitted frame is checked on the pins for preamble, check sequence, header and
a gap of at least 12 bytes, and port A's report and credit frames are decoded,
with the credit refresh set to 2^12 clk_mem cycles. Credit beats are sent first
for eleven of the twelve links, and no credit frame may appear in three refresh
periods. Then the last link (acknowledged sequence 2^32 - 1 with a credit, so its
grant wraps to zero, and generation 0x3FFF), an unset link with a credit and
further changes are sent, and the last credit frame must equal the testbench's
table of grants and states, the generation in bits 15:2 included. A beat of a
new epoch follows, after which at most one credit frame (one already started)
may appear in three refresh periods, and then every link in the new epoch. Every
credit frame must show one epoch in all its words and a zero grant for every
unset link. After each block the emitter's word buffer is read back as zero.

The make target then runs the test with each planted fault of RGMII_PLANTS and
fails unless every one of them makes the test fail. The faults of
RGMII_HELD_PLANTS are planted by sed in copies of rtl/key_frame_rx.sv, each
built into a testbench of its own, and each must fail a held-end check.
key_frame_rx's own check of held_waiting against held_count stops a simulation
at its first message, so these runs raise Verilator's error limit to let the
testbench's checks decide. At its start the testbench
also feeds its wire checks a frame with a changed byte, a frame with a bad
preamble and two frames 11 idle bytes apart, and fails unless each is rejected.

===============  =======================================================  =====================================
Plant            Fault                                                    Caught by
===============  =======================================================  =====================================
stage            an output-stage bit flipped after the model read it      port B word and block CRC
wire             a captured port B frame corrupted                        wire check
payload          a payload bit changed with a valid check sequence        port A word
fcs              a frame with a bad check sequence expected as delivered  port A frame comparison
counter          one header error left out of the expected counts         port A counters
report           a wrong report code expected                             report frame
zeroize          the zeroization left out                                 buffer read back
residue          a residue in the emitter                                 emitter read back
grant            a grant expected without its credit                      credit table
incomplete       the table held complete                                  credit frames before every link
epoch            another epoch byte expected on link 3                    port A header
tag              another generation tag expected on link 5                port A header, also while zeroized
generation       another generation expected in link 9's state word       credit table
header_only      no delivery while zeroized                               frames not delivered
zeroized_words   payload words let into the crossing while zeroized       crossing write watch
fill             no zero words after an end entry while zeroized          crossing read back
overlap          a frame's word stop kept only while zeroize is high      port A frames after the tenth frame
                 (frame_zeroized held at 0)                               across the fall
held_waiting     held_waiting[k] cleared by the first held end written    held-end entries and counters
                 of its kind
held_fcs_kind    a held end with a bad check sequence counted as a        held-end counters, and the end
                 length error                                             entries in the 255 case
===============  =======================================================  =====================================

=================================  ==============================================
Run                                Result
=================================  ==============================================
make unit-rgmii                    passed on the RTL of 197ce25, 54 frames on
                                   port A (10 of them as header and end beats
                                   while zeroized), 534 frames held behind a
                                   waiting end entry and counted as above, 9
                                   blocks and 99 frames looped back on port B,
                                   38 credit frames, all 19 planted
                                   faults caught, 175 s from a clean build of
                                   the three testbenches on 2 cores
make unit-port-a-zeroized          passed, reports (3, 0) 0x00, (3, 0) 0x8A,
                                   (4, 10) 0x8A, (5, 20) 0x8A, (4, 11) 0x00 and 5
                                   good frames, plant drop caught
=================================  ==============================================

``make unit-port-a-zeroized`` runs tests/unit/rgmii/tb_port_a_zeroized.sv, in
which key_frame_rx feeds key_control (TICK_LOG2 = 12) and the testbench tags each
frame with the epoch and the link's generation from the last credit beats. Block
(3, 0) is accepted and then discarded at a zeroization. While zeroized, block
(4, 10) in one frame and the first two frames of block (5, 20) must each be
retired as zeroized once, and the credit beats must show links 4 and 5 set with
10 and 20 acknowledged, with no word ingested and no data beat meanwhile. After
the clear, block (4, 11) under link 4's new generation must be accepted. The run
with ``+plant=drop`` holds key_frame_rx's header-only delivery off and must fail.

I/O cells
---------

Every RGMII register at a pin sits in the I/O cell of that pin, as the RGMII
budget of Pin and bank plan, section Timing budgets, assumes.

===========================  ===============  ===============  ===========================
Pins (per port)              I/O cell         Clock            Setting
===========================  ===============  ===============  ===========================
rgmii_*_rxd, rgmii_*_rx_ctl  DELAYG, IDDRX1F  RXC of the port  DEL_MODE SCLK_CENTERED
rgmii_*_txd, rgmii_*_tx_ctl  ODDRX1F          clk_mem          reset with clk_mem
rgmii_*_txc                  ODDRX1F          clk_mem          D0 = 1, D1 = 0, no reset
===========================  ===============  ===============  ===========================

nextpnr-ecp5 0.11.1 turns the SCLK_CENTERED mode into a fixed delay of 39 taps,
but only when the DELAYG carries no numeric DEL_VALUE. Synthesis writes the
default DEL_VALUE of 0 into the netlist, which leaves the delay at zero, so
rgmii_rx sets DEL_VALUE to the string DELAY0, which nextpnr passes over. The
number of taps is nextpnr's own table and was not compared with the vendor
tools, and nextpnr does not include the delay in its timing. The routed design of
the check below was once written out with ``--textcfg`` and packed by
``ecppack --compress``, and its configuration holds DELAY.DEL_VALUE 0100111 on
the ten receive I/O cells.

``make net-io-packing`` checks the I/O cells of both ports, of the USB bridge and of
both SRAM controllers. It synthesizes ``tests/cases/netio/net_io_top.sv``, which holds
rgmii_rx and rgmii_tx for both ports, usb_bridge, two sram_controller and clock_reset
on their card pins, with the flow's ``read_slang`` and ``synth_ecp5 -nowidelut``
commands, and packs it with ``nextpnr-ecp5 --pack-only`` against
``constraints/card.lpf``. ``check_io_cells.py`` then finds the I/O logic of every pin
in the packed netlist and requires these settings for each register of the pin.

=======================  ===============================================================
Register                 Settings in the packed netlist
=======================  ===============================================================
output                   OUTREG.OUTREGMODE FF, CLKOMUX CLK, buffer DATAMUX_OREG IOLDO
tristate                 TSREG.OUTREGMODE FF, TSREG.REGSET SET, CLKOMUX CLK,
                         buffer TRIMUX_TSREG IOLTO
input, falling edge      FF.INREGMODE FF, CLKIMUX INV
input                    FF.INREGMODE FF, CLKIMUX CLK
centred DDR input        MODE IDDRX1_ODDRX1, CLKIMUX CLK, DELAY.DEL_VALUE 39
delayed read capture     FF.INREGMODE FF, CLKIMUX CLK, DELAY.DEL_VALUE 85 (SRAM DQ)
DDR output               MODE IDDRX1_ODDRX1, CLKOMUX CLK, buffer DATAMUX_ODDR IOLDO
=======================  ===============================================================

The check also requires the planned clock on each I/O cell (usb_clk, the RXC of
the port or clk_mem), no clock enable other than the constant one, because the
three registers of an I/O cell share a single enable, PULLMODE UP on usb_data and
phy_mdio, no I/O logic on the clock inputs or on usb_siwu_n and the SRAM ADV/LD#
pins, which are tied, a log without errors, and as many I/O cells in the log as pins checked. The bad
cases in ``tests/cases/netio/`` each edit the synthesized netlist with a yosys
script or a copy of the LPF with a sed script, and each must be rejected with the
messages in its expect file.

==============  ==============================================  =============================================
Case            Edit                                            Rejected with
==============  ==============================================  =============================================
fabric_capture  syn_useioff removed from one capture register   usb_data[1] input not in the I/O cell
                of usb_data                                     (FF.INREGMODE unset)
rising_capture  the usb_rxf_n capture register moved to the     usb_rxf_n input on CLKIMUX CLK, not INV
                rising edge
zero_delay      DEL_VALUE 0 on the rgmii_a_rx_ctl delay, as     rgmii_a_rx_ctl DELAY.DEL_VALUE 0, not 39
                synthesis writes it by default
shared_release  the usb_data[0] tristate register also drives   nextpnr fails to pack the register
                usb_data[1], as when synthesis merges equal
                registers
clock_enable    usb_reset on the enable of the usb_rd_n         usb_rd_n register with a clock enable
                register
wrong_clock     the usb_txe_n capture register on clk_mem       usb_txe_n I/O cell clocked by clk_mem
pull_none       PULLMODE NONE on usb_data[2] in the LPF         usb_data[2] PULLMODE NONE, not UP
extra_register  syn_useioff added to the led[0] register        I/O logic on led[0], 163 I/O cells against 162
sram_falling    CLKMUX INV on the capture register of SRAM1     sram1_dq[5] CLKIMUX INV, not CLK
                DQ 5
sram_delay      DEL_VALUE 40 on the delay of SRAM0 DQ 30        sram0_dq[30] DELAY.DEL_VALUE 40, not 85
sram_fabric     syn_useioff removed from the capture register   sram1_dq[27] FF.INREGMODE unset, not FF
                of SRAM1 DQ 27
==============  ==============================================  =============================================

``make net-io-routed`` places and routes the same design (static placer, seed 1),
runs the same check on the routed netlist, and measures with
``tests/cases/netio/route_probe.py`` the route from each capture register to the
fabric, which nextpnr does not time. The bound is half a usb_clk period for the USB
and MDIO pins and one 125 MHz period for the RGMII inputs, each less 2 ns for the
clock-to-output, setup and clock skew that the route leaves out. A copy of the
probe output with 6.4 ns on usb_data[0] must be rejected.

=======================  ==========================================================
Run                      Result
=======================  ==========================================================
make net-io-packing      passed in 80 s with synthesis, 162 pins with their
                         registers in the I/O cells (136 output, 81 tristate,
                         10 delayed input, 72 delayed read capture, 1 input,
                         10 centred DDR input, 14 DDR output), 12 of 12 bad
                         cases rejected
make net-io-routed       passed, every clock met (usb_clk 106.6 MHz against
                         60 MHz), capture routes at most 1.90 ns for the receive
                         clocks (bound 6.00 ns) and 2.83 ns for usb_clk (bound
                         6.33 ns), the 6.4 ns copy rejected
=======================  ==========================================================

Out-of-context timing
---------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --seed 1``, with the clock targets set by a pre-pack script.
``make net-timing`` runs these steps and fails when a figure is missing or below
its target. The I/O cells of rgmii_rx and rgmii_tx are not included, as their
timing belongs to the pin budget.

======================  ========  ========  ==========  ==========  ===========  ===========  ======
Unit                    Clock     Target    Seed 1      Seed 2      LUT4+carry   Registers    EBR
======================  ========  ========  ==========  ==========  ===========  ===========  ======
key_frame_rx            clk_rx    166 MHz   177.94 MHz  173.79 MHz  2,109        1,668        2
key_frame_rx            clk_core  120 MHz   158.00 MHz  161.34 MHz
key_frame_tx MODE 0     clk_mem   166 MHz   186.81 MHz  206.06 MHz  1,468        1,925        0
key_frame_tx MODE 0     clk_core  120 MHz   246.31 MHz  221.88 MHz
key_frame_tx MODE 1     clk_mem   166 MHz   183.42 MHz  170.85 MHz  1,815        1,156        1
key_frame_tx MODE 1     clk_core  120 MHz   258.60 MHz  228.94 MHz
======================  ========  ========  ==========  ==========  ===========  ===========  ======

The figures are those of the steps of ``make net-timing`` run for the three
units with NET_SEED=1 and NET_SEED=2 on the twelve-link sources, with TRELLIS_COMB
and TRELLIS_FF from the nextpnr utilization report. The same steps on the
eight-link sources before the generation fields and the zeroized delivery gave
the figures below (seed 1). The LUT4 and carry columns are synth_ecp5's counts.

======================  ==================  ==================  ==================
Unit                    Figure              Eight links         Twelve links
======================  ==================  ==================  ==================
key_frame_rx            LUT4, CCU2C         1,318, 268          1,427, 272
key_frame_rx            registers           1,647               1,668
key_frame_rx            clk_rx, clk_core    174.67, 156.03 MHz  177.94, 158.00 MHz
key_frame_tx MODE 0     LUT4, CCU2C         815, 71             1,110, 76
key_frame_tx MODE 0     registers           1,248               1,925
key_frame_tx MODE 0     clk_mem, clk_core   186.57, 242.31 MHz  186.81, 246.31 MHz
======================  ==================  ==================  ==================

MODE 0 with twelve links but without the generation (the eight-link sources with
LINKS set to 12) takes 974 LUT4, 76 CCU2C and 1,528 registers and reaches
190.95 MHz on clk_mem. The generation table and its copy add 336 registers. A
first run with the generation reached only 165.10 MHz on clk_mem, with its worst
path from the table's word selection (a 12:1 multiplexer) into the serializer's
byte register. With the payload word registered one clock after its index, the
next run reached 171.35 MHz, limited by the all-links-written test on the clock
enable of the table's copy. That test is now a register formed from the next
value of the written bits, which gave the figures above. With 8-entry and 16-entry crossings MODE 0
had reached 148 to 162 MHz, limited by the read side of cdc_async_fifo (gray
compare, read pointer increment and the distributed RAM read into read_data),
which is why its crossings hold four entries. Port A's crossing keeps its 16
entries in flip-flops so that zeroization can clear them. The two ports together
use about 5,400 LUT4 with carry cells and 3 EBR, against the plan's 4,400 LUTs
and 24 EBR.
