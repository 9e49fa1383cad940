Specification
=============

The card privacy-amplifies reconciled key blocks. A block x of n bits arrives on port A,
the host sends the block's compression factor f and a seed s of n + m - 1 bits over the USB
FIFO, and the card sends the m-bit final key y = T x on port B. T is the m x n binary
Toeplitz matrix with T[i][j] = s[i - j + n - 1]. The card computes the integer linear
convolution c = s * x with a number-theoretic transform, and y[i] is bit 0 of c[i + n - 1]
for 0 <= i < m. Every output bit must equal the GF(2) matrix product, which the reference
model computes directly from the matrix definition.

The card serves twelve links and holds at most 16 key blocks and 16 seeds at a time,
whatever the link count. The final key never crosses
the host bus, and no register or command can read a key slot, an array or the output
stage.

Block parameters
----------------

=============  ================================  ==========================================
Parameter      Range                             Given by
=============  ================================  ==========================================
link           0 to 11                           key frames and descriptor
sequence       32 bits                           key frames and descriptor
n              1 to 2^20                         key frames and descriptor, which must agree
f              32 bits, unsigned, 31 fraction    descriptor
               bits
m              1 to n                            m = floor(n f / 2^31)
seed           n + m - 1 bits, at most 2^21 - 1  seed chunks after the descriptor
=============  ================================  ==========================================

Every n from 1 to 2^20 and every m from 1 to n is accepted. The bridge forms the whole
product n f, which has at most 52 bits, and shifts it right by 31 bits, so f = 2^31 gives
m = n. A descriptor whose factor gives m = 0 or m > n is rejected with the bad-factor
code of the interface manual. The rejected descriptor takes no seed slot and leaves
the block as it was, so the host can send a corrected descriptor for the same link and
sequence. If none comes, the block's key slot times out and the block is discarded with
the seed timeout outcome.

=========  ===============  ==============  ==========
n          f                n f / 2^31      Outcome
=========  ===============  ==============  ==========
2^20       0x8000_0000      2^20            m = 2^20
2^20       0x4000_0000      2^19            m = 2^19
2^20       0x8000_0800      2^20 + 1        rejected
1,000      0x0020_0000      0.98            rejected
3          0x5555_5556      2.0000000009    m = 2
1          0xFFFF_FFFF      1.9999999995    m = 1
=========  ===============  ==============  ==========

Arithmetic
----------

The transform works in the field of p = 11 x 2^21 + 1 = 23,068,673, the smallest prime with
2^21 dividing p - 1. The output indices n - 1 to n + m - 2 of c are sums of at most
n <= 2^20 < p products of bits, so each is equal to its residue and none wraps. The bounds
are derived in Arithmetic, Models and Budget, section Coefficient bound.

Residues are held in Montgomery form with R = 2^42, and a product is reduced in two 21-bit
steps that take shifts and adds only. The reduction and its bounds are given in
Arithmetic, Models and Budget, section Montgomery reduction, and its pipeline in Arithmetic
RTL. The generator is 3, and W = 3^11 = 177,147 has order 2^21. A transform of length 2^L
uses w_L = W^(2^(21 - L)) forward and its inverse backward, and every twiddle factor is
held in Montgomery form.

No scaling pass is run. The unpack stage maps a key bit of 1 to R mod p = 4,003,654 (the
Montgomery form of 1) and a seed bit of 1 to N^-1 mod p as a plain integer. Because every
butterfly, twiddle and drain operation is linear in these forms, the key spectrum is
NTT(x) R, the seed spectrum is NTT(s) N^-1, and their Montgomery product NTT(x) NTT(s) / N
is a plain residue. The inverse transform with Montgomery twiddles keeps that scale and
returns c[t] as a plain integer, so bit 0 of the last inverse pass is the output bit. The
inverse of N = 2^L is N^-1 = p - 11 x 2^(21 - L), since N (p - 11 x 2^(21 - L)) = 2^L p -
(p - 1). For N = 2^21 it is 23,068,662, and for N = 1 it is 1. Bits at or beyond the
block's length (key index n and above, seed index n + m - 1 and above) unpack to 0,
whatever the slot holds there.

Transform length and schedules
------------------------------

