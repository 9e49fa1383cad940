# USB capture through a PLL on the frozen pins

The USB FIFO capture of the card meets both FIFO chip classes with 0.017 ns of input hold
(0.018 ns in the pin plan, which rounds the 127 taps to 2.70 ns) and 0.376 ns of output
setup. The clock reaches the I/O cells 2.17 to 4.22 ns after the usb_clk ball, the input
delay is already at its last tap, and the outputs have no delay to trade. This study shows
that B11 has a dedicated input of the upper-left PLL, that nextpnr uses it when the PLL is
placed there, and that a PLL fed back through the same primary clock network as the I/O
cells removes the network delay from the budget. With the card's 127-tap input delay
unchanged, the worst slack of either chip class becomes 1.357 ns (input hold), and output
setup 1.716 ns. These margins rest on the assumed PLL figures below. The card with the PLL
meets every clock, hold, crossing and I/O path check on the two seeds run. No file of rtl/ or
constraints/ was changed.

The probe design `usb_pll_probe.sv` has usb_clk on B11, the card's USB and LED lines of
`constraints/card.lpf`, the pin registers and input delays of usb_fifo_phy, a small fabric
load on the I/O clock, and stand-ins for mem_pll and core_pll on clk_ref. Its defines
select the USB PLL's site, feedback and output. Every variant was placed and routed with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --placer static --seed 1`).

```
sh runs/21-usb-clocking/probe.sh                 # build/usb-clocking/<variant>/, about 85 s
python3 runs/21-usb-clocking/summary.py          # routes of each variant, check_io_paths on its SDF
python3 runs/21-usb-clocking/budget.py --sensitivity --table direct --table network --table network-shift
```

## Routes into and out of the PLL

The Project Trellis database of the LFE5U-85F gives the upper-left PLL (tile PLL0_UL, bel
`X1/Y4/EHXPLL_UL`) two reference multiplexers with seven inputs each: input 0 from its CIB,
which fabric or primary network wires can drive, and inputs 1 to 6 from the pads of F2,
G3, A4, A6, A10 and B11. B11 (PCLKT0_0) is input 6. The upper-right PLL takes J20, J19,
C18, A19, D11 and B12, and the lower PLLs take pads of their own edges, so the upper-left
PLL is the one PLL that B11 reaches without fabric or network.

Feedback enters through a second multiplexer: the internal feedback, the edge clocks of
the left side, or the CIB. The INT modes of FEEDBK_PATH set configuration bits. FEEDBK_PATH
CLKOP, CLKOS, CLKOS2, CLKOS3 and USERCLOCK have no configuration bits of their own, so for
these modes the PLL compares its reference with whatever is routed to CLKFB.

| Variant | USB PLL | Reference (source, input, nextpnr route) | Feedback (source, input, nextpnr route) | clk_usb constraint, reached |
|---|---|---|---|---|
| direct-127 (the card today) | none | | | 60 MHz, 342 MHz |
| free-placement | UR | fabric, REFCLK1_0, 3.127 ns | fabric, JCLKFB3, 0.696 ns | 60 MHz, 342 MHz |
| fabric-feedback | UL | B11 pad, REFCLK1_6, 0.250 ns | fabric, JCLKFB3, 0.696 ns | 60 MHz, 350 MHz |
| internal-feedback | UL | B11 pad, REFCLK0_6, 0.250 ns | internal, CLKINTFB, 0.150 ns | 60 MHz, 328 MHz |
| user-feedback | UL | B11 pad, REFCLK1_6, 0.250 ns | network, JCLKFB3, 0 | 12 MHz, 353 MHz |
| network-127 | UL | B11 pad, REFCLK1_6, 0.250 ns | network, JCLKFB3, 0 | 60 MHz, 353 MHz |
| network-shift-106 | UL | B11 pad, REFCLK0_6, 0.250 ns | network, JCLKFB3, 0 | 60 MHz, 350 MHz |
| pin-load | UL | network, REFCLK0_0, 0 | network, JCLKFB3, 0 | 60 MHz, 347 MHz |
| reference-network | UL | B11 pad, REFCLK1_6, 0.250 ns | network, JCLKFB3, 0 | 60 MHz, 347 MHz |

