Pass Sequencer and Output Stage
===============================

The pass sequencer runs one block at a time through the two SRAMs, the NTT engine and the
drain multiplier. It owns both SRAM command ports and merges the ingest writes from
key_control into them. For a four-step job it first turns the key and seed slots, then it
runs the passes of the specification, each of which streams residues from the SRAM or from
a slot into the engine, through the drain multiplier and back to an array or to the output
stage. The output stage holds the 2^20 result bits of a block until the emitter has sent
them.

=========================  ==============================================================
File                       Contents
=========================  ==============================================================
``pass_sequencer.sv``      job setup, pass table, engine feed, sink, abort, engine clear, scrub, counters
``transpose_buffer.sv``    32 x 32 corner turn of the slots
``bit_unpack.sv``          slot reads for a segment and the residues of its points
``point_sweep.sv``         point order of a pass and the array index of each point
``sram_arbiter.sv``        command queues, arbitration and response routing of one device
``read_stream.sv``         read requests, credits and merging of the two devices' responses
``output_repack.sv``       bit 0 of the inverse results to output stage addresses
``sequencer_fifo.sv``      queues of the above, in registers, LUT RAM or block RAM
``output_stage.sv``        2^20-bit result store
=========================  ==============================================================

Job flow
--------

A job starts with ``job_valid`` and the slots, n and m. The sequencer takes the job into a
register and starts it in the next clock, and ``job_ready`` is low in that clock, so that
key_control's ``job_valid`` reaches no state decode. Setup then takes four clocks and
derives L, N1 = 2^ceil(L/2) and N2 = 2^floor(L/2) for L >= 12, the device hash bit, the
value N^-1 mod p = p - 11 * 2^(21 - L) and the number of slot groups and unpack entries.
A job with L <= 11 runs the three steps of the specification as one segment each. A
four-step job turns the key slot and then the seed slot, and runs the six passes below.
Every step ends with both write queues empty, because a read of the next step may
otherwise pass a write that is still queued.

=====  ===========  =======  ========  =======================  ===========
Pass   Source       Order    Segment   Drain operation          Sink
=====  ===========  =======  ========  =======================  ===========
1      key slot     columns  N1        twiddle                  array A
2      array A      rows     N2        pass                     array A
3      seed slot    columns  N1        twiddle                  array B
4      array B      rows     N2        pointwise, array A rows  array B
5      array B      rows     N2        inverse twiddle          array B
6      array B      columns  N1        pass                     output stage
=====  ===========  =======  ========  =======================  ===========

The one-segment steps use the same machinery with N1 = N and N2 = 1. They unpack the key
into array A, unpack the seed and multiply it by array A into array B, and transform array
B back into the output stage. Array index a lives on device a[0] xor a[h] at word
base + (a >> 1), with h = floor(L/2) for four-step jobs and h = 1 otherwise. The two points
of a beat are always on different devices, so each beat is one command on each device.

``point_sweep`` produces the array index of each beat. In column order the points of
segment g are a = j N2 + g, in row order a = g N2 + j, and a beat carries positions j and
j + 1. The source, the multiplicand stream and the sink each have their own sweep, and the
unpack steps the source sweep. ``drain_op_first_segment`` is pulsed when a pass starts,
when the engine and the drain multiplier are empty.

Transpose step
--------------

The word order after the turn is the one given in the specification, section Slot
layouts. Transposed word 1024 G + 32 i + k holds column 32k + i of rows 32G to 32G + 31,
and these 32 words are the same 32 words that held block k of the group in natural order
(words 1024 G + 32 r + k). Each block is therefore turned in place on its own. All its
words lie on device k[0].

For each block the corner turn reads the 32 natural words into 32 row registers, then
writes the 32 columns back, one word a clock. The next block, on the other device, is read
while these writes drain. The step covers ceil(n / 32768) key groups and
ceil((n + m - 1) / 32768) seed groups with 32 blocks each. It costs about 86 clocks a
block with the SRAM model of the unit testbench (14 and 19 clocks of read latency), which
is 272K clocks for a 2^20-bit block, because each block waits for its own reads.

