Floorplan
=========

The card is placed by nextpnr-ecp5 with its static placer. Only the pins and the I/O
registers of the frozen pin plan are fixed, and no cell is constrained to a region. On
the twelve-link RTL every clock, hold, the clock crossings and every I/O register path
are met on all four release seeds (``make release-flow``, four seeds side by side, run
record 22):

====  ===============  ===============  =======  ========  ==========  ==============
Seed  clk_core (MHz)   clk_mem (MHz)    usb_clk  clk_rx_a  Router1     Whole run
====  ===============  ===============  =======  ========  ==========  ==============
1     103.25           149.84           106.71   169.55    324 s       about 14 min
2     107.74           147.86           105.93   156.91    378 s       about 14 min
3     99.37            150.72           102.23   156.18    365 s       about 14 min
4     99.22            126.74           101.98   149.54    3,054 s     59 min 59 s
====  ===============  ===============  =======  ========  ==========  ==============

The committed seed is 14.7% above the clk_core target of 90 MHz and 19.9% above the
clk_mem target of 125 MHz. The router puts clk_rx_a and clk_rx_b on global networks on
every seed. Seed 4 places the pass sequencer, output stage, USB bridge and drain
multiplier together in the right half, as release 1.1's seed 3 did, and its router works
through about 127,000 overused wires. The flow stops a seed at PNR_LIMIT (3600 s).

Regions
-------

Releases 1.0 and 1.1 kept three small groups of cells in regions through a pre-place
script. Each region held the symptom of an RTL cause, and both causes have been removed
from the RTL, so the script is no longer part of the flow:

=====================================  ==============================================  ==============================================
Former region                          Cause                                           Fix in the RTL
=====================================  ==============================================  ==============================================
command reset synchronizers of SRAM    Both took their asynchronous input from one     Each controller takes clk_mem's reset from a
controllers 0 and 1 (3 flip-flops      net, because synthesis merged the two           synchronizer of its own (Clocks and resets,
each)                                  controllers' OR gates of reset_core and         section Resets).
                                       reset_mem, and the placer drew controller 0's
                                       synchronizer to controller 1's edge (run
                                       record 14).
port B receive clock divider and the   rgmii_b_rxc clocked only these cells and was    Both receive clocks pass a DCCA onto a global
lost-clock monitor's activity bit      left on local routing, whose skew missed hold   network (Clocks and resets, section Clocks).
(8 cells)                              by 150 ps on one seed (run record 17).
=====================================  ==============================================  ==============================================

The first four-seed run of the twelve-link RTL, still with the regions, missed clk_mem on
seed 1 (124.38 MHz), and seed 4 had about 110,000 arcs left to route after 1,100 s of
router1. Without the regions and with the same RTL, seed 1 missed clk_mem at 123.89 MHz,
seeds 2 and 3 met every clock, and seed 4 still had 13,091 arcs to route after 800 s of
router1, when it was stopped (run record 22).

Twelve-link timing
------------------

Two clk_mem paths of the twelve-link RTL crossed a large part of the die. Both are now
registered near their loads:

* Port B's emitter took the valid flag of its request crossing through five LUT levels
  to the clock enables of its block registers (read_address among them), with 6.7 ns of
  routing, which missed clk_mem on seed 1 in both runs above. The emitter now copies the
  request in every idle clock and loads its block registers from the copy one clock
  later (state EMIT_LOAD), so the crossing's flags drive only the state register.
  emit_busy includes that clock, so it still rises one clock after the request leaves
  the crossing.
* reset_mem reset both the output stage's read registers at the top of the die and the
  key ports' transmit logic, whose I/O registers are at the bottom right, and its
  synchronizer was placed between them (6.66 ns of routing to rgmii_b_txd[2] on seed 3
  of the first run). The transmit side of both key ports now takes reset_mem_ports from
  a synchronizer of its own (Clocks and resets, section Resets).

The table and the picture below describe where the placer put each unit on the committed
seed of run record 22, so that a later change can be judged against them.

Units
-----