The table is the output of `summary.py` on the run above. check_io_paths passed on every
variant (29 I/O registers, 59 paths, all on full-period paths of clk_usb).

* Placement. nextpnr pre-places a PLL whose CLKI comes from a pin at the free PLL bel
  nearest the pin by bel coordinates, whatever the pin's dedicated inputs. B11 (x 65) is
  nearer the upper-right bel (x 125) than the upper-left one (x 1), so without a BEL
  attribute the PLL went to the upper right and its reference crossed the top edge in
  fabric wires (3.127 ns). With `(* BEL = "X1/Y4/EHXPLL_UL" *)` the router took the
  dedicated input: five pips at nextpnr's generic 50 ps, from `X65/Y0/JPADDIA_PIO` to
  `JREFCLK1_6`. On the routed card the same rule puts mem_pll at the upper left (from A6)
  and core_pll at the lower left, so the USB PLL needs mem_pll moved. In the probe, where
  clk_ref clocks one register, the reference of a card PLL away from A6 is a fabric route
  (core_pll 4.952 ns, mem_pll at `X125/Y4/EHXPLL_UR` 5.371 ns), and an explicit DCCA on
  clk_ref moves both onto the primary network (reference-network). On the routed card
  clk_ref clocks enough logic to be promoted, and both card PLLs, mem_pll at A6's site
  included, already take their reference from its global (the SDF of the card below, and
  of an earlier routed card of the flow).
* Feedback. With CLKFB tied to CLKOP, as clock_reset ties both card PLLs, nextpnr promotes
  CLKOP to a global for the clock loads but leaves CLKFB on the PLL's own output net and
  routes it in the fabric (`JCLKOP_PLL` to `JF0`, `V02S0001`, the CIB's `JCLK0`, then
  `JCLKFB3`), 0.586 to 0.696 ns in the SDF. The clock network is then outside the loop
  and nothing is compensated. Only when CLKFB is connected to the output of an explicit
  DCCA does the global router feed it from the network (`G_HPBX0200` at x 1, y 5). In
  network-127 that branch hangs on the spine at x 12 of the upper-left quadrant, which
  also feeds the I/O cells at x 18 to 21 through row 1, while the I/O cells at x 54 to 64
  hang on a spine at x 58 of the same quadrant. Seeds 2 and 3 of network-127 routed the
  reference and the feedback the same way.
* USERCLOCK. The bitstream and the routes are those of CLKOP, but nextpnr derives no
  frequency for the PLL's outputs and timed clk_usb at its 12 MHz default. FEEDBK_PATH
  must stay CLKOP, with CLKFB on the DCCA output.
* A second load on the pin. When usb_clk also clocks a fabric register (pin-load), nextpnr
  promotes the pin to a global and feeds the PLL from the network (`JREFCLK0_0` from
  `G_HPBX0000`). The reference then carries the uncompensated network delay. The pin
  must drive the PLL alone.

nextpnr times none of the clock path. The SDF gives the ball to CLKI route (250 ps), CLKOP
to the DCCA (150 ps), the fabric feedback route where there is one, and no entry at all
from a DCCA to its loads. The EHXPLLL cell has no delay arc, and no PLL output is related
to usb_clk: the report lists the PLL output as a clock of its own with a derived 60 MHz.
The Trellis speed 8 database has no figures for the PLL, the DCCA, the global wires or
DELAYG. Its cell list holds the slices, EBR, multipliers, I/O logic and PIO buffers only.
The PLL's phase comparison, static phase offset, jitter and the network's insertion are
therefore left to the budget below, with assumed figures. The I/O register paths into the
fabric are timed by nextpnr in the PLL's clock domain. `flow/check_io_paths.py` bounds them
as on the card once its domain list names the PLL as the root of clk_usb. With the card's
`flow/clock_domains.csv` it fails on network-127, as it must:

```
$ python3 flow/check_io_paths.py --sdf build/usb-clocking/network-127/probe.sdf \
    --routed build/usb-clocking/network-127/routed.json --domains flow/clock_domains.csv \
    --budget doc/pin_plan.rst
check_io_paths: clock root usb_pll/CLKOP maps to no single domain of flow/clock_domains.csv
check_io_paths: failed (0 registers over bound, 2 other problems)
```

## Budgets

The figures of the pin plan's USB FIFO budget are kept (Pin and bank plan, section Timing
budgets): the chip classes, the Trellis speed 8 buffer and register figures, the traces,
and 25 ps a tap with a spread of 15%. The schemes add these figures.

| Figure | Value (ns) | Source |
|---|---|---|
| B11 to the PLL's CLKI, dedicated input | 0.10 to 1.00 | assumed, nextpnr gives 0.250 |
| PLL static phase offset, CLKFB against CLKI | -0.40 to 0.40 | assumed |
| PLL jitter against its reference, each edge | 0.21 | assumed |
| skew between the feedback branch and the I/O cells, one network | -0.30 to 0.30 | assumed |
| skew between two networks of the same quadrant (CLKOS against CLKOP) | -0.20 to 0.20 | assumed |
| CLKOP to DCCA | 0.15 | nextpnr |
| fabric feedback route | 0.40 to 1.00 | assumed, nextpnr gives 0.586 to 0.696 |
| CLKOS phase step (VCO 600 MHz, an eighth of its period) | 0.208 | PLL setting |

With network feedback the clock reaches the I/O cells at the ball time plus the input
buffer, the dedicated input and the static phase offset, give or take the branch skew:
0.321 to 2.670 ns, against 2.171 to 4.220 ns today. The network's own delay (the assumed
1.0 to 3.0 ns) cancels. Internal feedback leaves it in (1.771 to 5.520 ns), and the fabric
feedback of nextpnr subtracts an unknown fabric delay from it (0.771 to 5.120 ns). The PLL
jitter is taken against both setup and hold, on top of the chip's period jitter.

Worst slack of each scheme, in ns, from `budget.py`:

| Scheme | FT2232H in setup | in hold | out setup | out hold | FT232H in setup | in hold | out setup | out hold | Worst |
|---|---|---|---|---|---|---|---|---|---|
| today: no PLL, rising edge, 127 taps | 6.325 | 0.017 | 0.376 | 5.108 | 4.475 | 0.017 | 0.876 | 5.108 | 0.017 |
| no PLL, rising edge, no delay | 9.976 | -2.682 | 0.376 | 5.108 | 8.126 | -2.682 | 0.876 | 5.108 | -2.682 |
| no PLL, falling edge, no delay | 1.009 | 4.618 | 0.376 | 5.108 | -0.841 | 4.618 | 0.876 | 5.108 | -0.841 |
| no PLL, 127 taps, outputs on the falling edge | 6.325 | 0.017 | 7.876 | -4.059 | 4.475 | 0.017 | 8.376 | -4.059 | -4.059 |
| PLL, network feedback, 127 taps | 4.265 | 1.357 | 1.716 | 3.048 | 2.415 | 1.357 | 2.216 | 3.048 | 1.357 |
| PLL, network feedback, no delay | 7.916 | -1.342 | 1.716 | 3.048 | 6.066 | -1.342 | 2.216 | 3.048 | -1.342 |
| PLL, network feedback, CLKOS -11 steps (-2.292), no delay | 5.424 | 0.750 | 3.808 | 0.556 | 3.574 | 0.750 | 4.308 | 0.556 | 0.556 |
| PLL, network feedback, CLKOS -5 steps (-1.042), 106 taps | 3.627 | 1.752 | 2.558 | 1.806 | 1.777 | 1.752 | 3.058 | 1.806 | 1.752 |
| PLL, internal feedback, CLKOS -13 steps, 127 taps | 3.006 | 1.215 | 1.574 | 1.790 | 1.156 | 1.215 | 2.074 | 1.790 | 1.156 |
| PLL, fabric feedback, CLKOS -9 steps, 127 taps | 2.840 | 0.782 | 1.141 | 1.623 | 0.990 | 0.782 | 1.641 | 1.623 | 0.782 |

