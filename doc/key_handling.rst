Key Handling
============

key_control keeps the state of every block between its arrival on port A and its end,
which is either emission on port B or a discard. It runs on clk_core and owns the slot
pool, the per-link tables, the scheduler and the reports. zeroize_control runs on clk_ref
and owns the zeroization request, the wipe of both SRAMs and its timer.

A block is identified by its link and its 32-bit sequence number. Its key occupies a key
slot and its seed a seed slot. The pool has 16 key slots and 16 seed slots whatever the
link count, and the slot tables are indexed by slot. Only the per-link tables (last
retired sequence, acknowledged sequence, refused sequence, credit, credit age,
withdrawal count, slot counts and counters) grow with the link count, which is the
parameter ``LINK_COUNT`` (12 on the card, and the RTL builds with 8 as well).

Design
------

key_control is an event engine with two data paths beside it.

The engine takes one event at a time: a frame header, a frame end, a descriptor, a seed
beat that needs a decision, a job or emission end, a timer tick, a register access, the
zeroization and its clear. Each event is a short sequence of steps. A step reads the
tables at the engine's three addresses (key slot, seed slot, link), and a later step
writes them. Every table has one write port at those addresses, except the seed progress
table (next word and CRC of each seed slot), which is written at the slot of the seed
beat in hand.
A scan over the 16 slots compares one key slot and one seed slot a clock, so a header,
a frame end or a descriptor takes about 20 clocks, a retirement 4 and a tick about 140.

The key data path takes the data beats of a frame. The header decides in advance whether
the frame's words are written and into which slot. Each word goes to the ingest
register and into the frame's running block CRC.

Key frame beats pass a one-beat input register, so that kf_ready is formed from
registers and the kind of the beat on offer, and the engine's decision on a beat does not
reach key_frame_rx in the same clock. A header is taken in the clock in which the engine
takes it, an end beat while the engine was idle a clock earlier, and a data beat whenever
the register is empty. The engine decides on the beat on offer. A data or end beat that it
does not take at once waits in the register, whose word is cleared while zeroize is high.

The seed data path takes seed beats that name their slot. A beat waits in a hold
register, is checked against its slot a clock later, and its CRC is formed in the next
clock. An in-order word that is not the last goes to the ingest register, and the slot's
next word and CRC are written in the clock that takes it. Every other beat (the last
word, an abort, a refused or misplaced word) goes to the engine. One check decides
between the two, so a beat is taken by exactly one of them.

The ingest register holds one word for pass_sequencer. The engine writes it ahead of the
key data path, and the key data path ahead of the seed data path.

The stalls and bypasses are these:

* A job starts only while the ingest register is empty and the zeroize input is low.
* The seed data path waits while the engine writes a seed word, and a check made in a
  clock where the engine writes the seed tables is made again.
* Freeing a key slot drops the frame context that writes into it.
* The data paths stop writing while the zeroize input is high.
* A new block is paired with its seed slot by a second scan at its end beat, because its
  descriptor may have arrived while the frame was received.

pass_sequencer must write an ingest word it has accepted before any read of a job that
starts after it.

Key frames
----------

Each link sends its blocks in sequence order, and a block's frames in offset order. The
first frame of a block (offset 0) binds a free key slot when the link has a credit. The
frame's words are written as they arrive, and the slot is bound at the frame's end beat.
Frames of different links interleave.

The header is classified as follows, in this order. The frame's words are written only
in the two write cases.

=======================  ===========================================  =============================
Header                   Condition                                    At the end beat
=======================  ===========================================  =============================
other epoch              the frame's epoch byte differs from bits     counted in
                         7:0 of the epoch                             FRAMES_OTHER_EPOCH
zeroized                 the card is zeroized                         acknowledged, and a new block
                                                                      is retired as zeroized
dropped                  link at or above the link count              counted
in order                 a key slot receiving this block, offset and  words kept, block complete at
                         length as expected                           the final frame
mismatch                 a key slot receiving this block, offset or   block discarded (missing frame
                         length not as expected                       or length)
extra                    a key slot whose key is complete             counted
stale                    no slot holds the block and it is at or      acknowledged, a first frame
                         behind the link's last retired sequence      is reported stale
new, not first           offset above 0                               acknowledged, block retired
                                                                      as a missing frame, unless
                                                                      the block was refused
                                                                      under the frame's tag
new, bad length          n is 0 or above 2^20                         acknowledged, retired for
                                                                      length
refused                  first frame, no credit, a generation tag     nothing reported and nothing
                         other than bits 6:0 of the link's            acknowledged
                         generation, or no free slot
new                      first frame with a credit                    slot bound and paired with
                                                                      the block's seed slot
=======================  ===========================================  =============================

A key frame carries the low 8 bits of the epoch under which the sender started its
block. A frame of another epoch was sent under a grant of an earlier initialization, so
it is dropped without being acknowledged, bound or reported, whether the card is zeroized
or not. It is classified ahead of the zeroized row because acknowledging it as zeroized
would retire its block and raise the link's acknowledged and last retired sequences past
blocks that the sender sends again in the new epoch (finding M4 under Protocol models).
The tag repeats every 256 initializations, so a frame held back across 256 clk_core resets
would be taken.

A block whose first frame is refused is remembered as the link's refused sequence with
the frame's generation tag, and its later frames under that tag are dropped without a
report. The sender sends the block again when the sender rule of section Credits allows
it. A later frame of the block under another tag follows a first frame that was sent
again and lost, so it is taken as a new block that is not first and the block is retired
as a missing frame, which the sender learns from its report (finding M7 under Protocol
models).

At the final frame the block CRC is the CRC-32 of the microarchitecture over the words
kept. The block is complete when the CRC matches, the words end exactly at ceil(n/32) and
the descriptor's n, when paired, equals the frame's. key_control then reports the key
accepted.

A frame end whose frame check failed discards a bound block whose words it wrote (frame
error), and is otherwise counted. key_frame_rx delivers only good frames, so on the card
this case does not arise.

The header fields are read when the header beat is first offered, and the beat is taken
once the classification is done. A header beat that key_frame_rx withdraws meanwhile,
because zeroize has reached it, opens no frame. No header beat is taken while zeroize is
up and not yet seen, because another frame's header-only beat may then be on offer under
the fields already read.

Descriptors and seeds
---------------------

A descriptor reserves a seed slot. key_control answers every descriptor with one
result, accepted with the slot or rejected with the first code that applies:

======  =================  ==========================================================
Code    Result             Condition
======  =================  ==========================================================
0x00    accepted           none below applies, the result names the slot
0x94    zeroized           the card is zeroized
0x95    bad link           the link is at or above the link count (the bridge answers
                           0xC0 first, so the host never sees 0x95)
0x93    bad factor         bad_factor, or m is 0 or above n
0x96    length             n is 0 or above 2^20, or n differs from the bound key's
0x91    duplicate          a seed slot already holds the block, or its key has run
0x90    stale              at or behind the link's last retired sequence, with no key
                           slot bound to the block
0x92    no seed slot       the link holds a seed slot and no shared one is free
======  =================  ==========================================================

A length mismatch with a bound key also discards the block for length. The engine hands
the result to the bridge before it takes any other event, so a report about the
descriptor always follows its result.

A seed word is checked against its slot. It is taken when the slot is described for the
same link and sequence and the word is the slot's next one. The last word carries
seed_last and must be word ceil((n + m - 1)/32) - 1. The seed CRC (as for the block CRC)
is checked at the last word, and the seed is then complete.

A beat for a slot that no longer holds its block, or a word out of order, is refused and
reported once (0xB1) for a run of beats to the same slot. The bridge passes a
reservation's words only in order, so a word out of order is one left from an earlier
descriptor of the same block, and refusing it keeps the block. A last flag at the wrong
word discards the block or the descriptor (seed order). A seed_abort beat discards the
block of a described or filling slot (seed abort), or the descriptor alone when no key
is bound (descriptor abort).

The stale rule
~~~~~~~~~~~~~~

Each link keeps the highest sequence of a retired block. A descriptor, or a key frame of a
block that holds no slot, at or behind it is stale. Sequences are compared by their
difference taken as a signed 32-bit number, as in the sender rule, so the order holds
across the wrap at 2^32, and a block behind the kept sequence never moves it back. The
rule applies only when no slot holds the block, because blocks of one link retire out of
order. Block 11 can be emitted while block 10 waits for its seed, and block 10's
descriptor is then accepted because its key slot is bound. A discard of a descriptor alone
(a seed slot without a key) leaves the last retired sequence as it is, so the block's key
can still bind a slot and the host can describe the block again.

Credits
-------

Every link has one key slot and one seed slot of its own, and the remaining 16 minus the
link count of each pool are shared (four each with twelve links, eight each with eight).
A credit lets a link start one block, and a link has at most one credit outstanding. The
first frame of a block binds a key slot only with the link's credit, and uses it.

A credit given to a link that holds no key slot is the link's own, backed by its own
slot. A credit given to a link that already holds a key slot is shared, and so is every
key slot that a link binds beyond its first. The shared count is the number of shared key
slots bound plus the shared credits outstanding. It never exceeds 16 - LINK_COUNT, so the
credits given and the key slots bound never exceed 16. key_control gives and withdraws
credits by these rules:

1. Own credit. A link that holds no key slot has its credit whenever the card is not
   zeroized and the initialization has ended. Only a zeroization withdraws it.
2. Shared credit. A link that holds a key slot and no credit gets a credit when the shared
   count is below 16 - LINK_COUNT. A grant pass offers the links one a clock in round-robin
   order, starting after the link that was last given a credit. A pass follows the
   initialization, the clear of a zeroization, every bound block, every freed key slot and
   every withdrawal.
3. Withdrawal. A shared credit that no first frame has used when the second timer tick
   after it was given passes is withdrawn, so it stays unused for between 93 ms and 186 ms.
   The link's credit becomes 0, its generation advances, the shared count falls by one and
   the link is marked for a credit beat. A 2-bit age per link counts the ticks since the
   grant, and the tick event decides for each link in turn, in two clocks. A first frame
   of the link that has been classified as new and whose end beat has not yet been taken
   holds the withdrawal off until the next tick, so a credit never vanishes under a
   binding frame.
   When the last key slot of a link is freed while the link holds a credit, that credit
   becomes the link's own and is no longer withdrawn. A link whose credit has been
   withdrawn is passed over by rule 2 until one of its key slots is freed, so that the
   links that send get the shared slots first.
4. Generation. Each link has a 14-bit credit generation, 0 after each initialization. It
   advances by one, modulo 2^14, at every withdrawal by rule 3 and at every zeroization.
   A zeroization advances the generation of every link, also of one whose credit is 0.
   key_control keeps the generation as the count of zeroizations since the initialization
   plus the link's own count of withdrawals, so a zeroization changes one register.
   Within one generation a link's grant does not fall, except when its credit is used by a
   block at or behind ACKNOWLEDGED, which a sender that keeps the rule below does not send.
5. Tag check. A first frame binds a slot only when the link has a credit and the frame's
   generation tag (kf_generation) equals bits 6:0 of the link's generation. Otherwise it is
   refused (Key frames, the refused row). Frames of a block that is already bound are not
   checked against the tag.
6. Seed slots. A descriptor takes the link's own seed slot or a shared one, and is rejected
   with 0x92 when the link holds a seed slot and no shared one is free. Seed slots need no
   credit. They are freed when the block retires, when its job ends or when they time out,
   so a link with late seeds holds at most 1 + (16 - LINK_COUNT) of them.

A link's generation advances at most once in two ticks (186 ms) apart from zeroizations,
so the 7-bit tag repeats after 23.9 s at the earliest. A first frame held back that long
on its way could be taken under a later generation.

Grant
~~~~~