The transform length is N = 2^L with L = ceil(log2(n + m - 1)), and L = 0 when
n + m - 1 = 1. The linear convolution has 2n + m - 2 terms, so a cyclic transform of
length N >= n + m - 1 wraps terms only onto indices below n - 1, and the output indices are
exact. For n = 2^20 and every m, N = 2^21.

A transform with L <= 11 fits one segment of the engine (8,192 residues a buffer, 2,048
points a segment). A longer transform is taken in two passes through SRAM (four-step),
with N1 = 2^ceil(L/2) <= 2^11 rows and N2 = 2^floor(L/2) <= 2^10 columns. The index
mapping and drain operations of each pass are fixed in the microarchitecture manual,
section Four-step passes.

=========  ====================  ===================  ==========================================
Step       Reads                 Writes               Work
=========  ====================  ===================  ==========================================
transpose  key and seed slots    the same slots       32 x 32 corner turns, four-step only
1          key slot              array A              unpack, key forward (columns), twiddle
2          array A               array A              key forward (rows)
3          seed slot             array B              unpack, seed forward (columns), twiddle
4          array B, array A      array B              seed forward (rows), pointwise product
5          array B               array B              inverse (rows), inverse twiddle
6          array B               output stage         inverse (columns), bit 0 of the output
                                                      indices
=========  ====================  ===================  ==========================================

With L <= 11 the transpose is skipped and the block runs in three steps of one segment
each. The key is unpacked, transformed and written to array A. The seed is unpacked,
transformed and multiplied by the key spectrum read back from array A, and the product is
written to array B. The inverse transform reads array B and writes bit 0 of the output
indices to the output stage.

The forward spectrum is left in transposed order, which is the order in which step 4
multiplies it and step 5 reads it. The inverse passes run in the reverse order, so the
result returns in natural order one column at a time.

SRAM contents
-------------

An SRAM word holds 32 data bits and four even byte-parity bits, with byte b on
DQ[9b+7:9b] and its parity on DQ[9b+8]. An all-zero word has correct parity, which is
what the wipe writes. The controller adds parity on every write and checks it on every
read, and a read with a parity error is a zeroization trigger. The word format, the
region bases and the device hash are fixed in the microarchitecture manual, section SRAM
word and memory map.

The region sizes follow from the largest block. A key slot holds 2^20 bits in 2^15 words,
2^14 on each device. A seed slot holds up to 2^21 - 1 bits in 2^16 words, 2^15 on each
device. An array holds the 2^21 residues of the longest transform, one residue a word,
2^20 on each device. Two arrays, 16 key slots and 16 seed slots take
2 x 2^20 + 16 x 2^14 + 16 x 2^15 = 0x2C0000 words of the 2^22 on each device. The rest
is unused and is wiped like the rest.

Slot layouts
~~~~~~~~~~~~

Ingest writes key and seed bits packed 32 to a word, stream bit 32w + j in bit j of
logical word w. A slot is organised in rows of 1,024 bits (32 words a row) and in groups
of 32 rows (1,024 words a group), so stream bit b lies in row floor(b / 1024) at column
b mod 1024. A key slot of n bits has ceil(n / 32768) groups, a seed slot ceil((n + m - 1)
/ 32768).

Before a four-step job the transpose step turns each group in place. Natural word
1024 G + 32 r + k holds columns 32k to 32k + 31 of row 32G + r. After the turn, word
1024 G + 32 i + k holds column 32k + i of the 32 rows 32G to 32G + 31, with row 32G + r in
bit r. Bit r of transposed word 1024 G + 32 i + k is therefore stream bit
1024 (32G + r) + 32k + i. Because every N2 <= 1,024 divides 1,024, all 32 bits of a
transposed word belong to the same transform column t2 = (32k + i) mod N2, and a column
pass reads 1/32 of a word per point. The turn touches whole groups, including the padding
beyond the block, which unpacks to 0.

Output stage
------------

The output stage holds 2^20 bits on chip. Step 6 writes bit 0 of c[t] at bit address
t mod 2^20 for the output indices n - 1 <= t <= n + m - 2, so the m key bits sit at
consecutive addresses from (n - 1) mod 2^20, wrapping at 2^20. Because m <= 2^20 they never
overlap.

