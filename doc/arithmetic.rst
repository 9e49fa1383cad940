Arithmetic, Models and Budget
=============================

The card computes each key bit y[i] as bit 0 of c[i + n - 1], where c is the cyclic
convolution of length N = 2^L of the seed and the key, N being the smallest power of two
with N >= n + m - 1. The conventions of the transform (Montgomery form, unpack constants,
segment transform, four-step index mapping and drain operations) are fixed in the
microarchitecture manual, section Arithmetic conventions and the sections after it. This
manual derives the bounds that the arithmetic relies on, describes the two software models
and their vector formats, and works out the SRAM and lane budget as a function of n and m.

Montgomery reduction
--------------------

A product t = a b of two residues below p = 11 * 2^21 + 1 is reduced by two identical steps.

.. code-block:: text

   q = (-t) mod 2^21
   u = floor(t / 2^21) + (t mod 2^21 != 0) + 11 q

Because p = 1 mod 2^21, t + q p is a multiple of 2^21 and u = (t + q p) / 2^21 exactly.
The carry term stands for (t mod 2^21 + q) / 2^21, which is 1 unless t mod 2^21 = 0. After
two steps u = (t + Q p) / 2^42 with Q < 2^42, so u = a b 2^-42 mod p before the final
subtraction.

The bounds follow from t <= (p - 1)^2 and q <= 2^21 - 1 in each step.

=====================  ===========================================  =====================
Value                  Bound                                        Width
=====================  ===========================================  =====================
t                      (p - 1)^2 = 532,163,627,843,584              49 bits
u after step 1         276,824,053                                  29 bits
u after step 2         p + 120                                      25 bits
=====================  ===========================================  =====================

One conditional subtraction of p therefore gives a result below p. The transform model
asserts u < p + 122 on every product and checks that both operands are below p. The
largest u found among the mont_mul vectors is p + 118.

Coefficient bound
-----------------

A coefficient of the linear convolution counts at most n products of bits, so it is at most
n <= 2^20 < p and equals its residue. The linear convolution has 2n + m - 2 terms, so with
N >= n + m - 1 a wrapped term lands only below index n - 1, and indices n - 1 to
n + m - 2 are exact. Elsewhere a cyclic coefficient may hold two counts, at most 2n. The
transform model checks both bounds on every block.

Reference model
---------------

``model/toeplitz_ref.cpp`` computes y = T x over GF(2) from the matrix definition
T[i][j] = s[i - j + n - 1] and never uses a transform. With the key reversed,
xr[j] = x[n - 1 - j], row i is the parity of xr AND s[i .. i + n - 1]. For each bit shift
r = 0 .. 63 the seed is shifted down by r once, so the window of every output
i = 64 a + r starts at word a of that copy. Eight outputs of one shift are accumulated
together by XOR over 128-bit words and reduced to parity at the end. The 64 shifts are
shared among up to eight threads. The direct product of a 2^20 by 2^20 block takes
2^34 word operations.

==================================================================  ======================  ==============
Run                                                                 Model, n = m = 2^20     Time a block
==================================================================  ======================  ==============
``pa_model bench --n 1048576 --m 1048576 --count 2 --threads 1``    reference, one thread   4.3 and 5.1 s
``make model-full``, 30 random blocks, two threads                  reference               2.5 to 4.7 s
``make model-full``, 30 random blocks                               transform               1.8 to 3.6 s
``make model-full``, all ones, two threads                          reference               4.3 s
==================================================================  ======================  ==============

The times were taken on the shared build machine while other jobs ran (load average near 8
on 15 cores), which explains their spread. The 30 blocks of ``make model-full`` took 109 s in
the reference model with two threads (3.6 s a block on average), and the whole target took
3 min 28 s.

The model is checked against a bit-by-bit product on 458 blocks: every n in 1, 2, 63, 64,
65, 127, 128 and 129 with every m in 1, 2, 63, 64, 65, 128 and 129, n = m = 1 in all ones,
and 400 random sizes up to 300, a tenth of them all ones.

Transform model
---------------

``model/ntt_model.cpp`` follows the card's arithmetic step for step. The segment transform
is decimation in frequency with the lane's butterfly (out_a = a + b, out_b =
mont(a - b, w)) and a bit-reversed drain into natural order. Twiddle factors are read from
a table of the 2^21 Montgomery powers of W. For L <= 11 the block is one segment, and for
L >= 12 it runs the four passes with the inter-pass twiddles and the pointwise product on
the drain. The residues on the segment streams, the drain streams and in the arrays are
therefore the ones the card must produce at the same points, whatever order the engine
uses inside a segment.

The model accepts m > n so that the case n = 8, m = 9 (N = 16) can be run, although the
card limits m to n.

Model tool
----------

``pa_model`` is built by ``make model-tool`` into ``build/model/``.