Port A tells the sender of each link how far it may go, as a grant that counts the
acknowledged blocks and the credit together. A link's acknowledged sequence
(ACKNOWLEDGED) is the newest sequence of the link that key_control has acknowledged, at
the end beat of a frame that binds a slot or that the header table marks acknowledged.
A link is set once such an acknowledgement has happened since the last initialization.

==========  ==================================================================
Value       Definition
==========  ==================================================================
set         a sequence of the link has been acknowledged since the last
            initialization of key_control
credit      the link's outstanding credit, 0 or 1
grant       ACKNOWLEDGED + credit (modulo 2^32) when set, zero when unset
generation  the link's 14-bit credit generation
epoch       16-bit count of key_control initializations since configuration
==========  ==================================================================

Every clk_core reset, the power-on one included, initializes key_control, so the epoch is
1 after power-on and goes up by one, modulo 2^16, at the end of each initialization. It is
a register with an initial value of 0 and no reset. The initialization clears every
link's set bit, credit and generation. A zeroization withdraws every credit and advances
every generation, but leaves the set bits and ACKNOWLEDGED as they are.

Every change of a link's credit, set bit, acknowledged sequence or generation marks the
link, and the link's state is then sent as a credit beat to key_frame_tx of port A. The
changes are a credit given, a credit used by a bound block, an acknowledgement (also of a
block that binds no slot, and while zeroized), a withdrawal by rule 3, the withdrawal at
a zeroization and the initialization. Every link is also marked at each timer tick and in
every clock in which the crossing to port A is not ready. No beat is sent while the
initialization runs.

=======================  ====================================================================
Field                    Meaning
=======================  ====================================================================
credit_link              the link
credit_free              the link's credit, 0 or 1
credit_sequence          ACKNOWLEDGED of the link
credit_sequence_valid    the link is set
credit_epoch             the epoch
credit_generation        the link's generation
=======================  ====================================================================

Sender rule
~~~~~~~~~~~

A sender (the reconciliation board) numbers the new blocks of a link consecutively, and a
block sent again keeps its number. It may send the first frame of block s of link i
only when words 2i and 2i + 1 of the newest credit frame that it has taken for the link
(the last to arrive, except one of an older epoch or an older generation, which are
ignored as below)

1. show the link set, and s - grant, taken as a signed 32-bit difference, is zero or
   below, or
2. show the link unset with credit 1, and the sender has started no block under an unset
   grant of that frame's epoch. Sending the first frame of that same block again is not
   starting another.

Every key frame of a block carries in its epoch byte the low 8 bits of the epoch, and in
flags bits 7:1 the low 7 bits of the link's generation, of the credit frame under which
the block's first frame was last sent.

The sender compares the epoch of each credit frame with the newest that it has received,
as a signed 16-bit difference. A frame of an older epoch was held back on its way and is
ignored. A frame of a newer epoch shows that key_control was initialized. The sender then
stops the block under way and sends again, in order of sequence and from its first frame,
every block that it started and for which it has not received an outcome (0x01 or a
discard code), each tagged with the new epoch and each under the rule above. Its next new
block takes the next number. Frames of the old epoch still in flight are dropped by the
card without an acknowledgement, so they cannot retire a block that is sent again.

Within one epoch the sender keeps for each link the newest generation that it has taken.
It takes a link's word pair from a credit frame only when the pair's generation minus the
kept one, as a signed 14-bit difference, is zero or above, and otherwise ignores that
link's words of that frame. A frame of a newer epoch resets this, and each of its
generations is taken as new. When the generation taken for a link advances, the sender
stops the link's block under way unless the new words show it acknowledged, and sends
again, in order of sequence, from its first frame and under the rule above, every block of
the link that it started in the current epoch and that the new words do not show
acknowledged, also one whose outcome from an earlier epoch arrives meanwhile (M8). Before
each such first frame it checks the newest words again, and a block that they show
acknowledged is not sent again. An outcome alone does not cancel it, because a report
carries no epoch and one from before a clk_core reset would then stall the link (M8). Block
s is shown acknowledged when the link is set and s - (grant - credit), as a signed 32-bit
difference, is zero or below.

The epoch starts again at 1 when the FPGA is configured again. After a reconfiguration
the host therefore tells the sender to forget its epoch and its generations, so that it
takes the next credit frame as new whatever its epoch and generations (R58). A sender that keeps an epoch above the card's would
ignore every credit frame, and one that keeps a lower epoch would tag its frames with an
epoch that the card drops.

A card that follows the grant rule refuses a first frame sent under the sender rule in
two cases only. A frame sent under an epoch that has ended before it arrives is dropped
as described under Key frames. A first frame sent under a shared credit that is
withdrawn before key_control classifies its header is refused, for lack of a credit or by
its tag when the link has been given a new credit meanwhile. In both cases the next credit
frame shows the new epoch or generation, and the sender sends the block again by the rule
above. Credit frames are sent on every change and every 2^17 clk_mem cycles. Every other
first frame sent under the rule finds a credit, a free key slot and its link's generation,
or, while the card is zeroized, is acknowledged and its block retired as zeroized. A lost,
delayed or repeated credit frame can therefore only delay a sender. A refused first frame
is never acknowledged, so in the credit frames that follow, the link stays unset or its
grant minus its credit stays below s, until the block is sent again.

Sender time-out
~~~~~~~~~~~~~~~

A first frame that port A drops for its frame check binds nothing and is neither
acknowledged nor reported. For a block of one frame nothing else reaches the card, so an
own credit stays unused, is never withdrawn and the generation does not move, and the
rules above would never send the block again (R57). The sender therefore keeps a time-out
for each block that it has started. When no credit frame that it has taken since the
block's first frame left has shown the block acknowledged, SENDER_TIMEOUT (10 ms) after
the end of that first frame, the sender sends the block again from its first frame with
the same sequence number. The copy is tagged with the epoch and generation of the newest
credit frame and is sent under the sender rule, like any block sent again. A copy of any
block still under way is finished first, and a report does not stop the time-out, since a
report carries no epoch (M8). A later credit frame that shows the block acknowledged ends
it, and one of the same generation that shows an older grant does not start it again.

SENDER_TIMEOUT follows from the time that port A takes to show a first frame acknowledged
in a credit frame.

=====================================  =============  ==============================================
Part                                   Time           Note
=====================================  =============  ==============================================
frame end to key_control's end beat    up to 0.11 ms  frames ahead in the 1,024-word frame buffer,
                                                      about 45 clk_core clocks of engine events each
credit beat to key_frame_tx            under 0.1 us   four-entry crossing to clk_mem
reports that go ahead of the credit    up to 53 us    64 in port A's queue and 5 in key_frame_tx,
frame                                                 0.77 us each with the gap
credit frame on the line               1.2 us         twelve links
each credit frame lost on its way      1.049 ms       the next refresh, 2^17 clk_mem cycles later
=====================================  =============  ==============================================

Without a loss the acknowledgement is shown within 0.17 ms, and with 10 ms the sender
sends nothing again unless nine credit frames in a row are lost. The longest time from a
first frame's end to the start of the credit frame that showed it acknowledged was
5.4 us over the 288 blocks of top-credit-loss and 2.9 us in top-own-credit-loss, in the
runs made with the sender time-out in the testbench. On the other side, 10 ms is well
below the shortest of the card's waits that the copy must beat: a shared
credit is withdrawn 93 ms to 186 ms after it was given, and a descriptor waiting for its
key times out after one tick at the least (TIMEOUT 1, 93 ms) and after 1.49 s at the
default count. A copy sent after a withdrawal is refused by its tag, and the generation
rule above then sends the block again.

A copy meets the block where the earlier copy left it on the card, and the header table
gives the outcome. A block is never bound twice or emitted twice by a copy.

==========================================  ==========  ===============================================
The earlier copy left the block             Row         Outcome
==========================================  ==========  ===============================================
unbound (every frame lost)                  new         bound under the link's unused credit, taken
                                                        and reported as usual (R57)
unbound, first frame refused by its tag     refused     refused again until the sender takes the new
                                                        generation, as before
bound and still receiving (a later frame    mismatch    discarded as a missing frame (0x82), where the
lost)                                                   frame timeout would have given 0x84 after 1.49 s
bound with its key complete, ready,         extra       counted in FRAMES_DROPPED, nothing acknowledged
running or emitting                                     or reported, the block runs once
retired                                     stale       acknowledged and reported stale (0xB0) after the
                                                        block's own outcome, nothing emitted
any, while the card is zeroized             zeroized    acknowledged, and a block that has not retired
                                                        is retired as zeroized (0x8A)
==========================================  ==========  ===============================================

The mismatch row needs both a lost later frame and every credit frame lost for the whole
time-out, because the first frame of that block bound and was acknowledged. The stale
report reaches the host and the sender after the block's first outcome, and both keep
the first.

After a reconfiguration the card starts again in epoch 1, with every generation at 0 and
then 1 after the start-up wipe's zeroization. A sender that has not yet had the host's
word keeps its old epoch and generations. When its epoch is also 1 and a link's kept
generation is above the card's (2 after two zeroizations, or 900 after many
withdrawals), it ignores that link's words and starts blocks on its old ones, with these
outcomes (R58):

* A first frame that arrives while the start-up wipe runs is acknowledged by the zeroized
  row and its block is retired as zeroized (0x8A). The block is not sent again after the
  word, and its key is discarded on both ends like any other discarded block. Copies sent
  by the time-out are acknowledged without a report while the card is zeroized and are
  reported stale (0xB0) after the wipe. A frame that reaches the card before key_control
  has sent its first credit frame after configuration can be lost in the resets, and the
  time-out sends it again.
* A first frame that arrives after the wipe carries the old tag and is refused, and so is
  every copy that the time-out sends, without an acknowledgement or a report. A tag whose
  low 7 bits happen to equal the card's (a kept generation of 129, for example) binds
  the block, which then runs as usual.
* With an epoch above 1 every frame carries an epoch byte that the card drops (other
  epoch), and nothing is acknowledged or reported until the word.

The host's word makes the sender forget its epoch and generations, so it takes the next
credit frame as new and sends again, from its first frame, every block that it started
and has no outcome of. Each copy is accepted under the card's generation, and the link
then works as before. No key is emitted twice or wrong, and the only block lost is one
whose first frame reached the card during the start-up wipe. The host should therefore
give its word as soon as the card has been configured, before the sender can start a
block.

Credit cases
~~~~~~~~~~~~

The cases are given for twelve links, so four key slots are shared.

=======================  =========================================================================
Case                     Course
=======================  =========================================================================
all twelve links at      Every link holds its own slot and four links hold one more each, so the
their limit              shared count is 4 and no link holding a slot has a credit. A link that
                         frees one of two slots brings the count to 3, and the next grant pass
                         gives a shared credit to the first link after the last one granted that
                         holds a slot and no credit. A link that frees its last slot gets its own
                         credit, and the count does not change.
one link busy, eleven    The eleven idle links hold their own credits, which are not counted.
idle                     Link 0 binds its own slot and gets a shared credit at once, which its
                         next block uses within milliseconds, until it holds five slots and the
                         count is 4. Every block that retires gives link 0 a shared credit
                         again, so one block runs while up to four are received or wait for
                         their seeds, and the link runs at 6 Mb/s.
links idle with a        Links 0 to 3 each hold one slot, waiting for seeds, and have the four
shared credit            shared credits. They send nothing more. Link 5 binds its own slot and
                         waits. At the second tick after the grants the four credits are
                         withdrawn, the four generations advance, the count falls to 0 and the
                         four links are sent in credit beats. The grant pass that follows gives
                         link 5 a credit. Links 0 to 3 are passed over until one of their slots
                         is freed, so the other three shared slots wait for a link that sends.