Positions are tile coordinates of the LFE5U-85F (x from 0 at the left edge to 125 at the
right, y from 0 at the top to 94 at the bottom), the range holding 90% of each unit's
logic cells and its centre. They come from ``make floorplan SEED=1``, which reads the
routed netlist of the committed seed (``flow/floorplan_report.py``).

===============================  ======  =========  ========  =======  ===  ====
Unit                             Cells   x          y         Centre   EBR  MULT
===============================  ======  =========  ========  =======  ===  ====
butterfly lanes                  8,853   28 to 94   53 to 90  60, 68   0    32
engine buffers and twiddles      14,177  26 to 87   49 to 91  59, 72   54   0
drain multiplier                 3,465   15 to 32   19 to 56  22, 40   2    16
pass sequencer and output stage  10,270  11 to 88   15 to 48  36, 31   70   0
SRAM controller 0                3,421   2 to 12    17 to 56  7, 38    2    0
SRAM controller 1                3,346   92 to 115  6 to 32   103, 20  2    0
key ports                        9,372   74 to 121  37 to 83  105, 57  3    0
USB bridge                       5,736   56 to 88   3 to 28   72, 14   4    0
key control and zeroization      7,952   53 to 103  14 to 45  79, 33   0    0
other                            2,448   19 to 113  8 to 87   69, 43   0    0
===============================  ======  =========  ========  =======  ===  ====

SRAM controller 0 sits against the left edge beside banks 6 and 7, and SRAM controller 1
against the right edge in the top right corner beside banks 1 and 2, so the pin-side logic
of each controller, the crossing FIFO clears among it, stays next to its data balls. The
USB bridge sits under bank 0 at the top. The key ports lie along the right edge toward
bank 3, where both PHYs and the MDIO pins are. The butterfly lanes and the engine's
buffers fill the lower half of the device between the SRAM sides, and the pass sequencer
with the output stage lies above them, with the drain multiplier beside SRAM controller 0
and key_control with the zeroization logic between the sequencer and the key ports. The
USB bridge has about 1,000 cells more than on release 1.0, the report queue of 64
entries (R45) and the drop counts' crossing (R60).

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
     - 4, 8, 9, 13, 17, 18, 32, 35, 36, 40, 44, 45, 49, 50, 53, 54, 63, 69, 70, 73, 74, 82, 83, 87, 88, 91, 92, 96, 97, 100, 105, 114
   * - engine buffers and twiddles
     - 22, 24, 26, 28, 31, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96
     - none
   * - drain multiplier
     - 19, 24
     - 5, 14, 17, 18, 22, 23, 26, 27, 31, 32, 41
   * - pass sequencer and output stage
     - 4, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109
     - none
   * - SRAM controller 0
     - 4, 6
     - none
   * - SRAM controller 1
     - 96, 107
     - none
   * - key ports
     - 82, 89, 107
     - none
   * - USB bridge
     - 44, 46, 58, 60
     - none
   * - key control and zeroization
     - none
     - none
   * - other
     - none
     - none

Placement picture
-----------------

``runs/22-twelve-links/placement.png`` shows the committed seed of run record 22, one
dot per placed cell, coloured by unit: lanes red, engine blue, drain multiplier orange,
pass sequencer and output stage green, SRAM controllers purple, key ports cyan, USB
bridge yellow, key_control and zeroization pink, other logic grey.

Open points
-----------

Both SRAM controllers and card_top take zeroize into clk_mem through cdc_sync instances
with the same input, and synthesis merges them into one flip-flop, so the zeroize level of
both controllers comes from one place on the die, and its net is among the longest clk_mem
paths (met). A register copy in each controller does not separate them, because synthesis
takes the copy into the synchronizer's two-entry array as its output register and then
merges the arrays. A synchronizer whose stages are one vector in a kept process, as in
reset_sync, stays one per instance in a trial synthesis, and cdc_sync has not been changed
yet.

Seed 4's placement has no RTL cause found. An earlier build of the twelve-link change,
before the reset-style change and M7, routed seed 4 in 404 s and the same seed now takes
3,054 s, so the pattern follows small changes of the netlist, and seed 4 meets clk_mem by
only 1.4%.