A block is emitted only after step 6 has written its last bit. The emitter then reads the
m bits from the output stage and sends them on port B in frames that carry the link, the
sequence number and the block CRC of the final key (interface manual).
Emission never reads external memory, and no frame of a block leaves before the whole
block is in the output stage. While a block is being emitted, no job that writes the
output stage starts. A following job can run steps 1 to 5 meanwhile, and emission takes
at most about 1.1 ms (2^20 bits at 1 Gb/s with the frame overhead) against a block time of
131 ms.

Throughput and SRAM share
-------------------------

The cost of a block follows N rather than n. With K = ceil(n / 32) key words and
S = ceil((n + m - 1) / 32) seed words, a four-step block moves

   W(n, m) = 2 (K + S) + 2,048 (ceil(n / 32,768) + ceil((n + m - 1) / 32,768)) + 10 N

words through SRAM: K + S for ingest, K + S read by the transpose, the slots' whole groups
of 1,024 words written by the transpose and read by the unpacking, and 10 N for the six
passes (Arithmetic, Models and Budget, section Budget, lists them by step). At n = 2^20
both slots fill their groups and W = 4 (K + S) + 10 N. A single-segment block (L <= 11)
moves 2 (K + S) + 4 N words.
The SRAM share at a key rate of r bits a second is W r / n against the 2 x 32 bits x
125 MHz = 250M words/s of the two devices, which is about 0.24 N / n at 6 Mb/s. The 70%
limit therefore holds for n >= 0.35 N.

The block time is the sum over the steps of the longest of three times. The lane time of a
pass of N points with segments of 2^l points is N l / 16 core clocks, and a four-step
block takes 3 N L / 16 lane clocks. The stream time is N / 2 core clocks a pass, two
points a clock. The SRAM time is the pass's command count divided by the command rate.
Each SRAM controller takes one command per clk_core clock, so the two command ports carry
2 x 90M = 180M words/s, and this bound, not the 250M words/s of the pins, limits the
passes. The rate is n divided by the block time.

The 6 Mb/s and 70% requirements are stated for blocks of 2^20 bits. The totals below are
printed by ``python3 model/budget.py`` for n = m = 2^20, and the step rows are the terms
that it sums.

===========  =========================  ============  ===========  ===========  =========
Step         Commands                   Lane time     SRAM time    Step time    Bound
===========  =========================  ============  ===========  ===========  =========
ingest       98,304                     0             0.55 ms      0.55 ms      SRAM
transpose    196,608                    0             1.09 ms      1.09 ms      SRAM
1            2,129,920                  16.02 ms      11.83 ms     16.02 ms     lanes
2            4,194,304                  14.56 ms      23.30 ms     23.30 ms     SRAM
3            2,162,688                  16.02 ms      12.01 ms     16.02 ms     lanes
4            6,291,456                  14.56 ms      34.95 ms     34.95 ms     SRAM
5            4,194,304                  14.56 ms      23.30 ms     23.30 ms     SRAM
6            2,097,152                  16.02 ms      11.65 ms     16.02 ms     lanes
total        21,364,736                 91.75 ms                   131.25 ms
===========  =========================  ============  ===========  ===========  =========

A 2^20-bit block moves 21.36M words and takes 131.25 ms, so the card sustains 7.99 Mb/s
against the 174.8 ms that 6 Mb/s allows, a margin of 1.33. At 6 Mb/s the card takes
6e6 / 2^20 = 5.72 blocks a second, or 122.3M words/s, which is 48.9% of 250M words/s
against the limit of 70%. The lanes alone need 3 x 21 x 2^20 / 8 = 8.26M clocks, or
91.8 ms, and they may grow by a factor of 1.79 before the block falls below 6 Mb/s. This
factor sets the engine's full-flow limits of 1,145 clocks for a 2^10-point segment and
2,520 clocks for a 2^11-point segment. Pass changes, pipeline fill and the job start are
not counted in the model.

Had the passes run at the pin rate of 250M words/s, steps 2, 4 and 5 would take 16.78,
25.17 and 16.78 ms and the block about 108 ms. That figure assumed that the core could
issue 125M commands a second to each device, which one command per clk_core clock does not
allow.