a link starting after    A link that holds no slot has kept its own credit all along, so it
a long idle              sends its first block at once, tagged with the generation of its last
                         credit beat.
first frame in flight    Link 2 holds a slot and a shared credit of generation 5, and sends
at a withdrawal          block 40 tagged 5 just before the second tick. If key_control has
                         classified the header as new, the withdrawal waits for the next tick and
                         the frame binds at its end beat. Otherwise the generation becomes 6, the
                         header finds no credit, or a new credit and a tag 5 that is not 6, and
                         the frame and its later frames are refused. The next credit frame shows
                         generation 6 and block 40 not acknowledged, so the sender sends block 40
                         again from its first frame, tagged 6, once its grant allows.
zeroization with twelve  The discard scan retires every bound block as zeroized (0x8A), every
links bound              credit is withdrawn and every link's generation advances by one. Credit
                         frames show credit 0 for every link until the clear. After the clear no
                         link holds a slot (a block under emission has ended by then), and each
                         gets its own credit under its new generation. The bound blocks had been acknowledged, so the sender does
                         not send them again and learns of the discard from their outcomes.
=======================  =========================================================================

Scheduling and emission
-----------------------

A block is ready when its key is complete and its seed is complete. Ready blocks are
started one at a time, the one that became ready first, and in the same clock the lower
key slot. A late seed holds only its own block. A job starts only when no job runs, no
emission is pending and the ingest register is empty. job_valid is raised only in a
clock where job_ready is high, so no request is ever left waiting when zeroization
comes.

At done_valid the seed slot is freed and, without a parity error, the block's emission is
requested on port B. emit_done retires the block as emitted. A parity error is also a
zeroization trigger, so the block is retired as zeroized (0x8A) when that zeroization
reaches key_control before done_valid, and as a parity discard (0x89) otherwise. It is
never emitted. No job starts while an emission is pending, so the output stage is not
written while the emitter reads it. A job that ends while the zeroize input is high
retires its block as zeroized and requests no emission.

Timeouts
--------

A timer tick comes every 2^23 clk_core clocks (93.2 ms at 90 MHz). A key slot ages while
it receives or waits for its seed, and a seed slot while its block is not ready, running
or emitting. A slot that reaches the timeout register's count (default 16) is discarded
at the next tick, between 1.49 s and 1.58 s after it began to wait. A key slot still
receiving is a frame timeout, a complete key a seed timeout, and a seed slot without a
key a descriptor timeout. A ready block does not age.

Block states
------------

==========  ==================================================  ============================
Key slot    Meaning                                             Left by
==========  ==================================================  ============================
free        not bound                                           first frame of a new block
receiving   frames arriving in offset order                     final frame, discard
complete    block CRC good, seed not yet complete               seed complete, discard
ready       key and seed complete                               job start, discard
running     job in pass_sequencer                               job done, discard
emitting    final key in the output stage                       emission done
==========  ==================================================  ============================

A seed slot is free, described (descriptor accepted), filling (described with some
words taken) or complete. It is freed when its block retires, when the job is done, or
when a descriptor without a key is discarded.

Report codes
------------

Every block that key_control has seen ends in exactly one outcome, reported to port A
and the host as (link, sequence, code). A descriptor discarded without its key is
reported with the outcome code plus 0x20, and the host may send it again.

======  ======  ======================  ============================================================
Code    Alone   Outcome                 Cause
======  ======  ======================  ============================================================
0x00            key accepted            block CRC and length good (not an end)
0x01            emitted                 the final key has left on port B
0x80            block CRC               the final frame's block CRC does not match
0x81            length                  n of a frame or of the descriptor differs, or the words
                                        do not end at ceil(n/32)
0x82            missing frame           a frame whose offset is not the next expected one
0x83            frame error             a frame of a bound block failed its frame check
0x84            frame timeout           the key slot is still receiving when it times out
0x85    0xA5    seed timeout            the seed is not complete when its slot times out
0x86    0xA6    seed CRC                the seed CRC does not match the descriptor's
0x87    0xA7    seed order              the last flag is not on the seed's last word
0x88    0xA8    seed abort              a seed_abort beat from the bridge (clk_usb reset)
0x89            parity                  an SRAM read of the block's job failed parity
0x8A    0xAA    zeroized                bound, ready, running or waiting at a zeroization, or
                                        a new block first seen while zeroized
0xB0            stale key               first frame of a block at or behind the last retired
0xB1            seed refused            seed word for a slot that does not hold its block, or a
                                        word out of order
======  ======  ======================  ============================================================

Zeroization
-----------

zeroize_control holds the zeroization request in clk_ref, which only the power-on reset
clears. The triggers are a lost receive clock on port A or B (once per loss), an SRAM
parity error, the host's zeroize command, a loss of lock of either PLL after both have
locked once, and a reset request for clk_core or clk_mem. The card also starts zeroized
after configuration, with the start-up cause (Start-up wipe below). A trigger while
zeroized only adds its cause to the status.

The sequence is:

1. zeroize rises one clk_ref clock after the trigger reaches clk_ref, and the timer
   starts.
2. key_control stops both data paths on the zeroize input, withdraws every credit,
   advances every link's generation, refuses descriptors, drops seed beats and acknowledges frames without binding. Its
   discard scan retires every bound key slot except one that is emitting, and discards
   every remaining seed slot. A running job is abandoned, and its done pulse is ignored.
3. Each SRAM controller wipes its device from the resume address, one word a clk_mem
   clock. From the moment zeroize reaches them until the clear, the controllers take
   every core command without executing it and answer each read that the sequencer
   still waits for with a zero word, also one that the wipe or a memory reset dropped.
   While clk_mem is in reset a controller's core port holds instead (not ready, no
   answer), and it takes commands and answers again once the reset's flush has ended.
   The abandoned job therefore drains without waiting for the wipe, and no command that
   the sequencer held back reaches an SRAM after it.
4. A block whose emission has started finishes, or is retired as zeroized when its
   emit_done has not come 2^18 clk_core clocks (2.9 ms) into the zeroization. When no
   emission, job or done pulse is pending, key_control clears the output stage and then
   reports discard done. A clk_core reset leaves key_control without the emission's
   state while port B goes on reading the output stage, so the clear also waits for port
   B's busy level (emitter_busy). The block leaves whole with its true key but is not
   reported, and it can be emitted a second time, identical, once it is offered again
   under the new epoch.
5. The card stays zeroized, with its credits withheld, until the host clears it. The
   clear is accepted only after both wipes are done and key_control has reported discard
   done, and only while clk_mem runs from mem_pll (mem_locked high and ZEROIZE_STATUS bit
   13 clear, Lost memory clock below). After the clear every link gets its credit again. When start-up is the only
   cause, the card clears itself at that point.

Every on-chip store that key, transform or final-key data passes through is cleared in
the same time (Key data on chip below).

A receive clock is lost when bit 3 of a free-running counter on that clock does not
change for 256 clk_ref clocks (10.24 us). The bit changes every 8 RXC edges, every 3.2 us
at the slowest RXC of 2.5 MHz. A monitor arms at its clock's first edge, so a port that
never came up is no trigger, and it holds the receive domain in reset while the clock is
lost.

Start-up wipe
~~~~~~~~~~~~~

The SRAMs keep their contents through a reconfiguration of the FPGA, so the card wipes
both before it grants a credit or accepts a key. zeroize_control leaves the power-on
reset with zeroize high and the start-up cause (status bit 12) set, and its 50 ms timer
starts at the release of reset_ref. The wipes start on the internal oscillator while
mem_pll locks (Lost memory clock below), continue on mem_pll after the switch that follows
its lock, and resume across memory resets and losses of lock as usual. key_control and pass_sequencer see zeroize from the end of
their own reset and run their discard scan, output stage clear, engine clear and scrub.

Meanwhile the host sees the following:

* Register accesses work. ZEROIZE_STATUS (STATUS at 0x1004) reads zeroized (bit 9) with
  the start-up cause (bit 12), and each wipe-done bit (6 and 7) as its SRAM finishes.
* Descriptors are rejected with 0x94 (zeroized), and seed chunks are refused.
* Key frames on port A are passed to key_control as header and end beats without their
  words, so a first frame is acknowledged and its block retired as zeroized, as in any
  zeroization.
* Credit frames on port A show every link with credit 0.

When both wipes are done and key_control reports discard done, and start-up is the only
cause, zeroize_control clears zeroize, the causes and the timer by itself in the next
clk_ref clock, and every link gets its credit. A trigger that comes during the start-up
wipe adds its cause, and the card then stays zeroized until the host clears it, as after
any other trigger. A loss of lock after both PLLs have locked once, and a memory or core
reset request, are such triggers, so a start-up wipe that resumes after an outage ends
with the card zeroized. The first lock of the PLLs after configuration is no trigger. A
start-up wipe not done 50 ms after the release of reset_ref is
reported as a zeroization failure (bit 8), and the card stays zeroized.

The start-up request is the register ``start_request`` of zeroize_control
(``card_top.zeroization.start_request``). It is set by configuration, read during the
power-on reset, and cleared in the first clk_ref clock after reset_ref falls. A
testbench that does not test the start-up wipe forces this register to 0 from time zero
(plusarg ``+skip_start_wipe``). The card then leaves the power-on reset not zeroized,
with no cause set, as it did before the start-up wipe. No other signal is forced.

Lost memory clock
~~~~~~~~~~~~~~~~~

A zeroization does not depend on mem_pll. While zeroize is high and mem_locked is low,
clk_mem runs from the device's internal oscillator, between 87.8 and 118.8 MHz on the
assumed tolerance (Clocks and resets, section Memory clock fallback). Each switch of
clk_mem's source holds the memory domain in reset for 1.28 us, which restarts both wipes
behind their checkpoints and clears port B and the SRAM controllers as after any memory
reset. The wipes, port B's word buffer clear and the SRAM controllers' clears then run on
the oscillator, and ZEROIZE_STATUS shows bit 13 (memory clock on oscillator) from the
start of the switch to the oscillator to the end of the switch back. A zeroization whose
wipes and clears finish on the oscillator is no failure.

When mem_pll has been locked for 10.24 us again, clk_mem is switched back, with one more
memory reset and a restart of any wipe that is still running. Within one zeroization this
return happens once before both wipes are done; after a second loss of lock the wipes
finish on the oscillator (Clocks and resets, section Memory clock fallback). The card stays zeroized and
refuses the host's clear, and a start-up wipe does not clear itself, while bit 13 is set
or mem_locked is low, so the card never leaves zeroization on the oscillator. The first
loss of lock after both PLLs have locked once is a trigger in itself (cause bit 4).

The card cannot finish a zeroization without clk_ref, which runs the select, the PLLs and
zeroize_control, nor when the oscillator does not run or the clock select does not switch
as assumed. A stopped clk_ref is reported as a reference stall, the others as a
zeroization failure 50 ms after the first trigger, with the wipe-done bit of each SRAM that
was not finished clear. The operator must then remove power from the card, which is the
only way that the SRAMs and the clk_mem stores (port B's word buffer, the SRAM controllers'
write buffer, write pipeline and response skid) lose their contents, and must treat every
block that was bound or in transmission when the trigger came as exposed to the card's
hardware (not to any port: the card sends no key while zeroized, and no register reads a
key store).

Port A receive path
~~~~~~~~~~~~~~~~~~~

Key words cross from clk_rx_a to clk_core through the 16-entry crossing of key_frame_rx
(``key_receiver.crossing``), which is written only on clk_rx_a. A RAM there could not be
cleared once the receive clock has stopped, so this crossing is built with
``CLEARABLE`` and keeps its words in flip-flops. zeroize_ref clears them asynchronously,
through a reset synchronizer on clk_rx_a inside the crossing, so every word is zero as
soon as zeroize rises, whether clk_rx_a runs or not. The clear is released about six
clk_rx_a edges later, once zeroize has reached clk_rx_a and stopped the payload words, so
that the header and end entries of frames received while zeroized reach key_control and
no key word enters the crossing until zeroize falls. After each end entry written while
zeroized, sixteen zero words overwrite the whole crossing (Key ports, section Port A
receive). A frame that the clear cut never reaches key_control.

