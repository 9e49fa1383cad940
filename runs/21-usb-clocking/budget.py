#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", action="append", default=[], metavar="SCHEME",
                    help="print the budget of one scheme in rows (direct, network, network-shift)")
parser.add_argument("--target", type=float, default=0.5)
parser.add_argument("--sensitivity", action="store_true",
                    help="hold the chosen shifts and taps and change one assumed figure at a time")
args = parser.parse_args()

# fifo chip, assumed
PERIOD = 16.667
CHIP_JITTER = 0.20
HIGH_TIME = (7.5, PERIOD - 7.5)

CLASSES = {
    "FT2232H": {"tco": (1.0, 7.15), "setup": 8.0, "hold": 0.0},
    "FT232H": {"tco": (1.0, 9.0), "setup": 7.5, "hold": 0.0},
}

# board, trellis speed 8 and pins-probe
TRACE_MISMATCH = 0.175
TRACE_ROUND_TRIP = 0.560
INPUT_PATH = (0.921 + 0.05, 0.970 + 0.05)
OUTPUT_PATH = (1.018 + 0.10 + 1.819, 1.018 + 0.10 + 2.193)
IREG_SETUP = 0.317
IREG_HOLD = 0.258
TAP = (0.02125, 0.02875)
PHASE_STEP = 1000.0 / 600.0 / 8

# clock insertion from the usb_clk ball to the I/O cells
INPUT_BUFFER = (0.921, 0.970)
PCLK_TO_DCC = 0.25
DCC_ENTRY = 0.15
ASSUMED = {
    "network": (1.0, 3.0),
    "pll input route": (0.10, 1.00),
    "pll static phase": 0.40,
    "leaf skew": 0.30,
    "channel skew": 0.20,
    "fabric feedback": (0.40, 1.00),
    "pll jitter": 0.21,
}
PLL_JITTER = ASSUMED["pll jitter"]


def span(*parts):
    low = sum(p[0] if isinstance(p, tuple) else p for p in parts)
    high = sum(p[1] if isinstance(p, tuple) else p for p in parts)
    return low, high


def both(value):
    return (-value, value)


def insertions(figures):
    route = figures["pll input route"]
    phase = both(figures["pll static phase"])
    feedback = figures["fabric feedback"]
    return {
        "direct": span(INPUT_BUFFER, PCLK_TO_DCC, figures["network"]),
        "network": span(INPUT_BUFFER, route, phase, both(figures["leaf skew"])),
        "shifted": span(INPUT_BUFFER, route, phase, both(figures["leaf skew"]), both(figures["channel skew"])),
        "internal": span(INPUT_BUFFER, route, phase, DCC_ENTRY, figures["network"]),
        "fabric": span(INPUT_BUFFER, route, phase, (-feedback[1], -feedback[0]), DCC_ENTRY, figures["network"]),
    }


INSERTION = insertions(ASSUMED)