A block of n = m = 2^19 + 1 needs the same N = 2^21 and nearly the same traffic
(21,172,228 words) and time (130.45 ms), so it runs at 4.02 Mb/s. At 6 Mb/s its traffic
would be 96.9% of the SRAM bandwidth, which the card cannot give. Over a block the SRAM
devices carry 21,172,228 words in 130.45 ms, 162M words/s, which is 65% of the pins and 90%
of the command ports. At the pin rate the same shape would run at about 4.9 Mb/s. With
N = 2^21 and m = n the card reaches 6 Mb/s from n = 785,059 (about 0.37 N) upwards
(``python3 model/budget.py --n 785059``). The full-size runs report the n = m = 2^19 + 1
shape next to the 2^20-bit blocks.

Blocks and slots
----------------

A key slot is bound to (link, sequence) by the first frame of a block on port A, and a
seed slot by the block's descriptor. The two arrive in either order, and the second is
paired with the first. A block is ready when its key has passed the block CRC and its
seed is complete. Ready blocks are started one at a time, oldest first. A late seed holds
only its own block.

Every link can always bind one key slot and one seed slot, and the remaining 16 minus the
link count of each pool are shared (four each with twelve links). A link with many late
seeds therefore holds at most 1 + (16 - links) key slots, and every other link keeps its
own. Port A returns an acknowledgement for each block and a credit frame whenever a link's
grant changes, and a sender starts a new block only within its link's grant.

A link that holds no key slot always has the credit of its own slot. A link that holds one
is given a shared credit, in round-robin order, while the shared key slots bound plus the
shared credits outstanding are fewer than 16 minus the link count. A shared credit left
unused for two timer ticks (between 93 ms and 186 ms) is withdrawn, so that links that stop
sending cannot hold the shared slots while a busy link waits. Every withdrawal, and every
zeroization, advances the link's credit generation, which the credit frames carry. The
frames of a block carry the low bits of the generation under which its first frame was
sent, and a first frame of another generation is refused, so a block started under a
withdrawn credit is sent again rather than bound. The rules are given in the key handling
manual, section Credits.

Each link keeps the sequence number of its last retired block. A descriptor or a first
key frame at or behind it is rejected and reported as stale, unless a slot of the same
(link, sequence) is still bound. The exception is needed because blocks of one link can
retire out of order when an earlier block waits for its seed. Slot timeouts free key and
seed slots that wait too long, so an orphaned seed cannot hold a slot. The timeout values
and the credit format are given in the key handling manual.

Key slot states
~~~~~~~~~~~~~~~

==========  ==================================================  ============================
State       Meaning                                             Left by
==========  ==================================================  ============================
free        not bound                                           first frame of a new block
receiving   frames arriving, in offset order                    final frame, discard
complete    block CRC good, seed not yet complete               seed complete, discard
ready       key and seed complete, waiting for the sequencer    job start, discard
running     steps of the block in progress                      job done, discard
emitting    final key in the output stage, emission pending     emission done, zeroization
            or in progress                                      before emission starts
==========  ==================================================  ============================

A seed slot is described (descriptor accepted, no seed word yet), filling, or complete, and
it is freed when its block retires or when a descriptor without a key is discarded.

Block outcomes
~~~~~~~~~~~~~~

Every block ends in exactly one outcome, which is reported on port A and to the host. A
discarded block is never emitted, and its slots are freed. The code values are given in
the interface manual.

======================  ===================================================================
Outcome                 Cause
======================  ===================================================================
emitted                 the final key has left on port B
block CRC               the block CRC of the final frame does not match the key
length                  the descriptor's n differs from the block length in the frames
missing frame           a frame arrives whose offset is not the next expected one
frame error             a frame of a bound block fails its frame check sequence or lengths
frame timeout           the key slot is still receiving when its timer expires
seed timeout            the key is complete but its seed is not complete in time
seed abort              a clk_usb reset came before the block's seed was complete
parity                  an SRAM read of the block's job failed parity
zeroized                the block was bound, ready, running or waiting for emission at a
                        zeroization
======================  ===================================================================

A descriptor whose key has not arrived is discarded on its own with one of three outcomes
(descriptor timeout, descriptor abort, descriptor zeroized), and the host can send it
again. These are rejected at once, without taking a slot: a descriptor that is stale, a
duplicate of one already held, bad in its factor, sent while the card is zeroized, or
without a free seed slot. A seed chunk that finds no descriptor and a first key frame of a
retired block are also rejected and reported.

