Floorplan
=========

The card is placed by nextpnr-ecp5 with its static placer and no placement constraint
other than the pins and the I/O registers of the frozen pin plan. No region is defined.
On 8d5649a (run record 14) the committed seed and seeds 2 and 4 meet every clock, hold,
the clock crossings and every I/O register path without regions; seed 3 misses clk_mem
at 122.29 MHz on a path that starts at SRAM controller 0's command reset synchronizer,
which the placer put beside SRAM controller 1's at the other edge (section Open points).
The table and the picture below describe where the placer puts each unit on the
committed seed of that run, so that a later change can be judged against them.

Units
-----

Positions are tile coordinates of the LFE5U-85F (x from 0 at the left edge to 125 at the
right, y from 0 at the top to 94 at the bottom), the range holding 90% of each unit's
logic cells and its centre. They come from ``make floorplan SEED=1``, which reads the
routed netlist of the committed seed (``flow/floorplan_report.py``).

===============================  ======  =========  ========  =======  ===  ====
Unit                             Cells   x          y         Centre   EBR  MULT
===============================  ======  =========  ========  =======  ===  ====
butterfly lanes                  8,853   11 to 95   59 to 92  55, 74   0    32
engine buffers and twiddles      14,161  16 to 93   60 to 92  52, 80   54   0
drain multiplier                 3,508   18 to 60   24 to 54  40, 39   2    16
pass sequencer and output stage  10,231  14 to 98   17 to 52  39, 34   70   0
SRAM controller 0                3,422   2 to 13    15 to 54  8, 34    2    0
SRAM controller 1                3,341   99 to 114  9 to 39   107, 24  2    0
key ports                        8,151   80 to 120  41 to 77  103, 57  3    0
USB bridge                       4,749   57 to 83   3 to 29   70, 15   4    0
key control and zeroization      7,513   58 to 97   9 to 49   79, 29   0    0
other                            2,324   17 to 111  7 to 88   66, 44   0    0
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
     - 4, 5, 8, 13, 18, 23, 26, 27, 31, 32, 35, 40, 41, 50, 53, 54, 63, 69, 70, 73, 74, 78, 79, 83, 87, 88, 96, 97, 100, 105, 106, 114
   * - engine buffers and twiddles
     - 4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111
     - none
   * - drain multiplier
     - 46, 58
     - 18, 22, 23, 26, 27, 31, 32, 35, 45, 49, 58, 59, 62, 69
   * - pass sequencer and output stage
     - 4, 6, 8, 13, 15, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 49, 51, 53, 55, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120
     - none
   * - SRAM controller 0
     - 6, 10
     - none
   * - SRAM controller 1
     - 102, 116
     - none
   * - key ports
     - 64, 100, 111
     - none
   * - USB bridge
     - 55, 58, 60, 62
     - none
   * - key control and zeroization
     - none
     - none
   * - other
     - none
     - none

Placement picture
-----------------

``runs/14-release/placement.png`` shows the committed seed of 8d5649a (run record 14), one
dot per placed cell, coloured by unit: lanes red, engine blue, drain multiplier orange,
pass sequencer and output stage green, SRAM controllers purple, key ports cyan, USB
bridge yellow, key_control and zeroization pink, other logic grey.

Open points
-----------

Seed 3 of 8d5649a misses clk_mem at 122.29 MHz (run record 14). Its worst path starts at
the last stage of SRAM controller 0's command reset synchronizer, placed at x 105 to 109
beside the same synchronizer of SRAM controller 1, 4.66 ns of routing away from the
command FIFO at x 18 that it gates. Both synchronizers take their asynchronous input from
one net (reset_core or reset_mem), and the placer pulled both to one end. A register on
each controller's side of that net, or a location constraint that keeps each controller's
reset synchronizers beside its banks, is the fix to try; neither was run.