The frame buffer and the beat registers on clk_core are cleared by key_frame_rx when
zeroize reaches clk_core (Key ports, section Port A receive). In the receive domain the
parser clears its word assembly register and its running frame check sequence at the end
of every frame, so that a frame cut short while clk_rx_a keeps running leaves no payload
bits behind. A lost clk_rx_a holds the receive domain in reset, which clears the parser
asynchronously.

Key data on chip
~~~~~~~~~~~~~~~~

The table lists every flip-flop group, LUT RAM and block RAM that key, seed, transform or
final-key data passes through, as found by reading the RTL of every unit on the path from
port A to the SRAMs and on to port B. Each row gives the store's name in the store list,
its instance in card_top, the clock that writes it, how a zeroization clears it and when
the clear has ended, counted from the trigger reaching zeroize_control (T). clk_core
comes from its PLL and runs during a wipe, and clk_mem comes from mem_pll or, when that
has lost its lock, from the internal oscillator, while clk_rx_a, clk_rx_b and clk_usb come
from outside and can stop. The test column names the test that reads the store back as
zero after a zeroization and fails with the clear removed.

A clear interrupted by a clk_core or clk_mem reset, by a loss of lock or by a switch of
clk_mem's source, starts again when the domain's reset ends, because each clear below runs while zeroize is high or
while the wipe engine holds the device, and neither ends before the wipes are done. A
domain held in reset beyond the 50 ms limit also holds its wipe, so it is reported as a
zeroization failure.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 28 20

   * - Store
     - Instance (in card_top)
     - Clock
     - Cleared by
     - Clear ends (test)
   * - both SRAMs
     - external devices
     - clk_mem
     - wipe engines, one word a clock
     - T + 33.6 ms, resumed after an outage (unit-zeroize)
   * - port_a_word_assembly
     - key_receiver.word_shift (32 bits)
     - clk_rx_a
     - end of every frame, and the receive reset when clk_rx_a is lost
     - end of the frame in progress, or T + 10.5 us (top-zeroize-stores)
   * - port_a_crossing_words, port_a_crossing_stage
     - key_receiver.crossing.clearable.storage (16 x 34), .staged_data
     - clk_rx_a
     - asynchronous clear from zeroize, then no payload word written while zeroize is high
     - T + one clk_ref clock, also without clk_rx_a (unit-cdc)
   * - port_a_crossing_read
     - key_receiver.crossing.read_data
     - clk_core
     - reads the cleared storage every clock
     - T + 0.1 us (top-zeroize-stores)
   * - port_a_frame_buffer
     - key_receiver.memory (1,024 x 32, EBR)
     - clk_core
     - walk of 1,024 addresses by key_frame_rx when zeroize reaches clk_core
     - T + 11.5 us (top-zeroize-stores)
   * - port_a_fetch_register, port_a_beat_queue_head, port_a_beat_queue_tail
     - key_receiver.fetch_data, .queue_head, .queue_tail
     - clk_core
     - key_frame_rx, with the last clear cycle reading a cleared word
     - T + 11.5 us (top-zeroize-stores)
   * - control_slice_word, control_ingest_word, control_seed_hold, control_seed_crc_base,
       control_seed_crc_hold, control_seed_crc_done, control_end_crc
     - control.slice_word, .ingest_data, .hold_data, .hold_crc_base, .hold_crc, .d_crc,
       .end_crc
     - clk_core
     - reset while zeroize is high (the frame CRC to its initial value)
     - T + 0.1 us (top-zeroize-stores)
   * - control_key_crc_table, control_seed_crc_table
     - control.key_crc, control.seed_crc (16 x 32 each, LUT RAM)
     - clk_core
     - walk of the 16 slots, one a clock, repeated while zeroize is high
     - T + 0.3 us (top-zeroize-stores)
   * - sequencer_corner_turn, sequencer_unpack_even, sequencer_unpack_odd,
       sequencer_unpack_queue, sequencer_primary_words, sequencer_multiplicand,
       sequencer_write_queue, sequencer_arbiter_slots, sequencer_arbiter_response,
       sequencer_drain_feed_head, sequencer_drain_feed_spare
     - sequencer.corner_turn, .unpack, .primary, .multiplicand, .device[0..1].arbiter,
       .drain_feed
     - clk_core
     - scrub of pass_sequencer (Pass sequencer, section Abort, parity errors and
       zeroization)
     - T + 0.43 ms, later only while a clk_mem reset holds the abandoned job's reads
       (unit-sequencer)
   * - engine_bank_rows, engine_bank_read, engine_fill_data, engine_drain_word,
       engine_out_data, engine_out_queue, engine_drain_groups, engine_drain_partners,
       lane_sum_pipe, lane_multiplier_input, drain_results
     - engine.buffers[0..2] (48 banks of 512 x 25), engine lanes[0..7], drain.results
     - clk_core
     - engine clear of pass_sequencer, 12,288 zero beats, also when no job ran
     - as the sequencer (unit-sequencer)
   * - output_stage_rows, output_stage_input
     - final_key_store.banks[0..63].memory (16K x 1 each), final_key_store.data
     - clk_core
     - key_control's clear through the write port, 2^14 clocks, after any emission
     - T + 1.3 ms, or T + 3.1 ms after a cut emission (unit-sequencer)
   * - output_stage_read, output_stage_byte
     - final_key_store.read_bit, .data_bit
     - clk_mem
     - reset while the output stage clear runs and while clk_mem is in reset
     - with the output stage rows (top-zeroize-stores)
   * - port_b_word_buffer, port_b_buffer_read
     - key_sender.emitter.word_memory (512 x 32), .memory_out
     - clk_mem
     - walk of 512 addresses after every block, and after every clk_mem reset
     - T + 1.1 ms, or 4.1 us after a clk_mem reset ends (top-zeroize-stores,
       top-reset-mem)
   * - port_b_head_word, port_b_pack_shift, port_b_previous_word, port_b_funnel_word,
       port_b_masked_word, port_b_crc_shift
     - key_sender.emitter
     - clk_mem
     - reset after every block and by the clk_mem reset
     - T + 1.1 ms (top-zeroize-stores)
   * - port_b_serializer_word, port_b_serializer_crc, port_b_serializer_byte,
       port_b_gmii_byte, port_b_rgmii_byte
     - key_sender.serializer, port_b_phy_tx.data
     - clk_mem
     - shifted out by the end of every frame, and the clk_mem reset
     - T + 1.1 ms (top-zeroize-stores)
   * - sram_command_fifo, sram_command_read
     - sram0, sram1: port.command_fifo.memory (16 x 56, LUT RAM), .read_data
     - clk_core, clk_mem
     - walk of the 16 entries on clk_core while zeroized, and zero filler entries; the
       read register is reset by zeroize
     - T + 0.4 us, also with clk_mem stopped (unit-sram)
   * - sram_incoming, sram_queue
     - port.incoming, port.queue_command (4 x 56)
     - clk_mem
     - the first filler entry, and their reset inputs while the wipe engine holds the device
     - wipe start, T + 2 us (unit-sram)
   * - sram_write_buffer, sram_buffer_read, sram_write_stage, sram_write_word, sram_dq_output
     - port.buffer_data (64 x 32, EBR), port.buffer_address (64 x 22, addresses), the
       write data pipeline, pins.dq[0..35].pin.data_register
     - clk_mem
     - walk of the 64 entries, one a clock, while the wipe engine holds the device, the
       pipeline follows
     - wipe start + 0.6 us (unit-sram)
   * - sram_dq_capture
     - pins.dq[0..35].pin.capture_register
     - clk_mem
     - capture the zero words that the wipe drives on the bus, and no read follows
     - wipe start + 0.1 us (unit-sram)
   * - sram_response_skid
     - port.skid (8 x 33)
     - clk_mem
     - walk of the idle slots while zeroized
     - T + 1 us, or 1 us after a reset's flush (unit-sram)
   * - sram_response_fifo, sram_response_stage, sram_response_read
     - port.response_fifo.clearable.storage (16 x 34, flip-flops), .staged_data, .read_data
     - clk_mem, clk_core
     - reset by zeroize, also with clk_mem stopped, and zero filler entries
     - T + 0.1 us, also with clk_mem stopped (unit-sram)
   * - USB command crossing, packet buffer
     - host_bridge (16 x 36, 2,048 words)
     - clk_usb, clk_core
     - not cleared, they hold seeds and commands, which are not key
     - none

Registers that hold addresses, lengths, sequences, counts or twiddles (powers of w) are
not listed, because they do not depend on key or seed data. The frame CRC of key_control
and the frame check sequences return to their initial value 0xFFFFFFFF, and a Montgomery
multiplier that has multiplied zero holds p in its last stage, so these are left out of
the store list as well. The reset and filler clears of the SRAM controllers are given in
SRAM controller, section Zeroization.

The store list ``tests/cases/zeroize/stores.txt`` is the input of the top-level scenario
top-zeroize-stores, which reads every store back by hierarchical reference. Each line
holds the store's name, its path below card_top, the number of low bits of each word that
must be zero, and the depth: 0 for a register or packed vector read once, d for an array
read at indices 0 to d - 1. ``{a..b}`` in a path stands for each index from a to b, and
``#`` starts a comment. The stores are read after ZEROIZE_STATUS shows both wipes done and
discard done (bits 6, 7 and 11) and STATUS bit 16 shows the sequencer scrubbed, with no
frame being received on port A, and before the host clears the card. Every word must
then read as zero.

Wipe handshake and resume
~~~~~~~~~~~~~~~~~~~~~~~~~

For each device zeroize_control raises wipe_request with the resume address while the
memory domain runs and the wipe engine is idle, and drops it when the engine reports
done. The engine reports its progress in words written, every 4,096 words, and
zeroize_control keeps the last report as a checkpoint four clk_ref clocks after its
toggle.

When mem_locked falls, a memory reset is requested, or the engine stops without done,
the wipe is restarted from 8,192 words before the checkpoint. The words written since
the clock went bad lie above the progress at that moment, and the checkpoint is never
ahead of the progress. The margin therefore covers them when the loss is seen within
8,192 clk_mem clocks (65.5 us) of the first write on a bad clock. This is assumed of the
PLL's lock detector and is not taken from a datasheet. Each interruption repeats at most
8,192 + 4,096 words (98.3 us) besides the outage.

Time budget
~~~~~~~~~~~

==========================================  =============  =========================================
Part                                        Time           Note
==========================================  =============  =========================================
lost receive clock seen                     10.5 us        window and synchronizers
other triggers to zeroize                   40 ns          one clk_ref clock
port A crossing cleared                     at zeroize     asynchronous, also without clk_rx_a
discard scan in key_control                 about 2 us     32 slots, 200 clk_core clocks
wipe of 2^22 words at 125 MHz               33.55 ms       both devices in parallel
each interruption                           98 us          repeated words, besides the outage
emission of a block already started         1.1 ms         in parallel with the wipe
wait for an emission cut by clk_mem         2.9 ms         in parallel with the wipe
output stage clear                          0.18 ms        in parallel with the wipe
uninterrupted total                         33.6 ms        limit 50 ms
==========================================  =============  =========================================

When mem_pll is dead at the trigger, the wipe runs on the oscillator from its start. The
slowest assumed oscillator (87.83 MHz, 310 MHz / 3 less 15 %) sets the worst case:

==========================================  =============  =========================================
Part                                        Time           Note
==========================================  =============  =========================================
trigger to zeroize                          40 ns          one clk_ref clock
switch to the oscillator                    1.28 us        32 clk_ref clocks, domain in reset
domain release and wipe start               0.2 us         synchronizers, handshake, settle
wipe of 2^22 words at 87.83 MHz             47.75 ms       both devices in parallel
total                                       47.75 ms       limit 50 ms, 2.25 ms to spare
==========================================  =============  =========================================

When mem_pll is lost during a wipe, the time of the loss of lock counts against the limit
as well. The worst case is a loss just after the trigger: up to 65.5 us of writes on a bad
clock before the loss is seen (the figure assumed of the lock detector above), the switch,
and the whole wipe plus 12,288 repeated words at 87.83 MHz, 47.96 ms in all. Each further
return and loss of mem_pll during the same wipe adds two switches, the 10.24 us settle,
up to 12,288 repeated words on each clock and the time to see the loss, about 0.32 ms,
so six of them still fit within the limit and a seventh can overrun it, which is reported
as a zeroization failure.

The timer counts clk_ref clocks from the first trigger, and for the start-up wipe from the
release of the power-on reset, so the PLLs' lock time counts against the 50 ms. A wipe that is not done, or a
discard not reported, 1,250,000 clk_ref clocks (50 ms) after the first trigger is
reported as a zeroization failure. A timer on clk_ref cannot count a stop of clk_ref
itself, so a watch on an independent clock (clk_watch, clk_usb on the card) reports a
reference stall when clk_ref shows no edge for 60,000 of its clocks (1 ms) during a
zeroization. The stall is shown at once on reference_stall and becomes a failure when
clk_ref returns.

A memory PLL that does not lock again no longer stops the wipe, which finishes on the
oscillator (Lost memory clock above). The card then stays zeroized, with bit 13 of
ZEROIZE_STATUS set, and refuses the host's clear until mem_pll locks again.

Resets of one domain
--------------------

=========  ======================================================================================
Domain     Effect on blocks
=========  ======================================================================================
clk_ref    power-on only
clk_mem    trigger through mem_locked or the reset request. A wipe in progress resumes behind
           its checkpoint. Each switch of clk_mem's source is such a reset. A block being emitted is cut. Its emit_done never comes, so
           key_control retires it as zeroized after 2^18 clk_core clocks (2.9 ms), and the
           appliance discards the partial block by its block CRC. Port B's word buffer is
           cleared in the 512 clk_mem clocks after the reset
clk_core   trigger through core_locked or the reset request. key_control starts again with empty
           tables, its per-link sequences and counters cleared, after a 16-clock
           initialization in which no port accepts a transfer, and the epoch goes up by one.
           Key frames of blocks started before the reset are then dropped (other epoch)
clk_rx_a   frames lost, so their blocks end as missing frame or frame timeout
clk_rx_b   no block affected
clk_usb    the bridge sends a seed_abort beat for each reservation, so each described or
           filling seed ends as seed abort or descriptor abort
=========  ======================================================================================

Protocol models
---------------

The protocol was model-checked in Murphi before key_control's RTL was written, with the
apt package rumur. The pipeline model was later brought in line with the RTL's seed hold
register, which found P5 below, and with the key frame input register. The message model
was brought up to the cumulative credits and the start-up wipe, which found M4 to M6,
and later to port B's emitter, which finishes a block across a clk_core reset (M5).
Both were then given the grant policy for more links than shared key slots (own and
shared credits, withdrawal, generation and tag), which found M7 and M8.
``make model`` builds each model with rumur
(``--deadlock-detection off --threads 2 --pack-state off --scalarset-schedules off``),
compiles the verifier with ``gcc -O2 -mcx16``, runs it with a 300 s limit and passes only
when it ends with no error. ``make model-planted`` builds copies with a known fault and
passes only when each is caught. Neither runs in CI.

The message model (``formal/murphi/key_messages.m``) has port A's sender, the host and
the bridge, and key_control's tables, credits and zeroization. A message is taken in the
step that sends it, and key_control's own events (timeouts, job and emission ends,
zeroization, the clear) interleave freely. A message that its state does not expect is an
error. Slots and links are scalarsets.

The card's credit frame carries for each link its word pair (grant, set bit, credit bit,
generation, epoch), formed from key_control's acknowledged sequence, credit and
generation when the frame is sent. The sender keeps the newest frame that it has
received, ignores one of an older epoch (M6) or, within an epoch, of an older
generation, and starts a block only as the sender rule allows. When it takes a newer
generation it stops the block under way unless the frame shows it acknowledged, and
sends again every block that it started in the epoch and that the frame does not show
acknowledged (M8). Every frame of a block carries the generation under which its first
frame was sent. It numbers its blocks consecutively. A lost frame leaves the sender on an older one. One frame in a run can be
held back and then arrive late, any number of times, or never. Port A carries each
outcome to the sender, and a report can be lost. After configuration the card is zeroized
with the start-up cause and grants no credit. It clears itself when both wipes are done
and start-up is the only cause, and a trigger during the start-up wipe leaves the clear
to the host. A clk_core reset initializes key_control and pass_sequencer, raises the
epoch and zeroizes the card. Bound blocks and unsent reports are lost. Once the sender
sees the new epoch it sends again, in order, every block that it started and has no
report of, and the host describes again every block of which it has no outcome. A key
frame carries the epoch of the credit frame under which its block was started, and
key_control drops a frame of another epoch without acknowledging it (M4), as the RTL does
with the epoch byte. The model compares whole epochs, with no wrap.

The card gives a link that holds no key slot its own credit at once. After each event
it offers a shared credit to each link that holds a key slot and no credit, while the
shared slots bound and the shared credits given are fewer than the shared slots (key
slots minus links), the link granted last coming last. With two links that is the
card's round-robin order. A timer tick can come at any time while a shared credit
stands. The first tick after a shared credit was given marks it, and the second
withdraws it if it is still unused: the credit falls to 0 and the link's generation goes
up by one. A zeroization withdraws every credit and raises every generation. A first
frame binds a slot only when the link has a credit and the frame's tag equals the link's
generation, and is refused otherwise. The zeroized row of the header table comes before
this check, so a first frame of an older generation that arrives while the card is
zeroized retires its block as zeroized. One first frame in a run can be held on its way
through port A while credit frames, ticks and the card's other events go on, so that a
withdrawal meets it in flight. The model compares whole generations. A run has at most
two withdrawals and one zeroization, so no generation wraps, and the 7-bit tag of the
RTL names the generation exactly until a link has had 128 withdrawals with a frame in
flight, which at two ticks each takes at least 11.9 s.

Port B's emitter is apart from key_control, as it is in clk_mem. It takes a requested
block whatever the zeroize level, and a clk_core reset neither stops it nor takes back a
block that it has taken, while a request that it has not taken is flushed. The output
stage holds a block's final key from its job's end until its emission ends. It is
cleared once a zeroization has discarded the tables, no job runs, no emission is
requested or awaits its report, and port B is idle (emitter_busy), and the clear of the
zeroized state waits for it. A block that port B ends after a clk_core reset, or that
ended just before it and was not reported, has no outcome, so the sender sends it again
under the new epoch, the host describes it again with the same seed, and it is emitted a
second time (M5).

The pipeline model (``formal/murphi/key_pipeline.m``) follows key_control clock by clock
with the engine's scans, the data paths, the seed hold register, the key frame input
register and the ingest register, and only the stalls and bypasses listed under Design.
kf_ready is formed from the three registered enables and the kind on offer, a header is
taken in the engine's last header step, an end beat at step 0 of the end event, and the
engine starts an event on the beat on offer, the register's when it is full.
pass_sequencer's ingest_ready and key_frame_rx's next beat are inputs of each clock. It
has two links with one block each, one data word a frame, two seed words, two key slots
and two seed slots. The SRAM holds for each slot word the block that last wrote it.

Its credit configuration (``CREDITS``) adds the link table's credit, credit age and
generation, the shared count register, the grant event and the tick's credit steps. The
grant event looks at one link a clock, from the link after the one granted last, and
each decision reads the register as the one before left it. The tick takes one step a
link after its slot steps, and skips the withdrawal of a link whose first frame is
between its header and its end beat and classified as new. That credit stays marked
and is withdrawn at the next tick if the frame does not bind. The header compares the
frame's tag with the link's generation, and the end beat of a new block uses the
credit, so the count register holds the frame's credit until its slot is bound. The
sender takes the card's credit state (credit, generation, blocks acknowledged) any
number of clocks late, a state overtaken by a later one being lost. It starts the block
after the last one acknowledged when its view shows a credit, tags the frame with the
view's generation, and sends the block again when a newer generation does not show it
acknowledged. This configuration has two links, three key slots (one shared), two seed
slots, two blocks on link 0 and one on link 1, one seed word, one withdrawal, no host and
no zeroization. Its slots time out from the third tick on, and ticks go on after that.

Both check ownership (a block holds at most one key slot and one seed slot, pairs agree,
no slot is freed twice), data (a job starts only on a key and seed written by its own
block and not wiped, which is review finding R1), order (one outcome per block in an epoch, an
emission only of a block whose key and seed the host completed and that has no outcome,
no block emitted twice except as below, and in the pipeline model the ready-first start
order), credits and reservations (a first frame sent by the sender rule is never
refused except by its tag, and then its tag is older than its link's generation, credits
never exceed free slots, the shared slots bound and the shared credits given never
exceed the shared slots, every link keeps its own slot, no credit while zeroized) and
deadlock as a liveness property (from every state a state is reachable where every slot
is free and every block has been sent, which covers review finding R3). In the message
model that state also has an outcome, of the epoch or an earlier one, for every block
that the sender started, so a block refused by its tag must be sent again, and a frame is
discarded as missing only after a frame was lost. In its credit configuration the
pipeline model checks that the shared count register equals the count formed from the
slot and link tables, that a first frame binds only with a credit of the generation it
was sent under (so no withdrawal comes between its header and its end beat), that a
link without a slot or a credit has a grant pending, and that every block retires.
The pipeline model also checks the input register: a header never waits in it, no beat
is taken while it is full, the end beat is on offer when the engine takes it, and no key
word stays in it while zeroized or reaches the ingest register after its clear.

Cover properties make the runs with withdrawals fail unless a first frame is refused by
its tag, and the pipeline's unless a withdrawal is held back by a first frame.

The message model also checks port B. A block is emitted a second time only after a
clk_core reset that came between its first emission and its report. Every copy is read
whole from an output stage that holds the final key of its own block, computed from the
key and seed of that block, so two copies are identical. A block begun on port B is never
cut. Two cover properties make the runs with a clk_core reset fail unless an emission
outlives the reset and a block is then emitted a second time.

==========================  ==================================================  ==========  =====
Run (``make model``)        Configuration                                       States      Time
==========================  ==================================================  ==========  =====
messages_faults             one fault, no zeroization, no late frame            1,026,624   162 s
messages_zeroize            one zeroization, no fault, no late frame            1,477,112   176 s
messages_one_block          one block a link, one fault, one zeroization, one   886,777     83 s
                            late frame
messages_epoch_faults       one link, two key and two seed slots, one           833,884     35 s
                            clk_core reset, one fault, one late frame
messages_epoch_zeroize      as above with one zeroization instead of the fault  2,478,332   96 s
pipeline_tick               one timer tick, no zeroization                      1,112,630   47 s
pipeline_zeroize            one zeroization, no tick                            1,797,285   57 s
messages_withdraw_late      one withdrawal, one held first frame, one late      207,522     23 s
                            frame, no host, no fault, no zeroization
messages_withdraw_zeroize   one withdrawal, one held first frame, one           112,172     9 s
                            zeroization, no host, no fault, no late frame
