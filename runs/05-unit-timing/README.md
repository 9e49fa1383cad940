# Unit timing of key_control and sram_port

Run 04 missed clk_core on seed 1 (89.22 MHz) and clk_mem on seed 3 (123.81 MHz). Its
routed SDFs were searched for every register input whose data arrives later than three
quarters of its clock period, and three causes covered all four seeds. The fixes were
timed out of context against commit ffc1f12 (before) and the same commit with the fixes
(after). The whole card was synthesized and packed but not placed and routed, so no
whole-card figure of the fixed design is given here.

## Causes and fixes

The engine of key_control formed kf_ready from its step, the zeroize input and the ingest
register, and key_frame_rx used it to pop its read queue and load its output registers in
the same clock. The path crossed both units and ended at key_frame_rx's queue (11.21 ns
on seed 1, 10.10 to 10.63 ns on the others):

```
0.40  control.step_TRELLIS_FF_Q_4.Q
5.63  control.hold_valid_LUT4_C_D_LUT4_D.F        (kf_ready, 8 LUT levels)
7.23  key_receiver.clearing_..._LUT4_Z.F
11.21 key_receiver.frame_final_..._TRELLIS_FF_Q_1.CE
2.56 ns logic, 8.65 ns routing
```

key_control now takes key frame beats through a one-beat input register. kf_ready is
one of three registers selected by the kind of the beat on offer. A header is taken in
the clock in which the engine takes it, as before, an end beat while the engine was idle
a clock earlier, and a data beat whenever the register is empty. In the synthesized card
the longest chain from control to key_frame_rx's queue fell from 12 to 9 LUT levels,
starting at a register. The same unit's CRC-32 word step was written as 32 chained shift
steps and mapped to 8 to 12 LUT levels (hold_crc 10.24 ns on seed 2). It is now the parity
of each row of the step matrix over crc ^ data, three LUT levels.

Every cdc_fifo_flush keeps a local copy of its domain's reset, and all copies of a domain
are equal, so synthesis merged them into one flip-flop that drove the flush logic of
every FIFO of clk_mem across the die (7.47 ns on seed 1, 4.17 ns of it one route). The two
command-state reset synchronizers of the SRAM controllers were merged the same way (7.30
ns on seed 2). Both are now kept per instance.

In sram_port the read decision reached the queue registers through consume and the fill
decode, and the buffer flags and the response room through adders (8.08 ns on seed 3,
seven LUT levels). The flags and the room are now formed from the present count and the
clock's strobes, each queue register is enabled by consume through one LUT, and the hash
of a command is registered when it leaves the FIFO. The read side of cdc_async_fifo
compared the pointers in front of the memory address. The compare is now registered,
with the next read pointer against the present synchronized write pointer, so a write is
seen one clock later.

## Out of context, MHz

Each unit was synthesized with yosys `read_slang` and `synth_ecp5 -nowidelut`, and
placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --threads 1`, its clocks set by `ctx.addClock` in a pre-pack script
(key_control at 120 MHz, sram_port clk_mem at 166.7 and clk_core at 120 MHz).

| Unit, clock | Before, seeds 1 to 8 | After, seeds 1 to 8 |
|---|---|---|
| key_control clk | 125.27, 129.25, 120.19, 123.82, 124.02, 123.52, 116.04, 126.06 | 128.50, 124.15, 116.96, 120.19, 123.43, 124.73, 121.33, 122.40 |
| sram_port clk_mem | 152.23, 150.04, 147.86, 150.29, 158.25, 155.67 (1 to 6) | 182.95, 181.52, 178.54, 183.99 (1 to 4) |
| sram_port clk_core | 135.23, 129.18, 161.06, 135.46, 148.26, 152.04 (1 to 6) | 206.83, 219.35, 192.86, 204.16 (1 to 4) |

key_control is no faster alone. Its worst paths, before and after, run inside the engine:
the loads of the retirement in hand from the 19 places that call it (up to 8.55 ns), the
slot scans and the link table (a slot or link address through a LUT RAM read and a
compare, 7.7 to 8.3 ns) and the seed hold check. The spread between seeds, and between
two functionally equal netlists that differed only in how the header fields were named
(one of them gave 124.2 to 130.7 MHz on the same eight seeds), is as large as any gain.
The worst sram_port paths are the write buffer's block RAM output into the pin pipeline
(5.5 ns) and a queue hash compare into the hazard bits (5.6 ns).

| Unit (seed 1 of `make net-timing`) | Clock | Before | After |
|---|---|---|---|
| key_frame_rx | clk_rx, clk | 185.94, 163.27 | 183.69, 163.83 |
| key_frame_tx MODE 0 | clk, clk_core | 208.77, 281.61 | 218.01, 253.81 |
| key_frame_tx MODE 1 | clk, clk_core | 173.85, 235.29 | 175.75, 258.00 |
| usb_bridge | usb_clk, clk | 111.31, 136.84 | 113.99, 138.03 |

command_executor alone, which this change does not touch, gave 149.41, 149.77, 154.11
and 151.84 MHz on seeds 1 to 4 at 120 MHz.

| Resource (synth_ecp5) | key_control before | after | sram_port before | after | card before | after |
|---|---|---|---|---|---|---|
| LUT4 | 2,956 | 3,081 | 794 | 752 | 25,471 | 25,583 |
| CCU2C | 319 | 319 | 54 | 44 | 3,149 | 3,135 |
| TRELLIS_FF | 1,252 | 1,291 | 979 | 983 | 22,728 | 22,815 |

## Tests

On ffc1f12 with the fixes: `make unit-key-control` (and its planted run), `unit-sram`,
`unit-sram-mutants`, `unit-cdc`, `unit-rgmii`, `unit-usb`, `sram-pack`, `pins-pack`,
`net-io-packing`, `crossings-checks`, `flow-checks`, `synth` and `pack-check` passed, and
so did `top-short`, `top-interleave`, `top-errors`, `top-reset-usb` and `top-reset-rx-a`.
top-short simulated 8.458 ms against 8.456 ms before, top-interleave 15.987 against
15.985 ms. The turnaround of `unit-sram` moved from 2.37 to 2.39% without dependences and
from 7.26 to 7.17% with them, because the command FIFO shows a write a clock later.

The sram_port changes other than the FIFO were compared clock by clock with the previous
sram_port in one simulation, both instances driven alike with random commands, stalls,
resets of either domain, wipes and zeroization: 471,811 clk_mem clocks, 231,215 accesses
and no difference in any output. A copy with a wrong buffer flag differed within 60
clocks. `unit-cdc` failed with 178 errors on a FIFO whose registered empty flag ignored
the read.

## What was not run

The whole card was not placed and routed with these changes, the remaining top-level
scenarios (listed as known misses at ffc1f12) were not run, and neither were the Murphi
models, the gate-level smoke test or the four-state run. The Murphi pipeline model takes
key frame beats straight into the engine and does not contain the input register.