Without a PLL no scheme reaches 0.5 ns. The delay element already sits at its last tap and
hold needs more, any other tap only moves slack from hold to setup, and the falling edge
misses setup for the FT232H class. The output setup of the FT2232H class (0.376 ns) is set
by the clock insertion alone, since no delay stands in an output path, and launching the
outputs on the falling edge trades it for a hold that fails by 4 ns. Every PLL scheme
moves the clock earlier and reaches 0.5 ns on these figures. The one without a phase shift
keeps a single output, a single network and the card's 127 taps. The CLKOS schemes gain
up to 0.4 ns with a second DCCA and network and rest on one more assumed figure. The
internal and fabric feedback schemes meet only because their shift is chosen for the
assumed mid-range network delay, which nothing on the card measures.

The budget of the chosen scheme in the form of the pin plan's table (all figures in ns,
referred to the usb_clk edge at the ball):

| FIFO chip to card, PLL with network feedback, 127 taps | Setup FT2232H | Setup FT232H | Hold FT2232H | Hold FT232H |
|---|---|---|---|---|
| clock period | 16.667 | 16.667 | | |
| FIFO clock period jitter | -0.200 | -0.200 | | |
| PLL jitter | -0.210 | -0.210 | -0.210 | -0.210 |
| clock insertion (minimum, maximum) | 0.321 | 0.321 | -2.670 | -2.670 |
| FIFO clock to output (maximum, minimum) | -7.150 | -9.000 | 1.000 | 1.000 |
| trace mismatch, 25 mm | -0.175 | -0.175 | -0.175 | -0.175 |
| input buffer, buffer to I/O cell (max, min) | -1.020 | -1.020 | 0.971 | 0.971 |
| DELAYG at 127 taps (maximum, minimum) | -3.651 | -3.651 | 2.699 | 2.699 |
| IREG setup, hold | -0.317 | -0.317 | -0.258 | -0.258 |
| slack | 4.265 | 2.415 | 1.357 | 1.357 |

| Card to FIFO chip, PLL with network feedback | Setup FT2232H | Setup FT232H | Hold, both |
|---|---|---|---|
| clock period | 16.667 | 16.667 | |
| FIFO clock period jitter | -0.200 | -0.200 | |
| PLL jitter | -0.210 | -0.210 | -0.210 |
| FIFO setup, hold | -8.000 | -7.500 | 0.000 |
| clock insertion (maximum, minimum) | -2.670 | -2.670 | 0.321 |
| OREG, I/O cell to buffer, output buffer (maximum, minimum) | -3.311 | -3.311 | 2.937 |
| clock and signal traces, 80 mm | -0.560 | -0.560 | |
| slack | 1.716 | 2.216 | 3.048 |

Worst slack with one assumed figure changed and the shift and taps held:

| Scheme | As assumed | Network 0.5 to 2.0 | Network 2.0 to 4.0 | PLL input 0.1 to 1.5 | Static phase 0.6 | Branch skew 0.5 | Network skew 0.4 | PLL jitter 0.42 |
|---|---|---|---|---|---|---|---|---|
| no PLL, 127 taps | 0.017 | 1.017 | -0.983 | 0.017 | 0.017 | 0.017 | 0.017 | 0.017 |
| network feedback, 127 taps | 1.357 | 1.357 | 1.357 | 0.857 | 1.157 | 1.157 | 1.357 | 1.147 |
| network feedback, CLKOS -11 steps | 0.556 | 0.556 | 0.556 | 0.250 | 0.356 | 0.356 | 0.356 | 0.346 |
| network feedback, CLKOS -5 steps, 106 taps | 1.752 | 1.752 | 1.752 | 1.252 | 1.552 | 1.552 | 1.552 | 1.542 |
| internal feedback, CLKOS -13 steps, 127 taps | 1.156 | 0.656 | 0.215 | 0.715 | 0.956 | 1.156 | 1.156 | 0.946 |

`budget.py` reproduces the pin plan's published slacks for today's scheme (6.325, 4.475,
0.017, 0.376, 0.876, 5.108, and 1.009 and -0.841 on the falling edge) and marks it as
missing the 0.5 ns aim.

## What the card would need