=============================================  ==============================================================
Command                                        Function
=============================================  ==============================================================
``case --n N --m M --prng S`` or ``--ones``    writes a case with its reference output
``reference FILE``                             recomputes the reference output of a case and compares
``transform FILE``                             runs the transform model on a case and compares
``check --n N --m M --count K``                generates K blocks and compares both models
``bench --n N --m M --count K``                times the reference model alone
``selftest [--full]``                          the self-checks below, ``--full`` adds L = 17 to 21
``vectors mont_mul | butterfly``               unit vectors, ``--random K`` adds K random ones
``vectors segment``                            segments of ``--logs A-B`` in ``--direction``, ``--per-size K``
``vectors drain``                              twiddle passes of ``--twiddle-logs A-B``, pointwise and pass
                                               passes of ``--other-logs A-B``
=============================================  ==============================================================

``--threads T`` sets the reference model's threads (default the core count, at most eight),
and ``--plant`` corrupts one output bit so that the comparison can be seen to fail.

The self-test checks the field constants, 10^6 Montgomery products against a b R^-1 mod p,
the reference against the bitwise product, every segment size in both directions against the
transform's definition, the four-step passes for L = 12 to 21 against a plain radix-2
transform (spectrum in transposed order, inverse back to N x), and the transform model
against the reference on these blocks: N = 1 (random and all ones), N = 2, n = 8 with
m = 9 and n = 9 with m = 8 (N = 16), N = 128, N = 2^11 and 2^12, N = 2^13, a mid size,
all ones at 2^15, m = 3, n = m = 2^19 + 1 (random and all ones) and n = 2^20 with
m = 2^20 (random and all ones) and m = 400,000.

File formats
------------

All files are text with whitespace-separated fields. Residues are hexadecimal without a
prefix, seven digits.

Case files (``tests/cases/blocks/``) begin with a comment line naming the command that
wrote them. Then follow ``n``, ``m``, ``key``, ``seed`` and ``output``, each keyword
followed by its value or word count. Bits are packed 32 to a word as in SRAM (stream bit
32w + j in bit j of word w), written as eight hexadecimal digits, eight words a line, with
unused bits of the last word zero. ``make model-cases-write`` rewrites the committed cases,
and ``make model-cases`` checks that they match their commands and that both models
reproduce their outputs.

Vector files begin with a record count and hold one record a line.

============  ==================================================  ========================================
File          Header and record                                   Meaning
============  ==================================================  ========================================
mont_mul      count, then ``a b y``                               y = mont(a, b)
butterfly     count, then ``a b w out_a out_b``                   one lane butterfly
segment       count, then per segment ``l inverse`` and 2^l       point j of the input and point j of
              lines ``x y``                                       the transform
drain         count, then per pass ``op inverse L l segments``    ``in1`` and ``mul1`` are zero and
              and one line per beat                               ``out1`` is not compared when l = 0
              ``in0 in1 mul0 mul1 out0 out1``
============  ==================================================  ========================================

The mont_mul vectors hold every pair of fifteen special operands (0, 1, 2, 3, 2^21 - 1, 2^21,
2^21 + 1, 2^24, (p - 1) / 2, (p + 1) / 2, p - 2, p - 1, R mod p, R^2 mod p and one random),
products with t mod 2^21 = 0 in the first step, in the second step and in both, q = 1 and
q = 2^21 - 1 in each step and in both, results of p - 1, the 48 largest values of u above
p found among products of operands near p, and random products (a quarter of them near p).
``pa_model`` prints how many vectors fall in each case.

Unit testbenches
----------------

Each testbench is built with ``verilator --binary --timing`` from the packages, the unit's
own file and the rest of ``rtl/`` as a library, and reads the vectors that its make target
generates into ``build/model/``. ``PLANT=k`` on any target flips bit 0 of expected value k
(of the model checks, one output bit), so that every comparison can be seen to fail.

==========================  =========================================================================
Target                      Checks
==========================  =========================================================================
unit-mont-mul               one product a clock, every result MONT_LATENCY clocks later
unit-butterfly-lane         random issue gaps with garbage operands between, out_valid exactly
                            LANE_LATENCY after in_valid, both results and an 18-bit tag
unit-drain-multiplier       twiddle passes for L = 12 to 16 in both directions, pointwise and pass
                            for l = 0 to 11, random stalls on all three streams, then the same
                            passes at full flow with at most 40 clocks beyond one beat a clock for
                            l >= 6. No ready may be asserted during reset.
unit-drain-multiplier-full  the same for L = 12 to 21 and l = 6 to 11 (in FULL_TESTS)
unit-ntt-engine             three segments of every l = 0 .. 11 in each direction with random
                            stalls, a shuffled mix with a reset in mid-traffic, and 32 segments of
                            l = 10 and l = 11 in each direction at full flow
==========================  =========================================================================

