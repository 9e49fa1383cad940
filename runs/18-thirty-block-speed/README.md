# Thirty-block run on the RTL of release 1.0, and a testbench without forces

## The thirty-block run (fourth attempt)

`make -j8 top-full-rate` in a clean clone of 0b75f04 (the RTL of 8d5649a and the testbench
of 13b6b68) with an empty build folder, at nice -5, started 02:00 UTC; the testbench
started at 02:12:54 after the model tool, the thirty cases and the build. SRAMs at random
power-up contents, the start-up wipe kept. The run shared the machine with the placement
runs of run record 17, the tests of run record 16 and the measurements below.

```
[33740000000] start-up wipe over, status 000000c0
full-rate progress: block 1 of 30 ((0, 1000)) emitted 1 times, 0 errors so far, 154.732 ms simulated, 6.777 Mb/s of key emitted since the start
full-rate progress: block 2 of 30 ((1, 1000)) emitted 1 times, 0 errors so far, 329.625 ms simulated, 6.362 Mb/s ...
...
full-rate progress: block 10 of 30 ((1, 1001)) emitted 1 times, 0 errors so far, 1727.647 ms simulated, 6.069 Mb/s ...
```

| Block | Written (UTC) | Simulated | Wall seconds for the block |
|---|---|---|---|
| 1 | 02:29:33 | 154.732 ms | 999 from the testbench's start |
| 2 | 02:45:14 | 329.625 ms | 941 |
| 3 | 03:01:53 | 504.388 ms | 999 |
| 4 | 03:18:41 | 679.121 ms | 1,008 |
| 10 | 04:51:33 | 1,727.647 ms | about 930 a block from block 4 |
| 11 | 05:06:26 | 1,902.479 ms | 893 |
| 12 | 05:21:34 | 2,077.172 ms | 908 |
| 13 | 05:35:16 | 2,251.935 ms | 822 |
| 14 | 05:49:17 | 2,426.517 ms | 841 |
| 15 | 06:03:30 | 2,601.370 ms | 853 |
| 16 | 06:18:12 | 2,776.043 ms | 882 |
| 17 | 06:32:56 | 2,950.805 ms | 884 |
| 18 | 06:44:46 | 3,125.568 ms | 710 |
| 19 | 06:57:54 | 3,300.331 ms | 788 |
| 20 | 07:12:02 | 3,475.093 ms | 848 |
| 21 | 07:28:17 | 3,650.126 ms | 975 |
| 22 | 07:41:34 | 3,824.749 ms | 797 |
| 23 | 07:54:00 | 3,999.511 ms | 746 |
| 24 | 08:08:20 | 4,174.274 ms | 860 |
| 25 | 08:20:02 | 4,349.137 ms | 702 |
| 26 | 08:33:31 | 4,523.929 ms | 809 |
| 27 | 08:46:02 | 4,698.692 ms | 751 |
| 28 | 08:58:36 | 4,873.455 ms | 754 |
| 29 | 09:10:34 | 5,048.217 ms | 718 |
| 30 | about 09:24 | 5,222.900 ms | |

The run passed: all thirty blocks emitted once and equal to the reference.

```
30 blocks of 2^20 bits (cases p100 to p129): 6.023 Mb/s from the first key frame to the last final key, longest 152.685 ms from key to emission
30 blocks offered, 30 emitted and equal to the reference, 5257.650 ms simulated
top-full-rate: passed
port A sender: 30 blocks started, 0 sent again, 30 first frames acknowledged (longest 7.0 us), 0 refused
- Verilator: $finish at 5s; walltime 25831.974 s; speed 204.134 us/s
```
 The run passed block 16, where the attempt of run record 14 was
stopped, at 06:18. At the 181 us of simulated time a second of its first ten blocks
the 5.24 s of the run need about 8 hours, and at the 205 us/s of blocks 13 to 15 about
7.4 hours, which would end it at about 09:40 UTC, 20 minutes before the session ends.

## A build without the testbench's forces

A perf profile of this run at block 3 (`perf record -F 499 -p <pid>`, 30 s) had 21% in
`eval_triggers_vec__act`, the evaluation of the 193 active-region triggers, 56 of which
come from the 14 signals that the testbench can force (each force adds the signal and its
`__VforceEn`, `__VforceRd` and `__VforceVal` copies), and the force multiplexers pull
key_control's clk_core process and other logic into the active region. Builds with
`--threads 2` and `--threads 4`, run beside the single-thread build from the start of
full-rate, were slower: `--threads 2` took 52 s for 4 ms where the single-thread build took
26 to 27 s (77 against about 150 us/s), and `--threads 4` about 48 s to its first 2 ms (the others 13 and 24 s). Neither
was kept.

Every force and release of the testbench now goes through `TB_FORCE` and `TB_RELEASE`, and
the full-size scenarios run a build with `-DTB_NO_FORCE` (`build/top/long/`), in which the
macros fail the run. Both builds of 0b75f04's sources, started together on full-rate at
03:25 beside the thirty-block run (`+progress_ms=5`, each line timestamped):

| Window (simulated) | Normal build | Without forces | Gain |
|---|---|---|---|
| 5 to 35 ms (start-up wipe) | 142.3 s, 210.8 us/s | 111.3 s, 269.5 us/s | 1.28 |
| 35 to 190 ms (block 1) | 806.8 s, 192.1 us/s | 575.9 s, 269.2 us/s | 1.40 |
| 190 to 360 ms (block 2) | 924.2 s, 183.9 us/s | 743.8 s, 228.6 us/s | 1.24 |
| 35 to 360 ms | 1,731.1 s, 187.7 us/s | 1,319.6 s, 246.3 us/s | 1.31 |

The windows of the two builds did not fall at the same wall time (block 2 at 03:42 to
03:58 against 03:38 to 03:50), so the machine's load differed. At 228.6 us/s the thirty
blocks take about 6.4 hours plus a build of about 14 minutes. The build without forces
gave the same log as the normal build on top-start-up (four runs) and on the first two
blocks of full-rate; top-short in it stopped with `a force is not built in
(TB_NO_FORCE)`. The normal build's generated code differs only in line numbers of
tb_card.sv, and the fifteen CI scenarios on it gave the same logs as on 13b6b68, apart
from wall-time lines; top-four-state and top-gate passed with the same logs (top-gate on
the netlist of 13b6b68's run, whose sources are the same).

Not tried: profile-guided compilation on top of the build without forces, Verilator -O3,
`--inline-mult`, `--output-split`.