def budget(insertion, taps=0, shift=0.0, falling=False, pll=False, pll_jitter=PLL_JITTER, falling_outputs=False):
    low, high = insertion[0] + shift, insertion[1] + shift
    delay = (taps * TAP[0], taps * TAP[1])
    pll_jitter = pll_jitter if pll else 0.0
    rows = {}
    for name, chip in CLASSES.items():
        if falling:
            input_setup = [("clock high time (minimum)", HIGH_TIME[0])]
            input_hold = [("clock low time (minimum)", PERIOD - HIGH_TIME[1]), ("FIFO clock period jitter", -CHIP_JITTER)]
        else:
            input_setup = [("clock period", PERIOD), ("FIFO clock period jitter", -CHIP_JITTER)]
            input_hold = []
        input_setup += [
            ("PLL jitter", -pll_jitter),
            ("clock insertion (minimum, maximum)", low),
            ("FIFO clock to output (maximum, minimum)", -chip["tco"][1]),
            ("trace mismatch, 25 mm", -TRACE_MISMATCH),
            ("input buffer, buffer to I/O cell (max, min)", -INPUT_PATH[1]),
            (f"DELAYG at {taps} taps (maximum, minimum)", -delay[1]),
            ("IREG setup, hold", -IREG_SETUP),
        ]
        input_hold += [
            ("PLL jitter", -pll_jitter),
            ("clock insertion (minimum, maximum)", -high),
            ("FIFO clock to output (maximum, minimum)", chip["tco"][0]),
            ("trace mismatch, 25 mm", -TRACE_MISMATCH),
            ("input buffer, buffer to I/O cell (max, min)", INPUT_PATH[0]),
            (f"DELAYG at {taps} taps (maximum, minimum)", delay[0]),
            ("IREG setup, hold", -IREG_HOLD),
        ]
        output_setup = [
            ("clock period", PERIOD),
            ("FIFO clock period jitter", -CHIP_JITTER),
            ("PLL jitter", -pll_jitter),
            ("FIFO setup, hold", -chip["setup"]),
            ("clock insertion (maximum, minimum)", -high),
            ("OREG, I/O cell to buffer, output buffer (maximum, minimum)", -OUTPUT_PATH[1]),
            ("clock and signal traces, 80 mm", -TRACE_ROUND_TRIP),
        ]
        if falling_outputs:
            output_setup.append(("launch on the falling edge, low time (minimum, maximum)", PERIOD - HIGH_TIME[1]))
        output_hold = [
            ("PLL jitter", -pll_jitter),
            ("FIFO setup, hold", -chip["hold"]),
            ("clock insertion (maximum, minimum)", low),
            ("OREG, I/O cell to buffer, output buffer (maximum, minimum)", OUTPUT_PATH[0]),
        ]
        if falling_outputs:
            output_hold.append(("launch on the falling edge, low time (minimum, maximum)", -(PERIOD - HIGH_TIME[0])))
        rows[name] = {"input setup": input_setup, "input hold": input_hold,
                      "output setup": output_setup, "output hold": output_hold}
    return rows


def slacks(rows):
    return {c: {k: sum(v for _, v in terms) for k, terms in r.items()} for c, r in rows.items()}


def worst(rows):
    return min((v, f"{c} {k}") for c, r in slacks(rows).items() for k, v in r.items())


def best(insertion, pll, shifts, taps_range):
    return max((worst(budget(insertion, taps, step * PHASE_STEP, pll=pll))[0], step, taps)
               for step in shifts for taps in taps_range)


def show(label, rows):
    value, edge = worst(rows)
    cells = "  ".join(f"{v:7.3f}" for r in slacks(rows).values() for v in r.values())
    mark = "meets" if value >= args.target else "misses"
    print(f"{label:50s} {cells}  worst {value:6.3f} ({edge}), {mark} {args.target}")


def table(rows):
    labels = []
    for r in rows.values():
        for terms in r.values():
            for label, _ in terms:
                if label not in labels:
                    labels.append(label)
    columns = [(c, k) for k in ("input setup", "input hold", "output setup", "output hold") for c in CLASSES]
    print(f"{'':60s} " + " ".join(f"{c[:7]:>8s}" for c, _ in columns))
    print(f"{'':60s} " + " ".join(f"{k[:8]:>8s}" for _, k in columns))
    for label in labels:
        cells = []
        for c, k in columns:
            found = [v for name, v in rows[c][k] if name == label]
            cells.append(f"{found[0]:8.3f}" if found and found[0] != 0 else f"{'':8s}")
        print(f"{label:60s} " + " ".join(cells))
    print(f"{'slack':60s} " + " ".join(f"{slacks(rows)[c][k]:8.3f}" for c, k in columns))


