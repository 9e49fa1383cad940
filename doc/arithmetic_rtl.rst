Arithmetic RTL
==============

The modular arithmetic of the transform is built from one Montgomery multiplier,
``mont_mul``, and two registered modular adders, ``mod_add`` and ``mod_sub``. The
butterfly lane combines all three, and the drain multiplier uses four multipliers for the
inter-pass twiddle and the pointwise product. Every unit is fully pipelined, accepts one
operation a clock and has a fixed latency. The latencies are localparams in
``rtl/arith_pkg.sv``, and other units must take them from there.

=================  =======  ===============================================
Localparam         Clocks   Path
=================  =======  ===============================================
``MONT_LATENCY``   6        ``a``, ``b`` to ``y`` of ``mont_mul``
``ADD_LATENCY``    1        ``a``, ``b`` to ``y`` of ``mod_add``
``SUB_LATENCY``    1        ``a``, ``b`` to ``y`` of ``mod_sub``
``LANE_LATENCY``   7        every input to every output of ``butterfly_lane``
=================  =======  ===============================================

All operands are residues below p = 23,068,673, and no unit checks this. An operand of p
or more gives an undefined result.

Montgomery multiplier
---------------------

``mont_mul`` computes ``y = a b 2^-42 mod p``. The operands are split at bit 18, and the
four partial products (18 x 18, 18 x 7, 7 x 18 and 7 x 7 bits) are inferred by Yosys as
four MULT18X18D blocks without internal registers, each between fabric registers. The
reduction takes two 21-bit steps and uses carry chains only.

Because p = 1 + 11 2^21, the inverse of p modulo 2^21 is 1. One step of the reduction on
a value t is written as

``u = floor(t / 2^21) + p - 11 (t mod 2^21)``

which equals the specification's step ``floor(t / 2^21) + (t mod 2^21 != 0) + 11 q`` with
``q = (-t) mod 2^21`` whenever t mod 2^21 is nonzero, and exceeds it by p when t mod 2^21
is zero. Both are congruent to t 2^-21, and this form needs neither the negation nor the
zero test. For a product t <= (p - 1)^2 = 121 2^42 the first step gives u <= 12p - 11,
which is below 2^29, so floor(u / 2^21) <= 132. The second step gives a value v in
[12, p + 132], and one subtraction of p brings it below p.

That subtraction is decided early. The second step reaches p or more exactly when
floor(u / 2^21) >= 11 (u mod 2^21), which is possible only for u mod 2^21 <= 12. The fifth
stage therefore tests bits 20 to 4 of u for zero and computes the short difference
floor(u / 2^21) - 11 (u[3:0]), and the last stage selects that difference or v without a
further carry chain.

=====  ==========================================================================
Stage  Registered result
=====  ==========================================================================
1      operands a and b
2      the four partial products (MULT18X18D)
3      t, the sum of the partial products, and 3 (t mod 2^21)
4      u = floor(t / 2^21) + p - 11 (t mod 2^21)
5      floor(u / 2^21) + p, 11 (u mod 2^21), the early subtraction test and difference
6      y
=====  ==========================================================================

Each stage holds at most two carry chains in series. The multiplications by 11 and 3 are
shifts and adds.

Modular adder and subtractor
----------------------------

``mod_add`` forms a + b and compares it with p, and its register takes a + b or a + b - p.
``mod_sub`` takes a - b when a >= b, and a + p - b otherwise. Both have one register stage.

Butterfly lane
--------------

``butterfly_lane`` is the decimation-in-frequency butterfly with the ports given in the
microarchitecture manual. The difference ``in_a - in_b mod p`` from ``mod_sub`` goes to a
``mont_mul`` together with ``in_twiddle``, delayed by ``SUB_LATENCY``. The sum from
``mod_add`` is delayed to ``LANE_LATENCY`` in a register chain, and so are ``in_valid`` and
``in_tag``. The parameter ``TAG_WIDTH`` (default 16) sets the tag width. The lane has no
reset. The valid chain is cleared by its initial value at configuration, and after any
reset of the caller it is empty again once ``in_valid`` has been low for ``LANE_LATENCY``
clocks.

Drain multiplier
----------------

``drain_multiplier`` multiplies each point of the engine's output stream by a twiddle, by
the pointwise multiplicand or by one (``R mod p``), according to ``op``. The two points of a
beat go through two ``mont_mul`` instances, so a beat is accepted every clock when the
result stream is not held.

Ports
~~~~~

The ports are those of the microarchitecture manual, with the clock and a synchronous
reset added.

==================  =====  ==============================================================
Port                Dir    Meaning
==================  =====  ==============================================================
clk                 in     clk_core
reset               in     synchronous reset, empties both queues and stops the generator
in_valid/ready      in     segment stream, 2 x 25 bits in ``in_data``, ``in_last``
op                  in     00 pass, 01 twiddle, 10 pointwise, 11 treated as pass
op_inverse          in     negative twiddle exponent
op_log_length       in     L, 12 to 21, used in twiddle passes
op_log_segment      in     l, points a segment 2^l
op_first_segment    in     one-clock pulse before the first beat of a pass
mul_valid/ready     in     multiplicand stream, used in pointwise passes
out_valid/ready     out    results, ``out_data`` and ``out_last``
==================  =====  ==============================================================