messages_withdraw_faults    one withdrawal, one held first frame, one fault,    50,676      6 s
                            no host, no zeroization, no late frame
messages_withdraw_twice     two withdrawals, one held first frame, one          387,693     36 s
                            zeroization, no host, no fault, no late frame
pipeline_credit             the credit configuration, no zeroization            850,819     52 s
messages_timeout_faults     as messages_faults, with blocks of one frame and    1,195,913   203 s
                            the sender's time-out
messages_timeout_one_block  as messages_one_block, with blocks of one frame     1,162,702   146 s
                            and the sender's time-out
messages_timeout_withdraw   as messages_withdraw_faults, with blocks of one     499,397     59 s
                            frame and the sender's time-out
messages_timeout_epoch      as messages_epoch_faults, with blocks of one frame  1,526,389   88 s
                            and the sender's time-out
==========================  ==================================================  ==========  =====

The faults are one of a lost frame, a bad block CRC, a descriptor of the wrong length, a
clk_usb reset and a parity error (in the runs without a host, a lost frame or a bad
block CRC). States and times are the verifiers' own figures from one ``make model`` run
(17 min 21 s of wall time in all, builds included, with the machine's 15 cores at a load
average of 11 to 13 from other runs). The generation made the runs with a zeroization
about twice as large as before (messages_zeroize had 764,768 states in 82 s), because a
sender still on a credit frame from before the zeroization now has its first frame
refused by its tag and sends the block again. messages_zeroize is the longest run and
has the least margin to the 300 s limit.

The sender's time-out (Sender rule, Sender time-out) is in the four runs whose names
begin with messages_timeout, which have blocks of one frame (``SENDER_TIMEOUT`` 1, ``FRAMES`` 1),
because a lost frame of a longer block is followed by one that retires the block. The
time-out sends a block again once no copy of the link is under way, whenever the newest
credit frame that the sender has taken does not show the block acknowledged. Credit
frames can be lost for the whole time-out, so it may come in any step, also after the
card has bound or retired the block. A copy then meets the extra or the stale row, and
the checks that no block is bound or emitted twice and that a stale report concerns a
retired block hold. With ``SENDER_TIMEOUT`` 0 the run of messages_timeout_faults fails
its liveness property (``make model-planted-sender-timeout``, 262,190 states in 43 s):
link 0's one-frame block is lost under its own credit and never sent again, which is R57.
The four runs with the time-out and the planted run were made one after the other with
the make targets' commands (two threads, 300 s limit) on the loaded machine, not in a
whole ``make model`` run. messages_timeout_withdraw has about ten times the states of
messages_withdraw_faults (50,676), because the sender may send a block again in every
state in which its credit frames lag the card.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

With two blocks a link, a zeroization and a late frame the message model took more than
four million states and did not end within five minutes, and with the late frame alone
more than 1.9 million states in 280 s, so a fault, a zeroization and a late frame meet
only with one block a link. Within one epoch a late frame of an older generation is
ignored, and one of the same generation only takes the sender back to a grant that is
not above the newest one's, which the sender's lost frames already cover. The clk_core reset
runs with one link, two key slots and two seed slots, and with a fault or a zeroization
besides, because with both it took 5.35 million states (246 s). Reports to the sender are
lost only in these runs, since the sender acts on reports only at a new epoch. Frames
with a bad frame check are left out because port A delivers only good frames. Lost
descriptor results, the wrap of sequences and of the epoch, and more than one clk_core
reset are left out.

The runs with withdrawals have no host, so their blocks end only by timeouts, faults
and zeroizations. With the host, one withdrawal and a held first frame the message model
took more than 2.7 million states in 300 s without ending. Descriptors, seeds, jobs and
emissions therefore meet a generation change only at a zeroization. A withdrawal meets
a late credit frame only in a run with one withdrawal and no zeroization, and two
withdrawals run without a late frame, which keeps each run short. With three
links, four key slots and two blocks a link the withdrawal run took more than 2.4
million states in 300 s, so the round-robin order among more than two waiting links is
not checked. Only a first frame can be held on port A, one in a run, and the withdrawal
runs have no clk_core reset, so a withdrawal never meets a new epoch. The initialization's
own zeroization does not raise the generations in the model, because after an
initialization the sender takes the new epoch's frames as new whatever their
generation. Tags that repeat after 128 withdrawals and the wrap of the 14-bit
generation are left out. An own credit is given again in the step that would withdraw
it, so the models do not check that an own credit is never withdrawn outside a
zeroization (a tick that also withdraws own credits was not caught).

The sender's time-out is checked only with blocks of one frame. With two frames a copy
of a block whose key is complete sends its later frame to a complete slot, which the
message model takes as an error (a frame after the final frame) where the RTL counts an
extra frame, and the runs with the time-out and two frames were not made. The pipeline
model has no lost frame, so its sender has no time-out.

The pipeline model's credit configuration has no host, no zeroization, no fault and one
frame a block, so the grant event, the tick's credit steps and the tag check meet
neither the seed path's stalls nor the zeroization's scan. Its sender sees the card's
credit state in order, and reordered credit frames are left to the message model. The
other pipeline configurations have no credits.

Two blocks a link cannot place a reported block between two blocks that are sent again
after a new epoch, so this case is not checked. The grant is the acknowledged sequence
plus the credit, so after the first block sent again it never reaches a block beyond such
a gap, and a sender that keeps the rule stops there until the next epoch.

Port B is checked for a second emission only in the runs with a clk_core reset, because
marking every emitted block in the others took 28% more states (a run of the
messages_zeroize configuration with the mark, 979,600 states against 764,768). Without a reset, one outcome per block and no
emission of a block that has an outcome still hold. Two copies are identical as far as
the model's data go: a slot holds its own block's key or seed or is wiped, and the host
describes a block again with the same seed. A host that sends another seed is outside
the model. Port B takes a request and ends a block in one step each. A request that it
takes in the first clk_mem clocks of the reset's flush handshake is covered by the same
request taken just before the reset. key_control drops port B's done at once when it has
no emission, so a done from before a clk_core reset that arrives after a later emission
has started is not modelled. In the RTL it arrives about 4.2 us (514 clk_mem clocks and
the crossing) after emitter_busy falls, and a later emission needs the clear of the
zeroized state, which waits for the wipe (33.6 ms from the first trigger), while an
emission that outlives a reset started at most a few clocks after the first trigger and
lasts at most 1.1 ms. A clk_mem reset that cuts an emission under way is left out. Only a
request lost in one is modelled (emission skipped), and its block is retired as
zeroized. The model's output stage holds no block's key once that block's emission has
ended, while the RTL's keeps it until the next job or clear.

The pipeline model has no faults (no abort beat and no bad frame), because with one fault
and the tick it took more than five million states and did not end within five minutes.
The tick and the zeroization are in separate runs, because together they took more than
24 million states and did not end within ten minutes. The model has one frame a block, so
the drop of a frame context by a freed slot is not reached (the directed test
frame_in_progress covers it, and fails with the drop removed), and a header after a lost
end beat, which the RTL closes as a failed frame, does not arise. It has no report
queue and no clk_core reset, its link tables hold only the credits of the credit
configuration, and port B is only its emit_done input. It takes the seed CRC stage as
part of the check clock. Its
engine takes fewer clocks than the RTL's (a header three instead of 20, an end beat four
instead of 23, a retirement one instead of four, a tick step one instead of two), so in
the RTL the data paths have longer windows in which they may still write a slot that is
being freed. Such a word lands in a free slot and is overwritten by the slot's next owner
before any job reads it, which the model shows for the windows it has but not for the
longer ones.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

==  ==================================================  ============================================  ==========================
Id  Counterexample                                      Decision                                      Test (unit-key-control)
==  ==================================================  ============================================  ==========================
M1  Block 1's descriptor timed out before block 0's     A seed slot discarded without a key is a      stale_after_discard
    key arrived. The timeout raised the last retired    descriptor discard (outcome plus 0x20) and
    sequence, and block 0, never retired, was rejected  does not raise the last retired sequence.
    as stale.
M2  A descriptor's seed slot timed out and was          The engine hands over the result before any   model_counterexamples
    reported before its accepted result reached the     other event, and the bridge keeps the order.  (held result)
    host.
M3  Without the stale rule a descriptor after its       The stale rule stays, with the exception for  stale_after_discard,
    block's discard took a slot and ended the block a   a bound key (blocks 10 and 11).               late_seed
    second time.
P1  First design: the engine checked a seed word        No seed context. The seed path reads and      model_counterexamples
    against the slot table while the data path held     writes the slot's next word and CRC in the    (interleaved seeds)
    the live count in a seed run context.               clock that takes a word.
P2  First design: the data path and the engine both     One check decides between them.               model_counterexamples
    took word 0 of a seed in one clock.                                                               (interleaved seeds)
P3  A job started while zeroize was high, after the     A job starts only while zeroize is low.       model_counterexamples
    SRAM had dropped the block's last seed word.                                                      (zeroize with the last
                                                                                                      seed word waiting)
P4  First design: a seed context replaced by a refused  As P1.                                        model_counterexamples
    run was not written back.                                                                         (interleaved seeds)
P5  With the hold register, a word left from a timed-   A word out of order is refused, not a         model_counterexamples
    out descriptor met the same block's new descriptor  discard.                                      (word left from a timed-
    on the same slot and discarded it.                                                                out descriptor)
M4  After a clk_core reset the sender, still on the     A key frame carries the epoch of the credit   epoch_tag; top level
    old epoch's frame (grant 1), sent block 1 while     frame under which its block was started, and  reset-core (frame of the
    the card was zeroized. The card retired it as       key_control drops a frame of another epoch    old epoch)
    zeroized, and block 0, lost in the reset and sent   without acknowledging it, binding it or
    again, was reported stale. A block sent on the old  reporting it (epoch byte of the key frame)
    frame after the clear was bound, and either took
    the link's credit, so that block 0 sent again was
    refused, or was sent again itself and received
    frames after its final frame.
M5  A block whose emission was under way at a clk_core  The emission finishes with its true key,      top-reset-core-emission,
    reset left the card without a report. The sender    because key_control holds the output-stage    model-planted-reset-cut,
    and the host sent it again and it was emitted a     clear until port B is idle. A second copy is  model-planted-stage-clear
    second time.                                        identical, and the appliance keeps the first
                                                        copy of a (link, sequence)
M6  A held-back frame of the old epoch arrived after    The sender ignores a frame whose epoch is     top level reset-core
    the new epoch's frames. A sender that took it for   older than the newest it has received, by     (credit frame of the old
    a new epoch sent its blocks again, and a block      16-bit signed difference                      epoch replayed)
    complete on the card received frames after its
    final frame (a block still receiving is discarded
    as a missing frame).
M7  Block 0's first frame, sent under the generation    The link keeps the refused frame's tag with   model-planted-refused-tag
    before a zeroization, was refused by its tag. The   its refused sequence and drops a later frame
    sender sent the block again under the new           of that sequence only when it carries the
    generation, that first frame was lost, and the      same tag. A later frame with another tag is
    second frame was dropped as the rest of the         the rest of the block sent again and
    refused block. Nothing was acknowledged or          discards it as a missing frame.
    reported, and the link's grant could not pass
    block 0 (messages_one_block).
M8  After a clk_core reset the sender sent block 0      At a newer generation the sender sends again  model-planted-resend-
    again on the unset credit, and after a zeroization  every block that it started in the current    reported, model-planted-
    it was refused by its tag. Block 0's outcome from   epoch and that the frame does not show        resend-all
    the earlier epoch then reached the sender, which    acknowledged, also one whose earlier outcome
    sent again only blocks without an outcome, so       has arrived meanwhile, and no block of an
    block 0 was not sent and the unset grant allowed    earlier epoch that it has not started again.
    no other block. A sender that sent again every
    block below its next one sent a block reported
    before the reset, which the card reported stale
    (messages_epoch_zeroize).