Ingest writes only the first ceil(b / 32) words of a slot, with b = n for the key and
b = n + m - 1 for the seed. The rest of the last group holds what the SRAM held before,
which after power-up is random data with random parity. The corner turn therefore reads
row r of block k in group G only when the word's first bit is inside the slot, that is
when 32 (1024 G + 32 r + k) < b. The word index grows with r, so the rows read are the
first rows of the block, and the others keep the zeros to which the row registers are
cleared at the start of every block. A block without such a row is written as 32 zero
words and is not read at all. Every word of every turned group is still written, so each
word that the unpack reads later was written by the same block, and the transposed slot
holds zero past bit b. The test is registered one row ahead, which keeps its comparator
out of the request path.

Zero padding written at ingest would have cost up to 1,023 more SRAM writes a slot and a
word count per slot in key_control. The zeros of the corner turn save the reads of the
padding instead, and they cost 81 TRELLIS_COMB cells and 2 flip-flops of the pass
sequencer (section Resources and timing). The clear of the row registers accounts for 22
LUT4 of these in synthesis. It is kept because the padding would otherwise receive rows
of an earlier block, which may belong to another key.

Unpack
------

A column pass needs, for column g, the N1 points t = j N2 + g. With q = 1024 / N2 and
p = log2 q, position j is found in bit (j >> p) mod 32 of entry e = {j >> (p + 5), j mod q},
and entry e = G q + s is transposed word {G, g[4:0], (s N2 + g)[9:5]}. A column has
max(1, N / 2^15) q entries, 64 at most. A one-segment step reads natural words, entry
e = t >> 5 and bit t mod 32, which is the same rule with p = 0.

Entries are read in order into two banks of 64 x 32 bits (even and odd entries) that hold
two segments, so the reads of segment g + 1 overlap the emission of segment g. Only the
entries of groups that hold block bits are read, and every point with t >= n (key) or
t >= n + m - 1 (seed) unpacks to 0, whatever the slot holds there. A bit of 1 unpacks to
R mod p for the key and to N^-1 mod p for the seed.

SRAM command streams
--------------------

Each device has an ``sram_arbiter`` with a write queue and two read queues of four
entries. Ingest has priority over everything else. The write queue and the two read
queues (engine source and pointwise multiplicand) take turns in a round robin. A chosen
command enters a pair of command registers that drive the controller port, so the
controller's ``cmd_ready`` reaches no arbitration logic. Pushes into the queues come from
register stages and look at a ready flag one clock ahead.

A ``read_stream`` issues a beat as a pair of reads, one on each device, or as one read
for the unpack and the corner turn. It keeps an order queue of beats and one response
queue per device in block RAM, and merges the two devices' responses in request order.
At most ``READ_CREDITS`` = 64 beats of a stream are in flight or queued, and the
response queues hold that many, so ``rsp_ready`` is high at all times and a response
never waits for the engine. A tag queue per device records which stream each outstanding
read belongs to, 128 deep, which the credits keep from overflowing. The credits cover a
read round trip of up to about 60 clocks at one beat a clock.

Within a pass no array word is read after it has been written. In-place passes write a
row or column only after the engine has returned it, and every read of that segment has
already been answered.

Ingest writes key word w of slot s to device w[0] at 0x200000 + s 0x4000 + (w >> 1) and
seed word w to 0x240000 + s 0x8000 + (w >> 1), through a two-entry queue. An ingest word
waits only for the two command registers ahead of it on its device. In the unit test that
ingests a block while another runs, the longest wait was 0 clocks with the controller
model, 4 clocks with the model refusing 30% of the commands, and 21 clocks with the
controller RTL (``make unit-sequencer`` and ``make unit-sequencer-controller``).

Output stage
------------

Bit address A (20 bits) is held in bank {A8 xor A10, A7 xor A9, A6, A2, A1, A0} of 64
banks of 16K x 1 (one DP16KD each), at word {A[19:9], A[5:3]}.

The two bits that pass 6 writes in one clock are positions j and j + 1 of one column,
t and t + N2 (t + 1 in a one-segment step). Their addresses differ in bit h = log2 N2 only,
because j is even, so they always meet different banks, and their words differ at most in
bits 9 and 10, which are chosen per bank. The eight bits of a byte differ in A[2:0] only,
so a read meets eight banks at one shared word, and three address bits select the bank of
each bit. A simulation assertion reports two writes to one bank.