``op`` and its fields are sampled in the clock of ``op_first_segment`` and must then be held
until the last beat of the pass has been accepted, because each beat selects its
multiplicand from ``op`` when it is accepted. ``in_ready`` is low in the clock of the pulse,
and the pulse must not come before the last beat of the previous pass has been accepted.
A twiddle pass always needs the pulse, since without it no twiddle is generated and
``in_ready`` stays low. ``in_ready`` and ``mul_ready`` are low during reset. With l = 0 a beat
holds one point, and ``out_data[1]`` is undefined.

Flow control
~~~~~~~~~~~~

The results enter a 16-entry queue in LUT RAM. A beat is accepted only while the number
of beats in the multipliers and in the queue is below 16, so ``out_ready`` may fall at any
time and no result is lost. A beat appears at the output ``MONT_LATENCY + 1`` clocks after
it was accepted, or later if the output is held. In a pointwise pass a beat is accepted
when both ``in_valid`` and ``mul_valid`` are high, and both streams are acknowledged in the
same clock.

Twiddle generation
~~~~~~~~~~~~~~~~~~

In segment g of a twiddle pass, beat b holds points 2b and 2b + 1, which need
``T_even(g, b) = w^(2bg)`` and ``T_odd(g, b) = w^((2b + 1)g)``, with w = w_L or its inverse.
Each sequence is produced by its own recurrence loop, a ``mont_mul`` behind one operand
register, so each loop holds C = MONT_LATENCY + 1 = 7 values at a time. These are C
interleaved chains. Chain c of a loop carries the beats b = c mod C and steps by
``s_g = w^(2Cg)``, so that ``T(g, b + C) = T(g, b) s_g``.

The first 2C beats of every segment are seeds. Seed c of segment g is the loop's own
output at beat c of segment g - 1, multiplied by a fixed ratio, ``w^(2c)`` for the even loop
and ``w^(2c + 1)`` for the odd loop. The outputs are kept in two 16-entry LUT RAMs, and the
ratios come from two ROMs of 512 x 25 bits (one EBR each) addressed by direction, L - 12
and c. The ROM contents are computed at elaboration by a constant function, so they follow
``MONT_LATENCY`` without a generated file. In segment 0 every seed is one. The step
``s_g`` equals ``T_even(g, C)``, which the loop delivers C beats into the segment. Beat 2C is
formed as the square of that value straight from the loop output, and the value is then
held as the step for the rest of the segment. The second group of C seeds covers the beats
before the step is known.

Every twiddle is therefore an exact product of residues, and no chain drifts.

The loops never stall. They run in rounds of C clocks, and in each round either every chain
delivers its value to a 16-entry twiddle queue and advances, or every chain is multiplied
by one and keeps its value. This keeps the twiddles in beat order. A round delivers when
the queue has room for C more pairs. After ``op_first_segment`` one round loads the seeds of
the first chains, and the first beat of a twiddle pass is accepted C + 2 clocks after the
pulse at the earliest.

A twiddle pass needs at least 2C beats a segment (2^(l - 1) >= 14), which holds for l >= 5. The four-step passes
use l = 6 to 11. A simulation assertion reports a twiddle pass with l, L outside these
limits.

Resources and timing
--------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static
--threads 1 --freq 120`` on four seeds, by ``make arith-ooc``. LUT4 is the count of logic
cells that nextpnr reports (TRELLIS_COMB), which includes the carry chains and the LUT RAM.

=================  ===========================  =====  =====  ==========  ===
Unit               Fmax (MHz), seeds 1 to 4     LUT4   FF     MULT18X18D  EBR
=================  ===========================  =====  =====  ==========  ===
mont_mul           149.1, 178.8, 178.1, 178.5   370    319    4           0
butterfly_lane     175.2, 159.4, 175.4, 174.8   583    663    4           0
drain_multiplier   166.4, 166.1, 168.2, 154.2   2155   1474   16          2
=================  ===========================  =====  =====  ==========  ===

Every run meets the out-of-context target of 120 MHz, a third above the 90 MHz core clock.
In all three units the critical path runs from an operand register through an unregistered
MULT18X18D to the product register (3.07 ns in the multiplier and 2.5 to 3.2 ns of routing).
The fabric stages of the reduction have more slack. The drain multiplier's recurrence
loops are not its critical path.

Verification
------------

Besides the unit testbenches, a self-check in ``tests/unit/arith_self/`` is run by
``make arith-self``.

``tb_arith_lane`` applies 202,910 vectors from a Python model to ``mod_add``, ``mod_sub``,
``mont_mul`` and ``butterfly_lane`` at once, with random gaps on ``in_valid``. The vectors
contain operand corners, the products with t mod 2^21 = 0, and operand pairs that leave a
second-step remainder below 16, where the early subtraction decides.

``tb_drain_multiplier`` compares every result with a C reference that raises w_L to
g j directly, through DPI. It runs every (L, direction) pair for six segments at full rate
and checks that no beat is stalled, whole passes of l = 6 and 7 with input gaps and
output stalls, pointwise and pass passes with one and two points a beat, a reset in the
middle of a pass, and two whole passes of L = 21: 1,024 segments of 2^11 points forward at
full rate without a stall, and 2,048 segments of 2^10 points inverse with gaps and stalls.
In all, 2,150,546 beats are compared.

Each testbench is run a second time on a planted fault, one wrong expected product in the
lane vectors and one flipped input bit in every drain pass, and the target fails unless
both planted runs report a failure.
