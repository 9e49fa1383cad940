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

With the regions, every clock, hold, the clock crossings and every I/O register path are
met on all four release seeds with the RTL of release 1.0 (run record 17), and on seeds 1,
2 and 4 with that of release 1.1 (run record 20). The table and the picture below describe
where the placer puts each unit on the committed seed of release 1.1, so that a later
change can be judged against them.

Units
-----

Positions are tile coordinates of the LFE5U-85F (x from 0 at the left edge to 125 at the
right, y from 0 at the top to 94 at the bottom), the range holding 90% of each unit's
logic cells and its centre. They come from ``make floorplan SEED=1``, which reads the
routed netlist of the committed seed (``flow/floorplan_report.py``).

===============================  ======  =========  ========  =======  ===  ====
Unit                             Cells   x          y         Centre   EBR  MULT
===============================  ======  =========  ========  =======  ===  ====
butterfly lanes                  8,850   13 to 90   59 to 91  56, 71   0    32
engine buffers and twiddles      14,188  18 to 81   60 to 92  49, 79   54   0
drain multiplier                 3,492   19 to 52   15 to 56  33, 40   2    16
pass sequencer and output stage  10,253  18 to 89   8 to 47   41, 27   70   0
SRAM controller 0                3,445   2 to 16    18 to 49  10, 34   2    0
SRAM controller 1                3,325   96 to 114  6 to 42   105, 24  2    0
key ports                        8,134   81 to 121  47 to 77  103, 59  3    0
USB bridge                       5,449   63 to 88   3 to 32   77, 17   4    0
key control and zeroization      7,305   58 to 104  9 to 48   81, 34   0    0
other                            2,385   18 to 110  9 to 80   67, 46   0    0
===============================  ======  =========  ========  =======  ===  ====

SRAM controller 0 sits against the left edge beside banks 6 and 7, and SRAM controller 1
against the right edge in the top right corner beside banks 1 and 2, so the pin-side logic
of each controller, the crossing FIFO clears among it, stays next to its data balls. The
USB bridge sits under bank 0 at the top. The key ports lie along the right edge toward
bank 3, where both PHYs and the MDIO pins are. The butterfly lanes and the engine's
buffers fill the lower half of the device between the SRAM sides, and the pass sequencer
with the output stage lies above them, with the drain multiplier beside SRAM controller 0
and key_control with the zeroization logic between the sequencer and the key ports. The
USB bridge has 700 cells more than on release 1.0, the report queue of 64 entries (R45).

Block RAM and multipliers
-------------------------

The device's 208 DP16KD and 156 MULT18X18D stand in rows of tiles across its width. The
engine's 48 segment-buffer banks and twiddle tables take the block RAM of the lower half,
and its 32 lane multipliers the DSP tiles among them, over the same columns (table below). The output stage's 64 single-bit banks are the widest user of block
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
     - 5, 8, 9, 13, 17, 18, 22, 26, 32, 35, 36, 41, 44, 49, 50, 59, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 105
   * - engine buffers and twiddles
     - 4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96
     - none
   * - drain multiplier
     - 42, 51
     - 14, 17, 18, 22, 23, 26, 27, 31, 40, 45, 53, 54, 58
   * - pass sequencer and output stage
     - 4, 6, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 89, 91, 93, 96, 98, 100, 102, 105, 107, 111, 114
     - none
   * - SRAM controller 0
     - 8
     - none
   * - SRAM controller 1
     - 100, 109
     - none
   * - key ports
     - 87, 100, 109
     - none
   * - USB bridge
     - 71, 75, 87, 89
     - none
   * - key control and zeroization
     - none
     - none
   * - other
     - none
     - none

Placement picture
-----------------

``runs/20-release-1.1/placement.png`` shows the committed seed of release 1.1, one
dot per placed cell, coloured by unit: lanes red, engine blue, drain multiplier orange,
pass sequencer and output stage green, SRAM controllers purple, key ports cyan, USB
bridge yellow, key_control and zeroization pink, other logic grey.

Open points
-----------

The regions hold the symptoms of two placements, not their causes. In the RTL of
release 1.1 the shared reset net came from synthesis merging the two controllers'
identical OR gates, and the port B receive clock was not promoted to the global network
by nextpnr (four loads) and stayed on local routing. Both causes have since been removed
from the RTL. Each SRAM controller takes clk_mem's reset from a synchronizer of its own,
so its command reset synchronizer has an input net of its own, and both receive clocks
pass through a DCCA in card_top (Clocks and resets, sections Clocks and Resets). The
regions are kept in the flow until a placement without them has been run on every
release seed.

Seed 3 took 1,380 s to route in run record 17 and 14,911 s on release 1.1 (run record 20),
against 419 to 474 s for the other seeds of release 1.1, and met every clock both times.
The strict legalisation of its block RAM and multipliers puts the pass sequencer and
output stage in the right half (centre x 87, y 43) and the engine in the left (x 6 to 71),
so the sequencer's paths to SRAM controller 0 and to the engine cross the device, and its
wire length after placement is 317,012 against 264,607 to 274,856 on the other seeds.
Regions for the sequencer (upper half) and the engine (lower half) improved its
legalisation in a trial, but the annealing refinement with 33,291 constrained cells made
no progress in 25 minutes, so they were not adopted.