==  ==================================================  ============================================  ==========================

The models take these decisions as well. The zeroized row of the header table comes
ahead of the tag check, so a first frame of an older generation that arrives while
zeroized is acknowledged and retires its block. A withdrawn shared credit is offered
again at once, under the new generation, when no other link waits, where key_control
passes the link over until one of its slots is freed (Credits, rule 3). The model's grant
is the looser one, and every property that it checks holds under both. A withdrawal skipped
under a first frame stays due and comes at the next tick if the frame does not bind.
A block whose held first frame arrives while zeroized is retired as zeroized, and the
sender may already have decided to send it again, in which case the card reports the
block stale (0xB0) after the clear. A run of the messages_withdraw_zeroize configuration
with every stale report made an error reached this after 500 states.

The seed path's stall while the engine writes the seed tables changes no property in the
pipeline model. It is kept because each table has a single write port. Taking an end beat
only after an idle clock also changes no property (pipeline_tick with the end beat open
in every clock, 968,257 states, no error). It keeps kf_ready free of the engine's
decision in the same clock.

Planted faults (``make model-planted``): zeroization that skips ready blocks is caught
as a job on wiped data (R1), a stale rule without the bound-key exception as a live
block's descriptor rejected (case of blocks 10 and 11), a credit given without the
reservation as a link left without its slot, no stale rule as a second outcome, no key
or seed timeouts as a liveness failure, a sender that starts a block on the credit bit
alone and a card whose grant counts a credit it has not given as a refused first frame,
credits granted before the start-up wipe is done as a job on wiped data, key frames
without the epoch as M4, a sender that takes an older epoch for a new one as M6, a
clk_core reset that cuts port B's emission as a block cut on port B, an output stage
clear that does not wait for port B as a copy that is not its block's final key, a port B
that takes an emission request and leaves it queued as a block emitted twice without a
reset, a host that after a reset describes again a block whose outcome it has as a
block emitted twice with no reset between its emission and its report, a reset that
takes back port B's block and a host that describes nothing again after a reset as the
two cover properties not hit, a job start while zeroize is high
and a job start with a word in the ingest register as a job on data that is not its own,
no second scan at the end beat as an unpaired key and seed, kf_ready for a header a clock
before the engine takes it as a header waiting in the input register, kf_ready for an
end beat while the register is full as a beat taken over it, and a register that keeps
its word while zeroize is high as a key word left in it. For the grant policy, a
withdrawal that leaves the generation as it was is caught as a refused first frame, a
first frame bound whatever its tag as a refused first frame or a missing frame, a
sender that does not send again at a newer generation as a liveness failure, a shared
count without the shared credits as credits above the free slots, later frames of a refused block
dropped whatever their tag (M7) as a liveness failure, and the two senders of M8 as a
liveness failure and as a stale report of a block that has no outcome. In the pipeline
model a withdrawal between the header and the end beat of a new block is caught as a
first frame bound without the credit of its generation, a header without the tag
check as the same or as a refused first frame, and a withdrawal that leaves the count
register as it was as a register that differs from the tables.

Ports
-----

key_control has the parameters LINK_COUNT (12), TICK_LOG2 (23, the timer tick period),
TIMEOUT_TICKS (16, the timeout after reset) and EMIT_WAIT_LOG2 (18, the wait for a cut
emission). Its ports (clk_core, synchronous reset):

========================================  ======  =============================================================
Port                                      Dir     Meaning
========================================  ======  =============================================================
zeroize                                   in      zeroize level synchronized to clk_core
discard_done                              out     discard scan done and output stage cleared
output_clear_request/done                 out/in  clear of the output stage, to output_stage
emitter_busy                              in      port B reads the output stage or sends, from clk_mem
kf_*                                      in      key frame stream of the microarchitecture
kf_generation                             in      header: the frame's generation tag, flags bits 7:1
                                                  (0 when left unconnected)
descriptor_*, descriptor_result_*         in/out  descriptor stream and its result
seed_valid/ready, seed_link, seed_slot,   in      seed beats as the bridge sends them, with seed_abort beats
seed_sequence, seed_word, seed_data,
seed_last, seed_abort
job_*, done_valid, done_error             out/in  job port of pass_sequencer
ingest_*                                  out     ingest port of pass_sequencer
emit_*, emit_done                         out/in  emission request to port B and its end
report_valid/ready, link, sequence, code  out     one report stream, fanned out to port A and the bridge
credit_valid/ready, credit_link,          out     credit beats
credit_free, credit_sequence,
credit_sequence_valid, credit_epoch,
credit_generation
status_word, conflict_stalls,             in      values shown in the registers
perf_job_clocks
control_word                              out     CONTROL register bits 7:0 (domain reset requests)
usb_reset_seen                            in      clk_usb's reset synchronized to clk_core, clears bit 4 of
                                                  control_word
block_active                              out     a job runs or an emission is pending
reg_*                                     in/out  register bus
========================================  ======  =============================================================

zeroize_control (clk_ref, power-on reset only, clk_watch without a reset):

========================================  ======  =============================================================
Port                                      Dir     Meaning
========================================  ======  =============================================================
rx_a_activity, rx_b_activity              in      bit 3 of a counter on each RXC
parity_error                              in      clk_ref level, held until clk_core sees zeroize with the
                                                  parity cause
host_zeroize, host_clear                  in      clk_ref pulses
mem_locked, core_locked                   in      clk_ref levels
mem_fallback                              in      clk_ref level, clk_mem on the oscillator or being switched
mem_running                               in      clk_ref level, clk_mem's domain released by the clocking
reset_request_mem, reset_request_core     in      clk_ref levels
wipe_active, wipe_done,                   in      per device, from clk_mem, synchronized inside
wipe_progress_address/toggle
wipe_request, wipe_resume_address         out     per device
discard_done                              in      from key_control, synchronized inside
zeroize                                   out     the zeroization level
rx_a_lost, rx_b_lost                      out     hold a receive domain in reset
status                                    out     bits 5:0 causes (rx a, rx b, parity, host, lock, reset
                                                  request), 7:6 wipe done, 8 failure, 9 zeroize,
                                                  10 reference stall, 11 discard done, 12 start-up
                                                  cause, 13 memory clock on oscillator, 15:14 zero
clk_watch, reference_stall                in/out  independent clock and its stall report
========================================  ======  =============================================================

Registers
---------

.. register map begins

key_control answers every register access on the core's register bus. Addresses are
byte addresses of 32-bit registers. Other addresses read as 0 and ignore writes.

=================  ====================  ====  ==============================================================
Address            Name                  Mode  Content
=================  ====================  ====  ==============================================================
0x1000             CONTROL               RW    bits 7:0 to control_word, the domain reset requests below
0x1004             STATUS                R     status_word: bits 15:0 ZEROIZE_STATUS (zeroize_control's
                                               status), bit 16 sequencer scrubbed
0x1008             KEY_STATUS            R     bit 0 zeroized, 1 discard scanned, 2 output stage cleared,
                                               3 job running, 4 emission pending, 12:8 free key slots,
                                               20:16 free seed slots
0x100C             TIMEOUT               RW    bits 4:0 timeout in ticks, 1 to 31 (16 after reset)
0x1010             FRAMES_DROPPED        R     frames counted as dropped. A refused first frame is not
                                               counted, each later frame under its refused tag is, and so is
                                               a frame whose header beat key_control has taken and whose
                                               delivery a zeroization then cuts, at the next frame's header
0x1014             SEEDS_REFUSED         R     seed beats refused
0x1018             CONFLICT_STALLS       R     the engine's bank conflict stalls
0x101C             JOB_CLOCKS            R     clocks of the last job
0x1020             FRAMES_OTHER_EPOCH    R     key frames dropped for an epoch byte other than bits 7:0 of the
                                               epoch
0x1200 + 0x20 l    KEYS_ACCEPTED         R     link l: keys accepted
0x1204 + 0x20 l    BLOCKS_EMITTED        R     link l: blocks emitted
0x1208 + 0x20 l    BLOCKS_DISCARDED      R     link l: blocks retired with a code other than emitted (0x80
                                               to 0x8A). Descriptor discards (0xA5 to 0xAA) and the reports
                                               0xB0 and 0xB1 are not counted
0x120C + 0x20 l    BITS_EMITTED          R     link l: final key bits emitted
0x1210 + 0x20 l    DESCRIPTORS_REJECTED  R     link l: descriptors rejected
0x1214 + 0x20 l    LAST_RETIRED          R     link l: last retired sequence
0x1218 + 0x20 l    LINK_STATE            R     link l: bit 0 last retired set, 1 credit, 6:2 key slots,
                                               11:7 seed slots, 25:12 generation
0x121C + 0x20 l    ACKNOWLEDGED          R     link l: newest sequence taken, by the signed 32-bit
                                               difference of the stale rule. A frame behind it never moves
                                               it back
=================  ====================  ====  ==============================================================

The per-link registers of links at or above the link count (0x1380 to 0x13FF with twelve
links) read as 0. Counters are 32 bits and wrap. They are cleared by a clk_core reset. No register reads a
key slot, a seed slot or the output stage.

CONTROL requests a reset of one clock domain with each of its bits 4:0. A request never
needs a later write through the domain that it resets, because the host reaches CONTROL
only through clk_usb and clk_core.

====  ========  ==============================================================================
Bit   Domain    Request
====  ========  ==============================================================================
0     clk_mem   held while the bit is set, a zeroization trigger
1     clk_core  one reset, a zeroization trigger. The reset clears the register.
2     clk_rx_a  held while the bit is set
3     clk_rx_b  held while the bit is set
4     clk_usb   one reset. The bit clears once clk_core sees the clk_usb reset asserted, and
                clk_usb is released 3 clk_usb edges later with usb_locked high. The bridge then
                hunts (status with the hunt bit and 0xE3).
7:5   none      no effect
====  ========  ==============================================================================

clk_usb is released 3 clk_usb edges after bit 4 has fallen with usb_locked high. The bridge
then hunts and sends a status with the hunt bit and code 0xE3, as after every clk_usb reset.

.. register map ends

Verification
------------

``make unit-key-control`` (CI) runs tests/unit/key_control with Verilator 5.046. The
testbench models the sender with the credit rule above, the host, pass_sequencer with a
copy of the slots as written through the ingest port, the emitter and the output stage.
At each job start it compares every key and seed word in the slots with the block's own,
and it checks every report. The cases are one link in order, interleaved links with
ingest stalls, the late seed of blocks 10 and 11, a stale descriptor after a CRC discard,
the reservation of one link with late seeds, zeroization with ready and running blocks,
a refused first frame sent again, timeouts, a missing frame, a length mismatch, a seed
CRC error, a parity error, seed aborts, a seed abort while the block's next frame is
written, an emission whose end never comes during a zeroization, the model
counterexamples of the table above, the credit beats, and M4 (epoch_tag). The run with
``+plant=data`` flips one ingested key bit and must fail.

The case epoch_tag follows M4 as the message model gives it. Block (3, 0) is taken in
epoch E, and key_control is reset with zeroize high. A one-frame block (3, 1) tagged E
then arrives while the card is zeroized, and must get no acknowledgement and no report,
and FRAMES_OTHER_EPOCH must read 1. After the clear, block (3, 0) sent again tagged E + 1
must be accepted and emitted. With the drop removed (plant epoch_drop), (3, 1) is
reported zeroized and sets the link, and (3, 0) sent again is reported stale (0xB0).

