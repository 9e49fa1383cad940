Floorplan
=========

The card is placed by nextpnr-ecp5 with its static placer. Besides the pins and the I/O
registers of the frozen pin plan, a pre-place script (``flow/regions.py``) constrains three
small groups of cells to regions, and nothing else is constrained:

=================================  =====================  ===========================================
Cells                              Region (tile x, y)     Reason
=================================  =====================  ===========================================
SRAM controller 0's command reset  2 to 20, 14 to 56      Both command reset synchronizers take their
synchronizer (3 flip-flops)                               asynchronous input from one net (reset_core
                                                          or reset_mem). Without the regions the placer
                                                          put controller 0's beside controller 1's,
                                                          4.66 ns of routing from the command FIFO
                                                          that it gates, and seed 3 of 8d5649a missed
                                                          clk_mem at 122.29 MHz (run record 14).
SRAM controller 1's command reset  96 to 118, 6 to 42     The same net, kept beside controller 1.
synchronizer (3 flip-flops)
port B receive clock divider and   122 to 124, 45 to 49   rgmii_b_rxc drives only these cells and is
the lost-clock monitor's activity                         left on local routing. Placed 30 tiles from
bit (8 cells)                                             its pin, two of its flip-flops missed hold by
                                                          150 ps on one seed (run record 17).
=================================  =====================  ===========================================

With the regions and the RTL of release 1.0 (run record 17), every clock, hold, the clock crossings and
every I/O register path are met on all four release seeds. The table and the picture
below describe where the placer puts each unit on the committed seed of that run, so that
a later change can be judged against them.

Units
-----

Positions are tile coordinates of the LFE5U-85F (x from 0 at the left edge to 125 at the
right, y from 0 at the top to 94 at the bottom), the range holding 90% of each unit's
logic cells and its centre. They come from ``make floorplan SEED=1``, which reads the
routed netlist of the committed seed (``flow/floorplan_report.py``).

===============================  ======  =========  ========  =======  ===  ====
Unit                             Cells   x          y         Centre   EBR  MULT
===============================  ======  =========  ========  =======  ===  ====
butterfly lanes                  8,853   16 to 93   59 to 92  55, 73   0    32
engine buffers and twiddles      14,161  18 to 92   60 to 92  52, 80   54   0
drain multiplier                 3,508   18 to 59   21 to 56  40, 39   2    16
pass sequencer and output stage  10,231  13 to 98   17 to 51  38, 35   70   0
SRAM controller 0                3,422   2 to 20    15 to 55  8, 35    2    0
SRAM controller 1                3,341   99 to 113  9 to 39   106, 25  2    0
key ports                        8,151   81 to 119  41 to 77  103, 56  3    0
USB bridge                       4,749   54 to 83   3 to 28   69, 15   4    0
key control and zeroization      7,513   59 to 97   8 to 48   80, 28   0    0
other                            2,324   19 to 111  7 to 88   67, 44   0    0
===============================  ======  =========  ========  =======  ===  ====

SRAM controller 0 sits against the left edge beside banks 6 and 7, and SRAM controller 1
against the right edge in the top right corner beside banks 1 and 2, so the pin-side logic
of each controller, the crossing FIFO clears among it, stays next to its data balls. The USB bridge sits under bank 0 at the top. The
key ports lie along the right edge toward bank 3, where both PHYs and the MDIO pins are.
The butterfly lanes and the engine's buffers fill the lower half of the device between
the SRAM sides, and the pass sequencer with the output stage lies above them, with the
drain multiplier beside SRAM controller 0 and key_control with the zeroization logic
between the sequencer and the key ports.

Block RAM and multipliers
-------------------------

The device's 208 DP16KD and 156 MULT18X18D stand in rows of tiles across its width. The
engine's 48 segment-buffer banks and twiddle tables take the block RAM of the lower half,
and its 32 lane multipliers the DSP tiles among them, so a lane-to-bank crossbar spans at
most about 70 columns. The output stage's 64 single-bit banks are the widest user of block
RAM and are spread over the whole width of the upper half, which is why the pass
sequencer's range is wide. The drain multiplier's 16 multipliers take the DSP tiles of the
left half, between SRAM controller 0 and the engine.

The columns (tile x) of the block RAM and multiplier sites that each unit uses, from the
same report:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Unit
     - DP16KD columns
     - MULT18X18D columns
   * - butterfly lanes
     - none
     - 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 49, 53, 58, 63, 70, 73, 74, 78, 79, 83, 87, 88, 91, 92, 96, 105, 106, 109
   * - engine buffers and twiddles
     - 4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111
     - none
   * - drain multiplier
     - 55, 58
     - 17, 18, 22, 23, 26, 27, 31, 32, 45, 50, 53, 54, 58, 59, 62, 69
   * - pass sequencer and output stage
     - 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 51, 53, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 102, 105, 107, 109, 111, 114, 116, 118, 120
     - none
   * - SRAM controller 0
     - 4
     - none
   * - SRAM controller 1
     - 100, 111
     - none
   * - key ports
     - 91, 100, 107
     - none
   * - USB bridge
     - 46, 49, 53, 55
     - none
   * - key control and zeroization
     - none
     - none
   * - other
     - none
     - none

Placement picture
-----------------

``runs/17-placement-regions/placement.png`` shows the committed seed of run record 17, one
dot per placed cell, coloured by unit: lanes red, engine blue, drain multiplier orange,
pass sequencer and output stage green, SRAM controllers purple, key ports cyan, USB
bridge yellow, key_control and zeroization pink, other logic grey.

Open points
-----------

The regions hold the symptoms of two placements, not their causes. The shared reset net
comes from synthesis merging the two controllers' identical OR gates, and a register on
each controller's side of it would make the regions of the synchronizers unneeded. The
port B receive clock is not promoted to the global network by nextpnr (four loads) and
stays on local routing, which a clock buffer in the RTL would change. Either change would
be an RTL change after release 1.0.
Seed 3 of run record 17 took 1,380 s to route against 384 to 495 s for the other seeds.
