#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/usb-clocking")
variants = ["direct-127", "free-placement", "fabric-feedback", "internal-feedback", "user-feedback",
            "network-127", "network-shift-106", "pin-load", "reference-network"]
failed = False

print(f"{'variant':18s} {'usb pll':10s} {'reference (source, mux input, ns)':34s} {'feedback (source, mux input, ns)':32s} "
      f"{'clk_usb constraint, fmax':26s} io paths")
for name in variants:
    folder = out / name
    try:
        log = (folder / "pnr.log").read_text()
        trace = (folder / "trace.txt").read_text()
        config = (folder / "probe.config").read_text()
        report = json.loads((folder / "report.json").read_text())
    except OSError as error:
        print(f"{name:18s} missing output: {error}")
        failed = True
        continue

    placed = re.search(r"placed PLL 'usb_pll' at bel '[^/]+/[^/]+/EHXPLL_(\w+)'", log)
    bel = re.search(r"user usb_pll\.CLKI EHXPLLL at \S+/EHXPLL_(\w+)", trace)
    site = placed.group(1) if placed else (bel.group(1) if bel else "none")

    def route(port):
        match = re.search(rf"user usb_pll\.{port} EHXPLLL at \S+: route ([0-9.]+) ns", trace)
        return match.group(1) if match else "-"

    def source(port):
        match = re.search(rf"user usb_pll\.{port} EHXPLLL at [^\n]*\n((?:      [^\n]*\n)+)", trace)
        steps = match.group(1) if match else ""
        if re.search(r"JREFCLK\d_[1-6] <- \S+JPADDI", steps):
            return "pad"
        if "G_HPBX" in steps:
            return "network"
        if "CLKINTFB" in steps:
            return "internal"
        return "fabric" if steps else "-"

    pll_tile = re.search(r"\.tile MIB_R\d+C\d+:PLL0_\w+\n((?:arc: .*\n)+)", config)
    arcs = pll_tile.group(1) if pll_tile and site != "none" else ""
    if site not in ("UL", "none"):
        tiles = re.findall(r"\.tile MIB_R\d+C\d+:PLL0_(\w+)\n((?:arc: .*\n)+)", config)
        arcs = "".join(body for tile, body in tiles if tile == site)
    reference = re.search(r"arc: \w+_REFCLK\d \w+_J(REFCLK\d_\d)", arcs)
    feedback = re.search(r"arc: \w+_CLKFB \w+_(J?CLK\w+)", arcs)
    reference_text = (f"{source('CLKI')} {reference.group(1) if reference else '-'}, {route('CLKI')}"
                      if site != "none" else "no pll")
    feedback_text = (f"{source('CLKFB')} {feedback.group(1) if feedback else '-'}, {route('CLKFB')}"
                     if site != "none" else "-")

    clocks = {k: v for k, v in report["fmax"].items() if "clk_mem" not in k and "clk_core" not in k}
    clock_text = ", ".join(f"{v['constraint']:.0f} MHz {v['achieved']:.0f}" for v in clocks.values())

    domains = out / "domains.csv"
    if not domains.exists():
        domains.write_text("domain,root,period_ns\nclk_ref,^clk_ref\\$tr_io/O$,40.0\nclk_mem,mem_pll/CLKOP$,8.0\n"
                           "clk_core,core_pll/CLKOP$,11.1\nclk_usb,^usb_clk\\$tr_io/O$|usb_pll/CLKO[PS]$,16.7\n")
    check = subprocess.run([sys.executable, "flow/check_io_paths.py", "--sdf", str(folder / "probe.sdf"),
                            "--routed", str(folder / "routed.json"), "--domains", str(domains),
                            "--budget", "doc/pin_plan.rst"], capture_output=True, text=True)
    last = check.stdout.strip().splitlines()[-1] if check.stdout.strip() else "no output"
    if check.returncode != 0:
        failed = True
    print(f"{name:18s} {site:10s} {reference_text:34s} {feedback_text:32s} {clock_text:26s} {last}")

for seed in (2, 3):
    folder = out / "network-127"
    try:
        config = (folder / f"seed{seed}.config").read_text()
        trace = (folder / f"seed{seed}.trace").read_text()
    except OSError as error:
        print(f"network-127 seed {seed}: missing output: {error}")
        failed = True
        continue
    arcs = " ".join(re.findall(r"arc: (E1_(?:REFCLK\d|CLKFB) \S+)", config))
    match = re.search(r"user usb_pll\.CLKFB [^\n]*\n((?:      [^\n]*\n)+)", trace)
    branch = re.findall(r"\S+G_HPBX\d+", match.group(1)) if match else []
    print(f"network-127 seed {seed}: {arcs}, CLKFB from {branch[-1] if branch else 'no network wire'}")

sys.exit(1 if failed else 0)