Zeroization
-----------

Zeroization is started by any of these triggers:

* a lost receive clock on port A or port B, when no RXC edge is seen from clk_ref within
  the monitor window of the key handling manual,
* an SRAM parity error,
* the host's zeroize command,
* a loss of lock of either PLL,
* a reset of the clk_core or clk_mem domain,
* the start-up of the card after configuration (Start-up below).

The request is held in the clk_ref domain, which only power-on resets, and time is counted
from the first trigger. A trigger during a zeroization in progress adds nothing. The
sequence is:

1. Input stops. A first key frame that key_control takes while zeroized binds no slot, is
   acknowledged and its block is retired as zeroized. A frame complete in port A's frame
   buffer or under delivery when zeroize rises, or received across its fall and reaching
   the core after it, is dropped without an acknowledgement or a report, and the sender
   sends it again after the clear. Descriptors and seed chunks are rejected with the
   zeroized code.
2. Every bound key slot, seed slot and descriptor on every link is discarded and reported,
   and every credit is withdrawn. A job in progress is abandoned.
3. Both SRAMs are written with zero words, one a clk_mem clock each, in parallel. No other
   SRAM write is issued until the card is cleared.
4. A block whose emission has started finishes, also across a clk_core reset. A block
   still waiting for emission is discarded. The output stage is then cleared.
5. The segment buffers and other on-chip key storage are cleared from their clk_core ports,
   because a receive clock may be absent. Receive-domain registers are cleared by their
   asynchronous resets. Every flip-flop, LUT RAM and block RAM that key, seed, transform
   or final-key data passes through is cleared within the 50 ms, also when a domain reset
   or a loss of lock comes in the middle of its clear. The key handling manual, section
   Key data on chip, lists each store with its clear and the test that reads it back.
6. The card reports zeroized and, per device, wipe done. It stays zeroized, with its
   credits withheld, until the host clears it. The clear is accepted only after both
   wipes have reported done and any emission has finished, and only while clk_mem runs
   from the memory PLL. A zeroization whose only cause is the start-up ends by itself at
   that point.

========================================  ===========  =================================
Part                                      Time         Note
========================================  ===========  =================================
wipe of 2^22 words at 125 MHz             33.55 ms     both devices in parallel
emission of a block already started       1.1 ms       in parallel with the wipe
output stage clear                        0.18 ms      2^14 clk_core clocks
detection and crossings                   a few us     plus the receive-clock window
uninterrupted total                       33.6 ms      limit 50 ms
wipe on the oscillator at 87.83 MHz       47.75 ms     memory PLL lost, assumed slowest
PLL lock after the power-on reset         15 ms        start-up only, assumed
start-up total                            38.1 ms      limit 50 ms, 11.9 ms left
========================================  ===========  =================================

At start-up the 50 ms limit is counted from the release of the power-on reset. The wipe
begins on the internal oscillator about 1.3 us after the release and moves to the memory
PLL once its lock has been qualified, writing again the words since its last checkpoint.
The lock time is assumed at 15 ms, the maximum usually given for the ECP5 PLL (lock time
in the sysCLOCK PLL Timing table of the ECP5 and ECP5-5G Family Data Sheet, which was not
read for this manual). At the slowest assumed oscillator frequency (87.83 MHz) the
oscillator writes 1,317,500 words in that time, and the rest with 12,288 repeated words
takes 23.11 ms at 125 MHz, so the start-up wipe ends 15 + 0.010 + 23.11 = 38.1 ms after
the release. key_control's discard scan and output stage clear run in parallel with the
wipe once clk_core is released. A memory PLL that never locks leaves the whole wipe to the
oscillator (47.75 ms), and the card then stays zeroized, because it is cleared only while
clk_mem runs from the memory PLL. The oscillator's frequency and the clock select's
switching are assumed (Clocks and resets, section Memory clock fallback).

The wipe address is kept outside the clk_mem reset. When a loss of lock, a switch of
clk_mem's source or a memory reset interrupts the wipe, it resumes from the kept address
once the domain is released, and
every word that had been issued but may not have reached the SRAM is written again. The
outage itself counts against the 50 ms, which leaves 16.4 ms for interruptions. A wipe that
is not done 50 ms after the first trigger is reported as a zeroization failure, and the
card stays zeroized. The failure is timed in clk_ref, so it cannot be reported while the
reference clock is absent.