low_high = ", ".join(f"{k} {v[0]:.3f} to {v[1]:.3f}" for k, v in INSERTION.items())
print(f"clock insertion, ball to I/O cell (ns): {low_high}")
print(f"{'scheme':50s} " + "  ".join(f"{c[:7]:>7s}" for c in CLASSES for _ in range(4)))
print(f"{'':50s} " + "  ".join(f"{k:>7s}" for _ in CLASSES for k in ("in su", "in hd", "out su", "out hd")))

direct = INSERTION["direct"]
show("direct, rising edge, 127 taps", budget(direct, 127))
show("direct, rising edge, no delay", budget(direct, 0))
show("direct, falling edge, no delay", budget(direct, 0, falling=True))
show("direct, 127 taps, outputs on the falling edge", budget(direct, 127, falling_outputs=True))
value, _, taps = best(direct, False, [0], range(128))
show(f"direct, rising edge, best tap ({taps})", budget(direct, taps))

network = INSERTION["network"]
show("pll, network feedback, no shift, 127 taps", budget(network, 127, pll=True))
show("pll, network feedback, no shift, no delay", budget(network, 0, pll=True))
shifted = INSERTION["shifted"]
value, step, _ = best(shifted, True, range(-48, 49), [0])
step_network = step
network_shift = step * PHASE_STEP
show(f"pll, network feedback, CLKOS {step} steps, no delay", budget(shifted, 0, network_shift, pll=True))
value, joint_step, joint_taps = best(shifted, True, range(-24, 25), range(0, 128, 1))
show(f"pll, network feedback, CLKOS {joint_step} steps, {joint_taps} taps",
     budget(shifted, joint_taps, joint_step * PHASE_STEP, pll=True))

for kind in ("internal", "fabric"):
    value, step, taps = best(INSERTION[kind], True, range(-48, 49), [0, 127])
    if kind == "internal":
        step_internal, taps_internal = step, taps
    show(f"pll, {kind} feedback, {step} steps, {taps} taps",
         budget(INSERTION[kind], taps, step * PHASE_STEP, pll=True))

choices = {
    "direct": budget(direct, 127),
    "network": budget(network, 127, pll=True),
    "network-shift": budget(shifted, joint_taps, joint_step * PHASE_STEP, pll=True),
}
for name in args.table:
    if name not in choices:
        print(f"budget: no scheme {name}")
        sys.exit(2)
    print(f"\n{name}")
    table(choices[name])

if args.sensitivity:
    fixed = [
        ("direct, 127 taps", "direct", 127, 0, False),
        ("pll network feedback, 0 steps, 127 taps", "network", 127, 0, True),
        (f"pll network feedback, CLKOS {step_network} steps, no delay", "shifted", 0, step_network, True),
        (f"pll network feedback, CLKOS {joint_step} steps, {joint_taps} taps", "shifted", joint_taps, joint_step,
         True),
        (f"pll internal feedback, {step_internal} steps, {taps_internal} taps", "internal", taps_internal,
         step_internal, True),
    ]
    changes = [
        ("as assumed", {}),
        ("network 0.5 to 2.0", {"network": (0.5, 2.0)}),
        ("network 2.0 to 4.0", {"network": (2.0, 4.0)}),
        ("pll input route 0.1 to 1.5", {"pll input route": (0.10, 1.50)}),
        ("pll static phase 0.6", {"pll static phase": 0.60}),
        ("leaf skew 0.5", {"leaf skew": 0.50}),
        ("channel skew 0.4", {"channel skew": 0.40}),
        ("pll jitter 0.42", {"pll jitter": 0.42}),
    ]
    print(f"\n{'worst slack (ns)':44s} " + " ".join(f"{label[:12]:>12s}" for label, _ in changes))
    for label, kind, taps, step, pll in fixed:
        cells = []
        for _, change in changes:
            figures = dict(ASSUMED, **change)
            rows = budget(insertions(figures)[kind], taps, step * PHASE_STEP, pll=pll, pll_jitter=figures["pll jitter"])
            cells.append(f"{worst(rows)[0]:12.3f}")
        print(f"{label:44s} " + " ".join(cells))