The op_first_segment pulse is given for one clock with in_valid low, and the first beat of
the pass may follow in the next clock. Each pass is drained before the next begins.

The second point of an l = 0 beat is driven with p - 1 and must be ignored. The engine
testbench compares every beat and out_last, and fails if conflict_stalls is ever
nonzero, if busy is low while a beat is held, if busy stays high 64 clocks after the last
result, if a result appears that has no input, or if a beat is accepted during reset. After
the mid-traffic reset the cut segment is fed again from its first beat and no earlier result
may appear. At full flow the clocks a segment are taken from the end of the eighth segment of
a run to its last, and must not exceed the limit that still meets 6 Mb/s (below). The
drain and engine testbenches print every clock with ``+trace``.

Budget
------

The SRAM traffic of one block, in 32-bit words, with K = ceil(n / 32) key words,
S = ceil((n + m - 1) / 32) seed words, G = Gk + Gs slot groups of 1,024 words with
Gk = ceil(n / 32768) and Gs = ceil((n + m - 1) / 32768), and N = 2^L, is listed below for
L >= 12. The corner turn reads only the words inside the slots but writes whole groups,
padding included, and the column passes read the whole groups back.

===================  ==========  ==========  ===========================
Step                 Reads       Writes      Segments (size)
===================  ==========  ==========  ===========================
Ingest               0           K + S
Transpose            K + S       1,024 G
X forward 1          1,024 Gk    N           N2 (N1)
X forward 2          N           N           N1 (N2)
S forward 1          1,024 Gs    N           N2 (N1)
S forward 2          2N          N           N1 (N2)
Inverse 1            N           N           N1 (N2)
Inverse 2            N           0           N2 (N1)
===================  ==========  ==========  ===========================

The total is 2 (K + S) + 2,048 G + 10 N words, which equals 4 (K + S) + 10 N only when
both slots fill their groups, as at n = 2^20. For L <= 11 the block runs as three one-segment steps from the slots, which read K,
S + N and N and write N, N and nothing, so the traffic is 2 (K + S) + 4 N. The SRAM share
at 6 Mb/s is the traffic times 6e6 / n blocks per second, against 2 x 125M = 250M words/s.

A segment of 2^l points takes l 2^(l-1) / 8 lane clocks, so a pass of N points takes
N l / 16 clocks and a block 3 N L / 16. Each pass takes the longest of its lane time, its
stream time (two points a clock into and out of the engine) and its SRAM time. The SRAM
command port of each device carries one command per core clock, so the two devices take
2 x 90M = 180M words/s, below the 125M words/s of each pin side. The pin side is then idle
28% of its cycles, which absorbs the bus turnaround. Ingest and transpose are counted as
command time of their own. The block time is the sum over the steps, and the sustained
rate is n over the block time. Pass changes, pipeline fill and the job start are not
counted, so the rows for small n are lower bounds on the time.

The table was produced by ``python3 model/budget.py``.

======  ======  ====  ==========  ===============  ===========  =======  ========  =========
n       m       N     SRAM words  share at 6 Mb/s  lane clocks  lane ms  block ms  rate Mb/s
======  ======  ====  ==========  ===============  ===========  =======  ========  =========
2^20    2^20    2^21  21,364,736  48.9%            8,257,536    91.75    131.25    7.99
2^20    2^18    2^21  21,266,432  48.7%            8,257,536    91.75    130.84    8.01
2^19+1  2^19+1  2^21  21,172,228  96.9%            8,257,536    91.75    130.45    4.02
2^16    2^14    2^17  1,330,176   48.7%            417,792      4.64     7.63      8.58
2^11    2^11    2^12  45,440      53.2%            9,216        0.10     0.25      8.11
2^10    2^10    2^11  8,384       19.7%            4,224        0.05     0.05      18.64
2^3+1   2^3     2^4   68          18.1%            12           0.00     0.00      23.82
2^0     2^0     2^0   8           19.2%            0            0.00     0.00      20.00
======  ======  ====  ==========  ===============  ===========  =======  ========  =========

At n = 2^20 the traffic is 48.9% of the SRAM bandwidth against the specification's 70%, and
the block runs at 7.99 Mb/s against 6 Mb/s. X forward 2, S forward 2 and inverse 1 are
SRAM-bound (23.3, 35.0 and 23.3 ms), the three column passes are lane-bound (16.0 ms each).
The lane clocks can grow by a factor of 1.79 before n = m = 2^20 falls below 6 Mb/s, which
sets the engine's limits at full flow to 1,145 clocks for a 2^10-point segment and 2,520
clocks for a 2^11-point segment (``python3 model/budget.py --segment-limit 10`` and ``11``).
A block of n = m = 2^19 + 1 needs the same N = 2^21 and runs at 4.02 Mb/s, and its traffic
at 6 Mb/s would be 96.9% of the bandwidth. ``make model-budget`` fails if n = 2^20 misses
either limit.