For the scheme with network feedback and 127 taps:

* clock_reset gains a third EHXPLLL, usb_pll, with CLKI from the usb_clk pin, CLKI_DIV 1,
  CLKFB_DIV 1, CLKOP_DIV 10 (VCO 600 MHz), CLKOP_CPHASE 4, the loop settings that ecppll
  writes for `-i 60 -o 60`, FEEDBK_PATH CLKOP and `BEL "X1/Y4/EHXPLL_UL"`. CLKOP drives an
  explicit DCCA whose output is clk_usb and also CLKFB. mem_pll gets `BEL
  "X125/Y4/EHXPLL_UR"` and core_pll `BEL "X2/Y94/EHXPLL_LL"`. Both keep their reference
  from clk_ref's global, as on the card today.
* The usb_clk pin net has the PLL as its only load. usb_bridge, usb_fifo_phy, the two USB
  crossings, the two cdc_pulse sources of the host commands, the MDIO master and
  zeroize_control's clock watch all move to clk_usb. The watch stays independent of
  clk_ref, because the USB PLL's reference is B11.
* usb_pll's LOCK enters clk_ref through a reset_sync and a cdc_sync with the same
  256-cycle qualification as the other two (usb_locked). reset_usb is asserted by
  reset_ref, request_reset_usb or a loss of usb_pll lock, and released three clk_usb edges
  after usb_locked rises. The pin registers are set or cleared by reset_usb as today, so
  the strobes stay high and the data bus is released while the PLL is unlocked, and the
  FIFO chip keeps the host's bytes. A loss of the chip's clock now resets the clk_usb
  domain instead of stopping it, and the rules for a clk_usb reset apply (Clocks and
  resets, section Reset of one domain alone). It is not a zeroization trigger.
* usb_fifo_phy keeps its rising-edge capture and 127 taps. The CLKOS scheme would set 106
  taps and take clk_usb from CLKOS (CPHASE 13, FPHASE 3) with CLKOP fed back through a
  DCCA of its own.
* `flow/clock_domains.csv` roots clk_usb at `usb_pll/CLKOP`. The crossings table gains
  usb_pll in its PLL lock row. The LPF keeps `FREQUENCY PORT "usb_clk" 60 MHZ`, from which
  nextpnr derives 60 MHz for the PLL output.
* A check of the routed card confirms that the upper-left PLL's reference multiplexer
  selects input 6 and that CLKFB is reached from a `G_HPBX` wire. The pin-load and
  fabric-feedback variants are its bad cases.
* The simulation model of EHXPLLL in `tests/sim/ecp5_models.sv` takes its nominal
  frequency from a 25 MHz reference and runs its output free of CLKI's phase, and there is
  no DCCA model. The card testbench would need a model that follows CLKI in phase once
  locked.
* The pin plan's USB FIFO budget and figures table, and the clk_usb rows of the clock and
  reset tables, follow the scheme.

The cost is one of the four PLLs (three in use), one more DCCA, and a lock synchronizer
with its 9-bit settle counter. The USB PLL's lock time is not known. The card's figures
assume 15 ms for its other two PLLs.

## The card with the USB PLL

`card_usb_pll.patch` applies these changes to clock_reset, card_top and the flow's two
clock lists of this commit. A copy of the repository with the
patch was synthesized and placed and routed with the commands of `make synth` and `make
pnr` in `build/card-pll/` (yosys and nextpnr as in the flow, `--pre-place flow/regions.py
--placer static`), and the flow's checks were run on the result. The netlist was made
before one comment of the patch was reworded.

