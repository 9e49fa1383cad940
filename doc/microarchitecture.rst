Microarchitecture
=================

The card is built from the units below. Each has one owner file in ``rtl/`` and a
unit testbench in ``tests/unit/``. This manual fixes the interfaces between them and the
formats of the data that cross them. The behaviour seen at the card's pins is in the
interface manual, and the arithmetic and schedule are in the specification.

Arithmetic conventions
----------------------

A residue is a 25-bit unsigned integer below p = 23,068,673. Inside the transform every
residue is in Montgomery form with R = 2^42, so the product of two residues is
``mont(a, b) = a * b * 2^-42 mod p``. Every unit that takes a residue may assume it is
below p, and must give results below p.

Three values enter the transform from the unpack stage.

============================  ===========================  ======================================
Source                        bit 0                        bit 1
============================  ===========================  ======================================
key bit x[j]                  0                            R mod p = 4,003,654
seed bit s[k]                 0                            N^-1 mod p (plain integer)
padding (j >= n, k >= n+m-1)  0                            not used
============================  ===========================  ======================================

Because the transform and the twiddle products are linear in Montgomery form, the spectra
are NTT(x) * R and NTT(s) * N^-1, their Montgomery product is NTT(x) NTT(s) / N, and the
inverse transform returns the plain integer c[t] below p. Output bit y[i] is bit 0 of
c[i + n - 1].

Roots of unity. W = 3^11 mod p = 177,147 has order 2^21. A transform of length 2^l uses
the root w_l = W^(2^(21 - l)) forward and its inverse backward. All twiddle factors are
held in Montgomery form (w * R mod p).

Segment transform
-----------------

A segment is 2^l consecutive points, 0 <= l <= 11, given and returned in natural order.
The segment transform computes ``Y[k] = sum_j X[j] w_l^(+-jk)`` (sign by direction), with no
scaling. How the engine orders its butterflies inside a segment (for example decimation
in frequency with a bit-reversed drain) is its own choice and invisible outside it.

Four-step passes
----------------

For N = 2^L with L <= 11 the transform is one segment. For L >= 12, N1 = 2^ceil(L/2) and
N2 = 2^floor(L/2), a point index is t = N2 t1 + t2 and a frequency index is
k = k1 + N1 k2.

=================  ==================  ============================  ======================================
Pass               segment             points of the segment         drain operation
=================  ==================  ============================  ======================================
forward columns    column t2           t1 = 0 .. N1-1                times w_L^(t2 k1), k1 = position
forward rows       row k1              t2 = 0 .. N2-1                none (or pointwise product, S only)
inverse rows       row k1              k2 = 0 .. N2-1                times w_L^-(k1 t2), t2 = position
inverse columns    column t2           k1 = 0 .. N1-1                none, bit 0 to the output stage
=================  ==================  ============================  ======================================

Array element (row k1, column t2) lives at array index a = k1 N2 + t2. The forward
spectrum element k = k1 + N1 k2 therefore sits at a = k1 N2 + k2, and the inverse rows
pass reads exactly that. In every pass the drain multiplier raises w_L to
``segment index * position`` with the sign of the pass.

SRAM word and memory map
------------------------

An SRAM word is 36 bits. Byte b of the 32 data bits is on DQ[9b+7:9b] and its even parity
bit (XOR of the byte) on DQ[9b+8]. An all-zero word therefore has correct parity. A residue
occupies data bits [24:0] with bits [31:25] zero. Packed key and seed bits hold stream bit
32w + j in bit j of word w.

Both devices have the same map of 2^22 words. Logical word w of an array or slot is placed
on device ``d`` at address ``base + (w >> 1)``.

==============  ====================  =====================  ============================
Region          base (per device)     words per device        device of logical word w
==============  ====================  =====================  ============================
array A         0x000000              2^20                    w[0] xor w[log2 N2]
array B         0x100000              2^20                    w[0] xor w[log2 N2]
key slot k      0x200000 + k 0x4000   2^14                    w[0]
seed slot s     0x240000 + s 0x8000   2^15                    w[0]
unused          0x2C0000              up to 0x3FFFFF          wiped like the rest
==============  ====================  =====================  ============================