A read presents ``read_address`` in one clk_mem clock, and ``read_data`` is valid two
clocks later. The block RAM output is registered next to each RAM, and the byte is
selected from those registers by logic, for the reader to register. ``read_enable`` gates
the RAM reads. A clear writes zeros over the 2^14 words of all banks at once, which takes
16,384 clk_core clocks, and ``clear_done`` is pulsed at its end. Writes are ignored while
the clear runs.

Abort, parity errors and zeroization
------------------------------------

A parity error on any response, or ``zeroize``, aborts a running job. The sequencer then
issues no new command, fills the engine segment that it has started with zeros, feeds
zeros as the multiplicand and discards what the drain multiplier returns and what the
SRAM answers. When no read is outstanding, no write is queued and the engine has returned
every beat, it pulses ``done_valid`` with ``done_error``. This assumes that the engine
returns every beat and that every read is answered, also during zeroization. A
controller held by a clk_mem reset while it discards answers none and raises
``sram_drop`` instead (SRAM controller manual, section Zeroization). From the next clock
that device's arbiter presents no command, takes its own command registers as if the
controller had, and answers each read of its tag queue with a zero word without a parity
error, one a clock. It keeps doing so until its tag queue is empty and ``sram_drop`` has
fallen, so the abort, the clear and the scrub end while clk_mem stays in reset. A
parity error seen in the last clocks of a job is reported with
``done_error`` as well. The abort lasts as long as the engine needs to finish the buffers
it holds. That is at most about 21,000 clocks, for three buffers of 2^11-point segments
(5,659 clocks each in the engine manual, section Throughput) and the drain of the last.

An abort leaves the job's control state as a reset does, so that the next job starts
from it. The unpack clears its segment counts, its pipeline and its output queue, and the
corner turn returns to idle. The three sweeps stop where they were, and nothing steps them
until the next pass restarts them. The unpack counts matter here, because an unpack sweep
is still active after the abort and a count left standing would let the unpack emit into
a queue that nothing pops, after which the next unpack pass never starts. The flag that
marks the end of a slot's corner turn is cleared too, since a job that kept it would skip
its own key turn.

While ``zeroize`` is high and no job runs, the sequencer first clears the engine and the
drain multiplier and then scrubs its own storage, after which it raises ``scrubbed``. It
holds ``scrubbed`` until ``zeroize`` falls, and no job is accepted while ``zeroize`` is
high. Both steps run to their end even if ``zeroize`` falls meanwhile, so that no partial
segment is left in the engine. The output stage is cleared by its own means.

Engine clear
~~~~~~~~~~~~