```
mkdir -p build/card-pll && cp -r rtl flow constraints doc scripts build/card-pll/
patch -d build/card-pll -p1 < runs/21-usb-clocking/card_usb_pll.patch
cd build/card-pll      # then, as in make synth, make pnr and make crossings-release:
yosys -p "read_slang -v <cells_bb.v> -v flow/ecp5_io_cells.v <RTL_SOURCES> --top card_top; synth_ecp5 -nowidelut -top card_top -json out/card_top.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json out/card_top.json --lpf constraints/card.lpf \
  --pre-place flow/regions.py --placer static --seed 1 --textcfg out/card_1.config --sdf out/card_1.sdf \
  --report out/report_1.json --write out/routed_1.json
python3 flow/check_io_paths.py --domains flow/clock_domains.csv --budget doc/pin_plan.rst \
  --expect 'sram[01]_dq\[[0-9]+\]=clk_mem full period' --sdf out/card_1.sdf --routed out/routed_1.json
yosys -p "read_slang --keep-hierarchy ... --top card_top; ...; write_json -selected out/hierarchy.json"
python3 flow/check_crossings.py --domains flow/clock_domains.csv --table doc/clock_reset.rst \
  --sdf out/card_1.sdf --routed out/routed_1.json --netlist out/card_top.json --hierarchy out/hierarchy.json
python3 flow/check_hold.py out/card_1.sdf out/routed_1.json
ecppack --compress out/card_1.config out/card_1.bit
```

Seed 2 was run the same way with `--threads 1`, and `flow/check_timing.py` and
`flow/check_hold_seeds.py` were run on both seeds.

| Figure | Seed 1 with the USB PLL | Seed 2 with the USB PLL | Release 1.1, seeds 1 and 2 |
|---|---|---|---|
| clk_mem | 136.44 MHz | 148.10 MHz | 149.79, 152.42 MHz |
| clk_core | 100.99 MHz | 102.55 MHz | 101.93, 103.64 MHz |
| clk_usb (the PLL output; usb_clk in the release) | 101.48 MHz | 97.78 MHz | 106.89 MHz (seed 1) |
| clk_ref, clk_rx_a | 116.32, 179.40 MHz | 112.66, 178.41 MHz | 106.91, 180.21 MHz (seed 1) |
| hold, worst | +61 ps (port B receive divider) | +359 ps | +317, +359 ps |
| check_timing, check_hold_seeds | passed on both seeds | | passed |
| check_io_paths | passed, 330 I/O registers, 2470 paths, clk_usb worst 6.431 ns | passed, clk_usb worst 5.840 ns | passed |
| check_crossings | passed, 892 inputs in 66 groups | passed, 892 inputs in 66 groups | passed, 892 inputs in 66 groups |
| ecppack | packed | not run | packed |
| place and route | 14 min 11 s | 19 min 53 s on one thread | |

On both seeds the routed card has the USB PLL at the upper left with its reference on
input 6 (`arc: E1_REFCLK1 E1_JREFCLK1_6`) and CLKFB on the DCCA's network (SDF entry
`usb_clock_buffer/CLKO` to `usb_pll/CLKFB`). mem_pll and core_pll take clk_ref from its
global and their feedback in fabric (0.586 to 0.696 and 0.660 to 0.699 ns). With the card's
own `flow/clock_domains.csv` the crossing check fails on this design (`clock root
clocks.usb_pll/CLKOP or clocks.usb_pll_output maps to no single domain`). On seed 1 clk_mem kept
11.44 MHz above its 125 MHz, against 137.23 to 156.76 MHz over the seeds of run records 17
and 19. Its critical path is reset_mem from the synchronizer, placed
at x 79, y 11 beside mem_pll's lock synchronizer (x 78, y 7), to the reset of an SRAM0 DQ
cell at x 0, y 92 (6.83 ns of route). Whether the move of mem_pll drew it there was not
examined.

## Not done

The card in the repository is unchanged. The patched copy was placed and routed on seeds 1
and 2 only (a release reports four), packed on seed 1 only, and not simulated, since the
simulation models cannot run it (above). No PLL figure of the ECP5 data sheet was read, so
every PLL figure in the tables is assumed. The
dedicated B11 input comes from the Trellis database and nextpnr's use of it, not from a
vendor document. The probe's few registers sit in an almost empty die, so its fabric
routes say nothing about the card's bridge. The output enable path (TSREG to the pad) is
left out, as in the pin plan, because the bridge enables the data drivers a clock before
it lowers WR#. The scripts of this record are observations and carry no pass rule of their
own. `summary.py` exits non-zero on a missing output or a failing check_io_paths (seen with
a folder that does not exist).