Start-up
~~~~~~~~

The SRAMs keep their contents while the FPGA is reconfigured, so after configuration the
card wipes both before it grants any credit or accepts any key. It leaves the power-on
reset zeroized, with the start-up cause set in ZEROIZE_STATUS, and the 50 ms limit is
counted from the release of the power-on reset in clk_ref. The wipes start on the
internal oscillator while the memory PLL locks and resume across memory resets and losses
of lock like any other wipe. Meanwhile register accesses work, ZEROIZE_STATUS shows zeroized with the start-up
cause and each wipe-done bit as its SRAM finishes, descriptors are rejected with 0x94
(zeroized), key frames are acknowledged and a new block is retired as zeroized, and
credit frames show every link with credit 0. When both wipes are done and
the discard is reported, and start-up is the only cause, the card clears itself and
grants credits. If any other trigger came meanwhile, the card stays zeroized until the
host clears it. A start-up wipe not done at 50 ms is reported as a zeroization failure.

ZEROIZE_STATUS is bits 15:0 of the STATUS register (0x1004):

======  ==================================================================
Bits    Meaning
======  ==================================================================
5:0     causes: lost clk_rx_a, lost clk_rx_b, parity error, host command,
        loss of lock, domain reset request
7:6     wipe done, bit 6 SRAM0 and bit 7 SRAM1
8       zeroization failure (not done within 50 ms, or reference stall)
9       zeroized
10      reference stall
11      discard done
12      start-up cause
13      memory clock on oscillator (the clear is refused while it is set)
15:14   zero
======  ==================================================================

A testbench may skip the start-up wipe only by forcing zeroize_control's start-up request
(``card_top.zeroization.start_request``) to 0 from time zero, under the plusarg
``+skip_start_wipe``. The card then starts not zeroized and with no cause set.

A clk_mem reset or loss of lock also stops port B, and a block being emitted at that
moment is cut short. Its last frame with the block CRC never leaves, and the block is
reported zeroized, so the receiving appliance discards the partial block by its block CRC.

Resets of one domain
--------------------

Each clock domain has its own reset, and no port accepts a transfer while the logic
behind it is in reset. What each reset does at the ports, and how the crossing FIFOs are
flushed on both sides, is given in Clocks and resets, sections FIFO reset handshake and
Reset of one domain alone. The effect on blocks is as follows.

==========  ===============================================================================
Domain      Effect on blocks and key state
==========  ===============================================================================
clk_ref     power-on only, never reset alone
clk_mem     zeroization trigger. Commands in flight are dropped, not replayed, and an
            interrupted wipe resumes
clk_core    zeroization trigger. key_control, the sequencer and the register bus are
            cleared with their per-link sequence numbers, and every FIFO to or from the
            domain is flushed
clk_rx_a    frames in progress and during the reset are lost, so their blocks are
            discarded (missing frame or frame timeout). Not a trigger in itself, but the
            lost receive clock that usually causes it is
clk_rx_b    frames being received on port B are lost. Port B carries no key into the
            card, so no block is affected
clk_usb     packets in progress and responses waiting are lost. Every seed slot that is
            described or filling is aborted, its block discarded for seed abort or its
            descriptor for descriptor abort. Other commands may be sent again
==========  ===============================================================================

The first transfer after a reset can be accepted on the first clock edge at which the
reset is released and the port's flush has completed. The top-level testbench makes an
access in exactly that cycle after each reset.

Pins and package
----------------

The board's frozen pinout uses 173 of the 205 user pins. The requirements estimate about
185, and the difference is the 12 SRAM pins (four byte-write enables, clock enable and
sleep of each device) that are tied on the board, 173 + 12 = 185. The requirements place
the 2.5 V PHYs on the bottom, but the bottom edge of the CABGA381 has bank 8 alone, whose
13 pins are the 3.3 V configuration interface. The 27 RGMII and management pins are
therefore in bank 3, the user bank nearest that edge. Both points are worked out in Pin
and bank plan, section Pin count.