For a single-segment transform (L <= 11) the arrays are not used. The array hash places
consecutive elements of a row and consecutive elements of a column on alternate devices,
so every pass loads both devices evenly. For L <= 11 the hash bit log2 N2 is taken as 1.

Slot layouts. Ingest writes a key or seed slot in natural packed order, in rows of 1024
bits (32 words a row). The transpose step rewrites each group of 32 rows in place so that
one word holds 32 consecutive rows of one packed column. The exact order of the
transposed words is the pass sequencer's own and is given in the specification.
Ingest writes the first ceil(b / 32) words of a slot only (b = n for a key, n + m - 1 for
a seed). No unit reads a word past them, because after power-up such a word can fail
parity, and the transpose step writes zeros in their place within the groups it turns.

Clock domains
-------------

======== ========= ======================================================
Domain   Frequency Units
======== ========= ======================================================
clk_core 90 MHz    lanes, engine, drain multiplier, pass_sequencer, key_control, register bus, output_stage write side
clk_mem  125 MHz   sram_controller pin side, RGMII transmit, output_stage read side, wipe engine
clk_rx_a 125 MHz   port A receive
clk_rx_b 125 MHz   port B receive
clk_usb  60 MHz    usb_bridge pin side
clk_ref  25 MHz    zeroize_control, receive-clock monitors, zeroization timer
======== ========= ======================================================

Every crossing uses the primitives in ``rtl/cdc_*.sv``: ``cdc_async_fifo`` (Gray pointers,
with the reset handshake below), ``cdc_sync`` (two-flop level synchronizer),
``cdc_pulse`` (toggle handshake for single events) and ``reset_sync``. A domain reset is
asserted asynchronously and released synchronously. ``cdc_async_fifo`` has a reset input
on each side. When either side's reset is asserted, the FIFO raises a flush request to
the other side, both sides empty their pointers, and neither side's ``ready``/``valid``
is asserted until both have acknowledged the flush and both resets are released. No
port accepts a transfer while the logic behind it is in reset.

Streams
-------

All streams use valid/ready. A beat is transferred on a rising clock edge where both are
high. Data and control must stay stable while valid is high and ready is low.

Units and ports
---------------

butterfly_lane
~~~~~~~~~~~~~~

``rtl/mont_mul.sv``, ``rtl/mod_add.sv``, ``rtl/mod_sub.sv``, ``rtl/butterfly_lane.sv``.
Fully pipelined, one butterfly per clock, no stall input (the caller holds issue).

=============  =====  =========================================================
Port           Dir    Meaning
=============  =====  =========================================================
clk            in     clk_core
in_valid       in     a butterfly is issued this clock
in_a, in_b     in     25-bit residues
in_twiddle     in     25-bit twiddle in Montgomery form
in_tag         in     TAG_WIDTH bits carried alongside (addresses, segment)
out_valid      out    in_valid delayed by LANE_LATENCY
out_a          out    in_a + in_b mod p
out_b          out    mont(in_a - in_b mod p, in_twiddle)
out_tag        out    in_tag delayed by LANE_LATENCY
=============  =====  =========================================================

The butterfly is the decimation-in-frequency form. ``mont_mul`` has parameter-free ports
``clk, a, b, y`` and a fixed latency ``MONT_LATENCY``. Both latencies are localparams in
``rtl/arith_pkg.sv``.

drain_multiplier
~~~~~~~~~~~~~~~~

``rtl/drain_multiplier.sv``, the twiddle unit of the drain path. It sits between the
engine's output stream and the pass sequencer, two residues a beat.

==================  =====  ==============================================================
Port                Dir    Meaning
==================  =====  ==============================================================
clk, reset          in     clk_core and its synchronous reset
in_valid/ready      in     segment stream from the engine
in_data[1:0]        in     points 2b and 2b+1 of the segment (point 0 only when l = 0)
in_last             in     last beat of a segment
op                  in     00 pass, 01 twiddle, 10 pointwise (held for a whole pass)
op_inverse          in     twiddle sign negative
op_log_length       in     L, 12 .. 21 (twiddle only)
op_log_segment      in     l of the segments in this pass
op_first_segment    in     pulse: the next beat starts segment index 0 of a new pass
mul_valid/ready     in     multiplicand stream for the pointwise product, same beats
mul_data[1:0]       in     residues
out_valid/ready     out    result stream, same beats, in_last passed on as out_last
out_data[1:0]       out    results
==================  =====  ==============================================================

