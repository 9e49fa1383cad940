# Tests added on the RTL of release 1.0

Every run below used the RTL of 8d5649a (rtl/ and constraints/ are unchanged up to this
record's commit), beside the thirty-block run of run record 18, at most two cores each.

## Torn commands (known issue 3, R43)

`sram_tear_tb` (tests/unit/sram_controller/) deposits a part-old, part-zero word into each
register that a clear or reset reaches through an asynchronous input, at the time it
arrives within a clk_mem clock, over four mask families, with key-pattern traffic, a wipe
request 0 to 400 ns after zeroize, and clk_mem and clk_core resets around it. The device is
scaled to 1,024 words; the 50 ms budget scales to 12.207 us.

| Target | Wall time | Result |
|---|---|---|
| `make unit-sram-tear` (CI) | 39.8 s with the build, main checkout | passed, 150 trials at each of clk_core 90, 120 and 60 MHz |
| `make unit-sram-tear-long` | 3 min 22 s with the build, separate worktree | passed, 6,000 trials, 13,200 tears |
| `make unit-sram-tear-planted` | 31.0 s, main checkout | passed, 21 planted checks, each failed with its message |

Outcome counts of `unit-sram-tear-long`, summed over the three clk_core rates:

```
command FIFO read register torn                       6,000
  no command taken from it in that clock              3,984
  dropped at entry, bit 55 torn to zero                 463
  dropped at entry, wipe active                           6
  dropped from the queue by the wipe                    113
  executed as a read before the wipe                    857
  posted, dropped from the write buffer by the wipe     284
  written to the SRAM before the wipe                   293
  executed after the wipe started                         0
queue and buffer control torn by reset_core             600 (55 reads, 41 writes issued at the edge)
walk or filler write under a clk_mem read             2,470 (0 with the read register not held)
nonzero writes at the SRAM after the wipe's first     0
key words checked zero after the wipe               280,003
longest zeroize or request to wipe done               9.700 us of 12.207 us
```

No fault was found and no RTL was changed. The stray read or write that a clk_core reset
can issue at its edge is now described in the SRAM controller manual (Resets). Left out:
metastability lasting past one edge, tears of the command FIFO's pointers at a clk_core
reset, and zeroize_control's order of triggers (random ranges stand in).