The sender of the testbench starts a block only under the sender rule, taking each link's
last beat as its newest credit frame. On every clock the testbench compares each link's
last beat with key_control's credit, set bit and ACKNOWLEDGED, and fails when they differ
for 40 clocks (the timer tick, which sends every link again, comes every 1,024 clocks in
this testbench). It also fails on a beat during the initialization, and when the first beat
of a link after an initialization shows it set or carries an epoch other than the number
of initializations so far. The case credit_grant checks the beats after an
initialization, the grant against the ACKNOWLEDGED and LINK_STATE registers, the
acknowledgement of a block that binds no slot, the withdrawal and an acknowledgement while
zeroized, every link sent again after 50 clocks with credit_ready low, and the epoch after
a further reset. Each of these checks fails with one planted fault, and the make target
fails unless every one is caught:

===============  ===================================================  ============================
Plant            Fault                                                Caught by
===============  ===================================================  ============================
epoch            the epoch held at 1                                  epoch after the second
                                                                      initialization
unset            credit_sequence_valid held at 1 from the third       link set after the
                 initialization                                       initialization
withdrawal       credit_free held at 1 while zeroized                 beat against key_control
ack_beat         the beat of the acknowledgement while zeroized lost  beat against key_control,
                                                                      credit_grant
epoch_drop       a key frame of another epoch classified as if its    epoch_tag
                 epoch matched (d_other_epoch held at 0)
===============  ===================================================  ============================

Four edited copies of key_control were also run once against the same testbench, outside
the make target. Without the mark at an acknowledgement of a block that binds no slot, or
without the mark while the crossing is not ready, or with beats allowed during the
initialization, the testbench fails. With every link left unmarked after an
initialization it passes, because the grants that follow every initialization (or the
withdrawal, when zeroize is high) mark every link anyway.

The testbench runs at LINK_COUNT = 12 with the card's timeout of 16 ticks, and
``make unit-key-control-8`` (CI) builds it again at eight links with the data plant. Its
sender tags every frame with the generation of its block's first frame and sends a block
again when the generation moves before the block is acknowledged. On every clock it also
checks that no generation goes back, that a grant falls only with a generation advance,
that every zeroization advances every generation, that no credit is withdrawn before the
second tick after it was given and every unused shared credit is by 400 clocks after it,
and that the shared slots bound plus the shared credits stay at or below 16 - LINK_COUNT
and equal key_control's own count. The cases for the grant policy are shared_grants,
withdrawal, generation_tag, busy_link, all_links (every link at its limit, late seeds,
a zeroization with twelve links bound, sequence wrap on links 8 to 11, links 12 to 15),
withdrawal_under_frame and generation_wrap, and for the findings m7_refused_tag,
zeroized_old_tag, withdrawal_after_bad_end, passed_over_idle and
zeroize_emission_credit. Each of these plants makes its case fail (run record 22):

==================  ===========================================================================
Plant               Fault
==================  ===========================================================================
generation_stuck    the generation not advanced at a withdrawal
shared_count        the shared count held at 0
withdrawal_stuck    link 0's credits never aging, so never withdrawn
grant_order         the grant pass started at link 0 every time
passed_over         a withdrawn link offered a credit in its next turn
shared_limit        a credit beyond the shared slots (testbench side)
withdrawal_hidden   a withdrawal lost (testbench side)
own_withdrawn       an own credit withdrawn (testbench side)
tag                 the first frame's tag not checked
busy_credit         a credit given to a link at its limit (testbench side)
zeroize_generation  a zeroization that does not advance the generation (testbench side)
frame_withdrawal    a generation advanced under a first frame (testbench side)
tag_bits            a sender that tags a block with the wrong low bits (testbench side)
tick_phase          ticks counted 200 clocks before key_control's
refused_tag         the refused frame's tag forced to the new one
zeroized_tag        the old-tag frames held back until after the clear (testbench input)
skip_forgotten      the withdrawal skipped under a frame forgotten at its bad end beat
passed_idle         the passed-over flag held clear
passed_kept         the passed-over flag kept after a slot is freed
zeroize_credit      a credit forced on while zeroized
==================  ===========================================================================

Plants marked as on the testbench side switch off the comparison of the beats with
key_control's tables or change what the testbench sends, since a real fault would agree
with key_control's own tables. make unit-key-control took 79 s in run record 22's CI run.

``make unit-zeroize`` (CI) runs tests/unit/zeroize with zeroize_control, the wipe engines
of sram_wipe and a write pipeline of six clocks, at 2^22 words a device. The testbench
plays clock_reset's part for the memory clock fallback (mem_fallback, mem_running and the
domain reset of a 16 + 16 clock switch) on its own clk_mem, whose frequency does not change. It records every
word written on a good clock. ``make unit-zeroize-full`` runs each trigger with its own
wipe, and ``make unit-zeroize-planted`` lets the clock go bad 120 us before the loss is
seen and must find unwiped words. The testbench forces ``start_request`` to 0 for its first
configuration, as a testbench that skips the start-up wipe does, and checks that the card
then starts not zeroized. The start-up cases force it to 1 through the power-on reset of a
later configuration and time the wipe from the release of reset_ref.

===============================================  ==================================================
Case (unit-zeroize)                              Result
===============================================  ==================================================
host zeroize, full wipe                          zeroize 1 clk_ref clock later, wipes done 33.555 ms
parity, core reset request, core lock            zeroize 1 clk_ref clock later
receive clock a stopped                          zeroize 260 clk_ref clocks later
lock loss at 20 ms, clock bad 20 us before it,   wipes done 35.652 ms after the trigger, every word
2 ms outage                                      written, 4,206,419 writes a device
lock loss at 2 ms, clock bad 20 us before it,    wipes done 33.643 ms after the trigger, every word
then the switch to the oscillator                written, 4,205,123 writes a device, clear refused
                                                 on the oscillator and during the switch back,
                                                 accepted after it
memory clock never returns                       failure reported 50.000 ms after the trigger
clk_ref stopped 3 ms in mid wipe                 reference stall reported, failure when clk_ref
                                                 returns, every word written after it
clear during the wipe, clear after a failure     refused
start-up, configuration with the start-up        zeroized with the start-up cause alone at the
request                                          release of reset_ref, wipes done 33.556 ms later,
                                                 cleared by itself 33.556 ms after the release
start-up, lock loss at 10 ms, 2 ms outage        wipes done 35.626 ms after the release, every word
                                                 written, still zeroized with the start-up and lock
                                                 causes (status 0x1AD0) until the host clears it
start-up, memory lock lost at once (full run     failure reported 50.000 ms after the release
only)
===============================================  ==================================================

``make unit-zeroize-stores`` (CI) checks what the unit-zeroize testbench cannot see. The
testbench ``tests/unit/zeroize/emitter_clear_tb.sv`` runs port B's key_frame_tx with an
output stage stand-in whose bytes are never zero, resets clk_mem while the word buffer holds
more than 300 words of a 65,536-bit block, and reads the word buffer, its read register and
the emitter's and serializer's data registers by hierarchical reference 600 clk_mem clocks
after the reset. All must be zero, the cut block must get no emit_done, and the next block
must be emitted whole with the buffer clear after it. The target then runs a copy of
key_frame_tx whose reset goes straight to idle, which must fail, and the unit-zeroize
testbench's start-up cases with ``+plant=start_skipped`` (start_request forced to 0) and
``+plant=start_kept`` (the start-up cause forced to 0 after the reset, so the card cannot
clear itself), each of which must fail. The fallback case alone (``+fallback_only``) with
``+plant=fallback_clear`` (clear_allowed forced to 1) must fail as well. On the oscillator
the clear is also held off by the lock cause, which stays raised while mem_locked is low,
so the plant is caught during the switch back, when mem_locked is already high.

==============================================  ==================================================
Run (``make unit-zeroize-stores``)              Result
==============================================  ==================================================
emission cut by a clk_mem reset                 319 nonzero words before the reset, 0 after the
                                                clear, no emit_done, next block emitted whole
emitter whose reset skips the clear             failed, 313 words of final key left
start-up request forced to 0                    failed, not zeroized after the power-on reset
start-up cause forced to 0                      failed, card not cleared by itself
clear allowed forced to 1, fallback case        failed, clear accepted during the switch back to
                                                mem_pll
==============================================  ==================================================

``make timing-key-control`` times key_control alone with LINK_COUNT 12 (yosys synth_ecp5
-nowidelut, then nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --freq 120 on seeds 1 and 2). It fails unless both seeds reach 120 MHz.
The table gives the target's steps on the grant policy of section Credits (12 links, and
8 links with ``-G LINK_COUNT=8`` added to read_slang) and on the sources of release 1.1,
all run with Yosys 0.69 and nextpnr 0.11.1.

==========================  ============  ============  ============  ============
Figure                      1.1, 8 links  1.1, 12       12 links      8 links
==========================  ============  ============  ============  ============
clk after routing, seed 1   123.32 MHz    122.46 MHz    127.40 MHz    125.44 MHz
clk after routing, seed 2   125.98 MHz    131.20 MHz    127.05 MHz    122.04 MHz
LUT4 (synth_ecp5)           3,148         3,231         3,316         3,271
carry cells (CCU2C)         338           338           370           370
LUT RAM (TRELLIS_DPR16X4)   186           187           195           194
flip-flops                  1,351         1,373         1,445         1,406
EBR                         0             0             0             0
==========================  ============  ============  ============  ============

A first version of the policy kept each link's generation in flip-flops, each with its own
incrementer for the zeroization, and took the withdrawal decision and its writes in one
clock. It reached 117.32 and 111.01 MHz with 4,062 LUT4 and 1,650 flip-flops, with the
worst path from the engine's link address through the link table and the withdrawal
decision to the clock enables of the generation registers. The generation is now the
zeroization count plus a withdrawal count per link in LUT RAM, and the decision is
registered a clock before its writes. Neither worst path of the 12-link run passes through
the credit logic. Seed 1 ends at the seed path's check (from the hold register's slot
through the seed slot table), and seed 2 at the scan's seed match (from the engine's seed
slot address through the sequence table), both with seven logic levels, the LUT RAM
read included.

The figures given for release 1.1 before, 127.98 and 130.82 MHz with 3,172 LUT4, were
measured before the output stage clear waited for emitter_busy. The same steps on the sources before the cumulative credits gave 127.70 and
121.60 MHz.
With the epoch and the new marks, seed 1 reached 127.60 MHz, limited by the shared-slot
decision of a retirement (an 8:1 credit multiplexer into a 6-bit sum and compare), and
seed 2 133.30 MHz. That decision is now a test of the key count bits and the credit,
without the carry chain, and the scan no longer keeps a copy of the seed slot's state,
which the write at the end beat reads from the table at the same slot. After both
changes the run gave 126.25 and 129.58 MHz, with its worst path on seed 1 from the
engine's step register through the seed table write enable to the clear of the seed
path's check (six LUT levels, 5.1 ns of 7.9 ns in routing).

Release 1.1's run was on the sources with the key frame's epoch byte and
FRAMES_OTHER_EPOCH. The same steps on the sources just before them gave 116.14 MHz on
seed 1, below the target, and 120.34 MHz on seed 2, with 3,118 LUT4, 322 CCU2C and 1,317
flip-flops. Neither worst path of release 1.1's run passes through the epoch
comparison or the new counter. Seed 1 ends in the link table's write data (from the
engine's step register through a retirement's shared-slot decision), and seed 2 in the
seed path's check (from the hold register's slot through the key slot table). Both
spend about 5.8 ns of 7.8 ns in routing, so a change of a few dozen LUTs moves one seed's
result by about 10 MHz either way.

The plan gives key handling and per-link accounting 1,500 LUTs and 4 EBR. This design
uses about twice the LUTs and no EBR. Its tables are LUT RAM with a copy for each extra
read port (the seed tables for the data path, the acknowledged sequences for the credit
beats), the per-link counters are five 32-bit LUT RAMs with their adders, and the key
and seed data paths each have a CRC-32 network.
