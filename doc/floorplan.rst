Floorplan
=========

The card is placed by nextpnr-ecp5 with its static placer and no placement constraint
other than the pins and the I/O registers of the frozen pin plan. No region is defined.
Every clock, hold, the clock crossings and every I/O register path are met on all four
release seeds without regions (run 09 B), so a region would only narrow the placer's choice.
With the crossing FIFO clears of 7f73f74 the committed seed and seed 3 did not finish
routing (run 12), so the table and the picture still describe run 09 B, and placing the
SRAM controllers by their banks is one of the open fixes.
The table and the picture below describe where the placer puts each unit, so that a later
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
butterfly lanes                  8,859   17 to 91   53 to 89  58, 67   0    32
engine buffers and twiddles      14,181  25 to 87   57 to 91  51, 73   54   0
drain multiplier                 3,496   19 to 50   25 to 55  35, 38   2    16
pass sequencer and output stage  10,176  13 to 70   12 to 47  38, 28   70   0
SRAM controller 0                2,430   2 to 26    14 to 47  10, 29   2    0
SRAM controller 1                2,326   49 to 110  8 to 43   96, 22   2    0
key ports                        8,109   88 to 122  30 to 77  107, 55  3    0
USB bridge                       4,647   66 to 91   4 to 29   80, 17   4    0
key control and zeroization      7,550   58 to 103  13 to 49  81, 34   0    0
other                            1,908   19 to 112  9 to 88   66, 42   0    0
===============================  ======  =========  ========  =======  ===  ====

SRAM controller 0 sits against the left edge beside banks 6 and 7, and SRAM controller 1
spreads from the top right corner along banks 1 and 2, so the pin-side logic of each
controller stays next to its data balls. The USB bridge sits under bank 0 at the top. The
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

Placement picture
-----------------

``runs/09-release-candidate/placement.png`` shows the committed seed of run 09 B, one
dot per placed cell, coloured by unit: lanes red, engine blue, drain multiplier orange,
pass sequencer and output stage green, SRAM controllers purple, key ports cyan, USB
bridge yellow, key_control and zeroization pink, other logic grey.