The op fields are sampled on the ``op_first_segment`` pulse and must be held until the
last beat of the pass has been accepted. ``in_ready`` is low in the clock of the pulse,
and a twiddle pass that was not started by the pulse is never accepted. Twiddle mode
needs l >= 5. With l = 0, ``out_data[1]`` is undefined.

With op = twiddle, point at position j of segment number g is multiplied by
w_L^(+-g j) in Montgomery form. Segments of a pass arrive in order g = 0, 1, 2 ...
Twiddles are formed by recurrences, and a recurrence loop covers its latency with
interleaved chains. The unit must sustain one beat per clock at every segment size
that a four-step pass uses (l = 6 .. 11).

ntt_engine
~~~~~~~~~~

``rtl/segment_buffer.sv``, ``rtl/lane_twiddle.sv``, ``rtl/ntt_engine.sv``. The engine
owns the three segment buffers and the eight lanes. It takes a stream of segments and
returns each transformed, in order, in natural order.

=================  =====  ============================================================
Port               Dir    Meaning
=================  =====  ============================================================
clk, reset         in     clk_core and its synchronous reset
in_valid/ready     in     input beats
in_data[1:0]       in     points 2b and 2b+1 (point 0 only when l = 0)
in_last            in     last beat of a segment
in_log_segment     in     l, 0 .. 11, constant within a segment
in_inverse         in     direction, constant within a segment
out_valid/ready    out    output beats, same layout
out_data[1:0]      out
out_last           out
busy               out    a segment is held in any buffer or lane
=================  =====  ============================================================

Segments of one size are packed into a buffer up to 8,192 points. A change of size or
direction may wait for the buffers to empty. The stage interlock holds stage s + 1 of a
segment until the last write of stage s has retired. The bank map is checked exhaustively
for every stage and every l up to 11, and any stall it leaves is counted
(``conflict_stalls`` output, 32 bits).

pass_sequencer and output_stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/pass_sequencer.sv``, ``rtl/output_stage.sv`` and helpers. The sequencer runs one
job at a time: transpose, the four-step passes or the single segment, unpack, the
pointwise multiplicand stream and the repack of bit 0 into the output stage. It owns the
two SRAM command ports and merges the ingest writes from key_control into them.

Job port (clk_core):

===================  =====  ============================================================
Port                 Dir    Meaning
===================  =====  ============================================================
job_valid/ready      in     start a block
job_key_slot         in     4 bits
job_seed_slot        in     4 bits
job_n                in     21 bits, 1 .. 2^20
job_m                in     21 bits, 1 .. n
done_valid           out    pulse: block finished, output stage holds it
done_error           out    with done_valid: SRAM parity error, block discarded
ingest_valid/ready   in     packed word from key_control
ingest_seed          in     0 key slot, 1 seed slot
ingest_slot          in     4 bits
ingest_word          in     16 bits, logical word index in the slot
ingest_data          in     32 bits
===================  =====  ============================================================

The output stage holds 2^20 bits. Bit c[t] of a block is stored at bit address
t mod 2^20, so the m output bits sit at addresses (n - 1 + i) mod 2^20. The write side is
in clk_core (up to two bits a clock plus a whole-array clear), the read side in clk_mem
(one byte a clock, byte address 0 .. 2^17 - 1, bit j of the byte is bit address 8a + j,
read latency 2 clocks). The emitter reads m bits starting at bit address (n - 1) mod 2^20
and wraps at 2^20.

sram_controller
~~~~~~~~~~~~~~~

``rtl/sram_controller.sv``. One instance per device. The pin side runs on clk_mem with
address, control, write data, output enable and read capture in the I/O cells, and the
SRAM clock forwarded inverted from an ODDRX1F. The core side is one command a clock.

==================  =====  ============================================================
Port (clk_core)     Dir    Meaning
==================  =====  ============================================================
cmd_valid/ready     in     command
cmd_write           in     1 write, 0 read
cmd_address         in     22 bits
cmd_data            in     32 bits, parity is added by the controller
rsp_valid/ready     out    read data, in command order
rsp_data            out    32 bits
rsp_parity_error    out    a byte of this word failed parity
==================  =====  ============================================================