The engine has no clear port, so the sequencer overwrites its banks by streaming zero
segments through it. It loads a pass of forward segments of two points (l = 1) with the
drain operation pass, pulses ``drain_op_first_segment`` and feeds 3 x 4,096 = 12,288 beats
of zeros, one a clock, each a whole segment with ``engine_in_last`` set. The drain
multiplier's output is taken on every clock and discarded. No SRAM command and no output
stage write is issued, and no sweep moves. The number of buffers is the parameter
``ENGINE_BUFFERS`` (3, the engine's count).

Every bank row of the three buffers is overwritten, for these reasons.

1. The clear starts with no beat in the engine or the drain multiplier, because an abort
   and a finished job both end only after the last beat has left the drain multiplier.
   Every buffer is then free and none is open for filling.
2. The engine closes a filling buffer when it holds 8,192 points, when the next segment
   differs in size or direction, or, with the lanes idle, when the input register has
   been empty for 16 clocks (engine manual, section Buffer rotation). Every zero segment
   has the same size and direction. The feed offers a beat on every clock from the first
   to the last, and the input register takes a beat whenever it is empty, so it is never
   empty on two clocks in a row. Each buffer therefore closes at exactly 8,192 points,
   after 4,096 beats.
3. The fill pointer moves over the three buffers in turn, so the 12,288 beats fill three
   different buffers, which are all of them.
4. Beat i of a buffer writes addresses 2i and 2i + 1, so the 4,096 beats write each
   address from 0 to 8,191 once. Address a is held in row a[12:4] of bank
   a[3:0] xor a[7:4] xor a[11:8] xor a[12]. The 16 addresses of one row differ in a[3:0]
   alone and so meet 16 different banks. The 8,192 addresses therefore cover the 16 x 512
   rows of the buffer.
5. The single butterfly stage of each buffer reads only zeros from it and writes back
   0 + 0 = 0 and mont(0 - 0, w) = 0 to the rows it read. The drain only reads. The rows
   hold zero from their fill onwards.

The registers of the compute and drain paths are covered as well. The bank read
registers, the crossbars, the lane pipelines and the drain's selection registers load on
every clock, without an enable, from the bank outputs or from one another. When ``scrubbed`` rises every bank
has held zero for at least the 4,096 clocks of the last drain, far longer than any of
these pipelines, so they hold zero, or in a Montgomery reduction the value that a zero
product leaves. The engine's two-entry input register, its 16-entry output queue, the
sequencer's two-entry slice in front of the drain multiplier and the drain multiplier's
16-entry result queue are rings through which 12,288 zero beats pass, and the scrub clears
the slice as well.
In pass operation the drain multiplier multiplies by R mod p, so its multiplier register
no longer holds a pointwise multiplicand. The lanes' twiddle operands and the drain
multiplier's twiddle chains hold powers of w, which do not depend on the key.

Any size from l = 1 to 11 fills a buffer with 8,192 points, and l = 1 is used because a
buffer then needs one stage of 512 clocks, so the lanes never hold up the fill or the
drain. The drain of the first buffer starts after its fill and its stage, and the last
beat leaves about 4,096 + 512 + 3 x 4,096 = 16,896 clocks after the first beat. With
l = 11 the lanes need 11 stages of 512 clocks a buffer, and a run of the zeroize cases with
that size took 25,451 clocks from the abort to ``scrubbed``. l = 0 is not used, because
the engine hands such buffers to the drain without running the lanes.

Scrub
~~~~~

After the engine clear, the sequencer scrubs itself for 256 clocks. Every queue, response
bank, unpack bank, corner-turn register and data register that can hold key data is
overwritten with zeros twice over.

Zeroization time
~~~~~~~~~~~~~~~~

The table gives the clocks of the zeroize cases of the unit testbench, from the first
run of ``make unit-sequencer`` (controller model without refusals).

============================  =========  ===========================  ========  =========
Case                          Abort      Engine clear and scrub       Total     at 90 MHz
============================  =========  ===========================  ========  =========
zeroize during the transpose  6          17,198                       17,204    0.19 ms
zeroize in pass 4 (L = 13)    6,978      17,198                       24,176    0.27 ms
============================  =========  ===========================  ========  =========

The abort is counted from ``zeroize`` to ``done_valid``, and the clear and scrub from
``done_valid`` to ``scrubbed``. The second run, with refusals, gave aborts of 6 and 4,562
clocks. The clear and scrub took 17,198 clocks in every run, since they depend on neither
the job nor the SRAM. With the abort bound above, the sequencer is scrubbed at most about
38,300 clocks (0.43 ms) after ``zeroize``, in parallel with the 33.6 ms SRAM wipe.

Ports
-----

Besides the job, ingest, SRAM, engine and drain multiplier ports fixed in the
microarchitecture manual, the sequencer has the ports below. The engine's output runs
through the sequencer to the drain multiplier's input through a two-entry register slice
(``drain_feed``), which adds one clock of latency and no gap, so that ``engine_out_ready``
comes from the slice's count register and the drain multiplier's ``in_ready`` reaches only
the slice. Every control output to the engine and the drain multiplier
(``drain_op_first_segment``, ``drain_mul_valid``, ``drain_out_ready``, ``engine_in_valid``)
is formed from registers, the state decodes among them, and no combinational path runs from
one unit's handshake through the sequencer to the other's.

The sequencer keeps three local copies of ``reset`` (its own logic and one beside each
SRAM arbiter), set at once and released one clock after ``reset``. Every ready and valid
of the sequencer is therefore low in reset and in the first clock after it, and a transfer
offered in that clock is held for one clock.

=========================  =====  ==========================================================
Port                       Dir    Meaning
=========================  =====  ==========================================================
clk, reset                 in     clk_core and its synchronous reset, every ready low in reset
                                  and in the clock after it
zeroize                    in     level, aborts a job and starts the engine clear
sram_drop[1:0]             in     level per device, the controller's dropping
output_write_valid[1:0]    out    bit writes to the output stage
output_write_address[1:0]  out    20-bit bit addresses, differing only in bit log2 N2
output_write_data[1:0]     out    bit 0 of the residue
busy                       out    a job, an abort, the engine clear or the scrub is running
scrubbed                   out    the clear and the scrub are over and ``zeroize`` is high
sram_parity_error          out    pulsed when a response had a parity error
perf_job_clocks            out    32-bit clocks of the last job, from acceptance to done
perf_busy_clocks[1:0]      out    32-bit commands taken by each controller in the last job
=========================  =====  ==========================================================

The output stage has these ports.

=========================  =====  ==========================================================
Port                       Dir    Meaning
=========================  =====  ==========================================================
clk_core, reset            in     write side clock and reset
write_valid[1:0]           in     bit writes, whose addresses differ only in bit 0 or 6 to 10
write_address[1:0]         in     20-bit bit addresses, both driven even when one is valid
write_data[1:0]            in     bits
clear_request              in     pulse that clears the whole store
clear_done                 out    pulsed when the clear has ended
clk_mem                    in     read side clock
read_enable                in     read the address of this clock
read_address               in     byte address a, 17 bits
read_data                  out    bit j is bit address 8a + j, valid two clocks after a
=========================  =====  ==========================================================

Block time
----------

The table gives the clocks of each step of a 2^20-bit block (n = m = 2^20, L = 21), with
the engine and drain multiplier RTL in both runs. The first column comes from
``make unit-sequencer-full``, with the controller model of the unit testbench, which
takes one command a clock and answers reads after 14 and 19 clocks. The second comes from
``make unit-sequencer-controller-full``, with two ``sram_controller`` instances and their
SRAM models.

==============  ================  ================  =============================================
Step            Controller model  Controller RTL    Bound
==============  ================  ================  =============================================
transpose       271,910           258,086           read round trip of each block, setup included
1               1,456,975         1,456,973         engine, 1,024 segments of 2^11 points
2               2,098,160         2,561,021         SRAM, a read and a write a beat on each device
3               1,457,007         1,457,005         engine
4               3,145,729         3,622,452         SRAM, two reads and a write a beat a device
5               2,098,160         2,555,662         SRAM
6               1,456,944         1,456,937         engine
block           11,984,885        13,368,136
block time      133.2 ms          148.5 ms          at 90 MHz
rate            7.87 Mb/s         7.06 Mb/s
==============  ================  ================  =============================================

Each controller took 10,633,216 commands in the block. With the model, the SRAM-bound
passes keep both command ports busy on every clock, and the block comes within 1.5% of
the 131.25 ms of the specification's model. The difference is the transpose step, which
waits for the reads of each block, and the pass changes. With the controller RTL the
controller takes a command on 82% to 87% of the clocks of passes 2, 4 and 5, and the
block takes 148.5 ms, a margin of 1.18 on the 174.8 ms that 6 Mb/s allows. An earlier run
of the same target, before two rewrites that leave the logic unchanged, took 13,401,514
clocks.

Letting one queue keep the port for up to 32 commands, so that the controller sees longer
runs of one direction, was tried at N = 2^17 with the controller RTL. With a 32-entry write
queue it shortened pass 2 from 157,729 to 145,561 clocks and the block by 3.7%, but cost
about 500 LUTs and missed 120 MHz. With the 4-entry write queue it gained 2.6% for about
160 LUTs and most of the clock margin. Neither was kept.

Resources and timing
--------------------

Both units were placed and routed alone by ``make sequencer-ooc``, which runs
``synth_ecp5 -nowidelut`` and
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static``
with seed 1 (120 MHz for clk_core, 166 MHz for clk_mem). Seeds 2 and 3 were run on the
pass sequencer with the same command and netlist.

=================  ============  ======  =====  ======  =============================
Unit               TRELLIS_COMB  FF      LUT    DP16KD  Fmax (seed 1, 2, 3)
                                         RAM
=================  ============  ======  =====  ======  =============================
pass_sequencer     6,138         3,762   87     6       122.3, 120.9, 129.3 MHz
output_stage       585           118     0      64      clk_core 176.5, clk_mem 203.4 MHz
=================  ============  ======  =====  ======  =============================

The corner turn takes about 1,000 of the pass sequencer's LUTs, for the 32 column
multiplexers of 32 inputs each. The plan allows 4,500 LUTs and 12 block RAMs for the
sequencer with its unpack and repack. The pass sequencer alone exceeds that LUT share by
about 1,600 and uses 6 of the block RAMs. The output stage's 64 block RAMs are planned
separately.

Before the corner turn skipped the padding, the same command gave 6,057 cells, 3,760
flip-flops and 133.6, 128.1 and 136.7 MHz. The critical paths of the three seeds now run
through the output repack, an SRAM arbiter and the engine feed, none of which changed.

Verification
------------

The unit testbench (``tests/unit/pass_sequencer``) drives the sequencer with the
``ntt_engine`` and ``drain_multiplier`` RTL, two models of the controllers' core side
and the output stage. It ingests key and seed through the ingest port, with random bits
past the block in the last words and stale data in every slot, runs the job, reads the
m bits back through the output stage's read port and compares them bit for bit with the
direct GF(2) Toeplitz product of the reference model (``model/toeplitz_ref.cpp``). It also
checks the segment boundaries at the engine input and the drain output.

=============================  ==================================================================
Case                           What is checked
=============================  ==================================================================
N = 1, 2, 16, 128, 2^11        one-segment steps, including single-point segments
N = 2^11 and 2^12 all ones     largest coefficients
N = 2^12, 2^14, 2^17           four-step passes, several slot groups at 2^17
ingest during a job            a second block ingested while the first runs, longest ingest wait
parity fault                   a planted fault on a key word gives ``done_error``
zeroize                        abort during the transpose and in pass 4, ``done_error``, job port
                               closed, no nonzero word left in the sequencer's storage, in the
                               banks of the three segment buffers or in the registers of the
                               lanes, the drain path and the drain multiplier once ``scrubbed``
                               is high (and some found before the clear), no SRAM command or
                               output stage write during the clear and scrub
after zeroize                  a block runs correctly after the clear
abort and next block           zeroize as the key slot's turn ends, and 1,000 clocks into
                               pass 1 and into pass 3 (the unpack passes), each followed by a
                               block that must finish and match the model
output stage clear             every byte reads zero afterwards, clocks of the clear
power-up                       n = 1000, 1025, 20000 and 32868 with both SRAMs holding random
                               words that fail parity, and no read of a word that no command
                               has written since the case began
n = m = 2^20, random and ones  full-size blocks, and the block time of each step
=============================  ==================================================================

``make unit-sequencer`` runs the list twice, the second time with the controller model
refusing 30% of the commands and ingest without gaps, and then runs three blocks with one
key bit flipped at ingest, which must all differ from the model. All 25 cases passed in
both runs, and the planted run failed 3 of 3 as required. ``make unit-sequencer-controller``
runs thirteen of the cases (N = 16, 2^11, 2^12 all ones, 2^14, 2^17, ingest during a job,
parity fault and the block after it, zeroize in pass 4 and the block after it, the block
after a zeroize in pass 1, power-up with n = 1025 and 32868) with the controller RTL, and
all passed. Both full-size blocks
passed with the model, and the random one with the controller RTL. The full-size runs
predate the engine clear and the padding test of the corner turn and were not repeated.
A block of n = m = 2^20 fills its groups exactly, so by construction the corner turn
issues the same commands for it as before.

``make unit-sequencer-abort-sweep`` (not in CI, about 70 s) raises ``zeroize`` 0, 1, 2, 3,
5, 8, 13, 21, 50, 200, 1,000 and 3,000 clocks into each of the six passes of a job with
n = 4000 and m = 3000 (L = 13), and once as the key slot's turn ends, and runs a block
after each clear. All 73 blocks finished and matched the model. On the sequencer before
the abort cleared the unpack counts, the blocks after an abort 50 clocks or more into
pass 1 or pass 3 hung, 8 of the 73, and the target failed. The aborts up to 21 clocks in
came before the first entries of the unpack had arrived. On the sequencer before the
abort cleared the flag of the corner turn, the block after the abort as the key slot's
turn ends differed from the model in 600 of 1,200 bits (578 in the same case of
``make unit-sequencer``), because its own key turn was skipped.

In the power-up cases every word of both SRAMs fails parity until it is written, in the
controller model and in the SRAM model behind the controller RTL alike. The testbench
records the writes at both command ports and counts the reads of other words. The same
cases on the earlier corner turn, which read whole groups, failed for n = 1025, 20000 and
32868 with 20, 12 and 20 such reads (the first at 0x208020 on device 0 for n = 1025). The
option ``+plant_unwritten=1`` leaves out the last key word at ingest, and
``pass_sequencer_tb +suite=power_up +plant_unwritten=1`` failed 3 of 3 cases with one such
read each.

The zeroize checks read the bank memories, the bank read registers, the lane pipelines,
the crossbar, drain and queue registers of the engine, the sequencer's slice in front of
the drain multiplier and the multiplier and result queue of the drain multiplier by
hierarchical reference. ``make unit-sequencer-scrub-fault``
builds the testbench with ``ENGINE_BUFFERS`` = 2, so that the clear fills two buffers
only, and requires the zeroize case to fail. It reported 8,192 bank rows and 224
registers not zero, the lanes among them, because they keep reading the buffer that was
left. A build with ``ENGINE_BUFFERS`` = 0, which leaves the clear out, was run once outside
the make targets, and the same case reported 24,574 bank rows and 338 registers not zero.

The controller's wipe was not exercised with the sequencer. A reset of the sequencer, and
with the controller RTL of both controllers, was exercised only during an abort (below),
not in the middle of a job or during the clear.

Events during an abort
~~~~~~~~~~~~~~~~~~~~~~

The event cases start an abort, by zeroize at a set point of a job or by a parity error on
a set read, and let a second event come a set number of clocks after the abort's first
clock: a reset with zeroize raised in the same clock, as a clk_core reset is a zeroization
trigger, a zeroize during a parity abort, or the next block's key and seed offered on every
clock. A run of each abort alone measures its length first, and the events then come at
fractions of that length, up to its last clock. Each case requires the following.

* The abort ends with a single ``done_valid`` and ``done_error``, within the abort bound
  and with every unit idle. After a reset no done pulse comes at all.
* No output stage write comes after the abort's first clock, and no SRAM command, output
  stage write or engine transfer comes between the done pulse or the reset and the next
  job, other than the next block's ingest.
* Where zeroize is high, ``scrubbed`` rises within 38,300 clocks of zeroize or of the reset,
  the checks of the zeroize case hold, and the aborted block's output window reads zero
  after the output stage clear.
* An ingest word is taken while the abort runs, and the next block ends without
  ``done_error``, matches the model and reads only slot words written since its ingest
  began and array words written by its own job.

The parity cases of the source reads arm the fault on the key or seed slot as the slot's
turn starts, on array A as pass 2 of a four-step job starts, and on array B as pass 4, 5 or
6 (pass 3 of a one-segment job) starts. The error must arrive in that turn or in the source
stream of that pass. The results below are those of the RTL of release 1.0 (run record 16).

===============================================  =====  ==============================================
Run                                              Cases  Result
===============================================  =====  ==============================================
``make unit-sequencer-abort-events``             41     passed, 5 aborts with events at their first,
                                                        middle and last clock
``make unit-sequencer-abort-events-sweep``       454    passed, 17 aborts with events at 14 points
                                                        each (188 resets, 61 zeroizes, 188 ingests),
                                                        longest abort 3,939 clocks, ``scrubbed``
                                                        17,208 clocks after every reset and 17,200 to
                                                        21,050 clocks after zeroize
``make unit-sequencer-parity-sources``           30     passed, first and last read of each device
``make unit-sequencer-parity-sources-sweep``     342    passed, N = 128 to 2^17, up to 12 reads of
                                                        each device, longest abort 9,861 clocks
``make unit-sequencer-controller-abort-events``  33     passed with the controller RTL, middle read of
                                                        each device in each turn and array source,
                                                        resets, zeroizes and ingests in two aborts
===============================================  =====  ==============================================

Back-to-back ingest keeps an abort waiting, because ``quiet`` requires the arbiters'
command registers to be empty. In the sweep it made an abort up to 184 clocks longer than
the same abort alone (510 against 326 clocks). On the card a parity error raises zeroize,
which stops ingest, so ingest lengthens an abort only until zeroize arrives.

No case showed a fault of the sequencer.