The controller issues a read only when its response FIFO has room for it and for every
read in flight. The wipe engine on clk_mem writes zero words with correct parity over the
whole device, one a clock, on ``wipe_request`` from zeroize_control, and reports progress
and completion back. The wipe address survives a clk_mem reset.

rgmii_port
~~~~~~~~~~

``rtl/rgmii_rx.sv``, ``rtl/rgmii_tx.sv``, ``rtl/key_frame_rx.sv``, ``rtl/key_frame_tx.sv``,
``rtl/crc32.sv``. Receive runs on the PHY's RXC, transmit on clk_mem. Receive frames
reach the core through an async FIFO as 32-bit words, and the frame formats are in the
interface manual.

usb_bridge, key_control and zeroize_control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/usb_bridge.sv``, ``rtl/key_control.sv``, ``rtl/zeroize_control.sv``. The host's
command packets, the register map and the block states are in the interface manual and
the specification.

Control streams
---------------

The streams below connect the framing units to key_control. All are on clk_core after
their crossing FIFOs, and all use valid/ready.

Key frames from port A (``key_frame_rx`` to ``key_control``). Each received frame of
type key data becomes one header beat, its data beats and one end beat.

================  ==========================================================
Field             Meaning
================  ==========================================================
kf_kind           2 bits: 0 header, 1 data, 2 end
kf_link           header: link number
kf_sequence       header: 32-bit block sequence number
kf_offset         header: 21-bit bit offset of the first word, a multiple of 32
kf_block_bits     header: 21-bit block length n
kf_final          header: this frame is the last of its block
kf_epoch          header: the frame's epoch byte, bits 7:0 of the epoch of its block's start
kf_generation     header: flags bits 7:1, bits 6:0 of the link's credit generation at its
                  block's start
kf_data           data: 32 packed key bits, stream bit 32w + j in bit j
kf_frame_ok       end: frame check sequence and lengths good
kf_block_crc      end of a final frame: the block CRC carried by the frame
================  ==========================================================

The block CRC is CRC-32 (the Ethernet polynomial, reflected, initial value and final
XOR 0xFFFFFFFF) over the block's ceil(n/32) packed words, each sent least significant
byte first, padding bits zero. key_control accumulates it per slot.

Host commands (``usb_bridge`` to ``key_control``). The bridge acts on a command packet
only after its length and CRC have been checked.

==================  =====================================================================
Stream or signal    Fields
==================  =====================================================================
descriptor          link, sequence (32), n (21), m (21), bad_factor, seed_crc (32)
descriptor_result   from key_control: accepted, seed slot, or reject code
seed                link, sequence, word index (16), data (32), last
command pulses      zeroize, clear_zeroized
register bus        reg_valid/ready, reg_write, reg_address (16), reg_write_data (32),
                    reg_read_valid, reg_read_data (32)
==================  =====================================================================

The compression factor f is a 32-bit unsigned number with 31 fraction bits, and
m = floor(n f / 2^31). The bridge computes m and flags ``bad_factor`` when m = 0 or
m > n.

Reports (``key_control`` to ``key_frame_tx`` of port A and to ``usb_bridge``). One beat per
event: link, sequence, 8-bit code. Codes: 0x00 key accepted, 0x01 block emitted, and
0x80 and above are discard reasons (listed in the interface manual). Credits go to port
A as credit beats, one per link whose credit, acknowledged sequence, set bit or
generation changed, with link, credit, acknowledged sequence, set bit, the 16-bit epoch
and the link's 14-bit credit generation, and port A sends
every link's grant in its credit frame (key handling manual, section Credits).

Emission (``key_control`` to ``key_frame_tx`` of port B, crossing to clk_mem): emit
request with link, sequence, n and m; the emitter reads the output stage and returns
emit_done. While emission runs, key_control starts no job that writes the output stage.

Zeroization (``zeroize_control``, clk_ref). Inputs: receive-clock loss (its own monitors),
SRAM parity error, host zeroize, PLL lock loss, and core or memory reset. Outputs: a
sticky zeroize level to every domain, wipe_request to each sram_controller, output stage
clear, discard-all to key_control, and status bits (zeroized, wipe done per device,
zeroization failure). The host clears the zeroized state with clear_zeroized, which is
accepted only after both wipes report done.
