#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

from rst_table import TableError, read_table
from sdf_graph import SdfError, SdfGraph

parser = argparse.ArgumentParser()
parser.add_argument("--sdf", required=True, help="routed SDF from nextpnr --sdf")
parser.add_argument("--routed", required=True, help="routed netlist from nextpnr --write")
parser.add_argument("--domains", required=True, help="clock domain CSV (domain, root, period_ns)")
parser.add_argument("--budget", required=True, help="document holding the I/O register paths table")
parser.add_argument("--section", default="I/O register paths")
parser.add_argument("--all", action="store_true", help="list every I/O register, not only the worst ten")
parser.add_argument("--expect", action="append", default=[], metavar="PINS=PATH",
                    help="input registers of the pins matching the regex PINS must have the path PATH")
args = parser.parse_args()

IO_TYPES = ("IOLOGIC", "SIOLOGIC")
CONSTANT_DRIVERS = re.compile(r"^\$PACKER_(VCC|GND)")


def give_up(reason):
    print(f"check_io_paths: failed ({reason})")
    sys.exit(1)


problems = []

# budget table
try:
    header, table_rows = read_table(args.budget, args.section)
except TableError as error:
    give_up(error)
wanted = ("Clock", "Period", "D", "J", "S")
if tuple(header[:5]) != wanted:
    give_up(f"the {args.section} table needs the columns {', '.join(wanted)}, has {', '.join(header)}")
budget = {}
for line, row in table_rows:
    try:
        budget[row[0]] = tuple(float(v) for v in row[1:5])
    except ValueError:
        give_up(f"unparsed row of the {args.section} table: {line.strip()}")
if not budget:
    give_up(f"the {args.section} table has no rows")

# clock domains
try:
    domains = list(csv.DictReader(open(args.domains)))
except OSError as error:
    give_up(f"cannot read {args.domains}: {error}")
if not domains or any(not d.get("domain") or not d.get("root") for d in domains):
    give_up(f"{args.domains} needs the columns domain and root on every row")

# routed design
try:
    design = json.load(open(args.routed))
    graph = SdfGraph(args.sdf, args.routed)
except (OSError, ValueError) as error:
    give_up(f"cannot read {args.sdf} or {args.routed}: {error}")
except SdfError as error:
    give_up(f"{args.sdf}: {error}")
for item in graph.unparsed[:10]:
    problems.append(f"unparsed SDF entry: {item}")
if len(graph.unparsed) > 10:
    problems.append(f"{len(graph.unparsed) - 10} more unparsed SDF entries")
if (graph.timescale or "").replace(" ", "") != "1ps":
    problems.append(f"SDF timescale is {graph.timescale}, delays are read as ps")
if not graph.interconnect or not graph.checks:
    give_up(f"no interconnect or no timing checks in {args.sdf}")

modules = design.get("modules", {})
if len(modules) != 1:
    give_up(f"{args.routed} holds {len(modules)} modules, a routed netlist has one")
top = next(iter(modules.values()))
cells = top.get("cells", {})

port_of_bit = {}
for name, port in top.get("ports", {}).items():
    for index, bit in enumerate(port["bits"]):
        port_of_bit[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name
pad_of_net = {}
for name, cell in cells.items():
    if cell["type"] == "TRELLIS_IO":
        pad = next((port_of_bit[b] for b in cell["connections"].get("B", []) if b in port_of_bit), name)
        for port in ("O", "I", "T", "IOLDO", "IOLTO"):
            for bit in cell["connections"].get(port, []):
                pad_of_net[bit] = pad


def pad_of(cell):
    for port in ("PADDI", "IOLDO", "IOLTO"):
        for bit in cells[cell]["connections"].get(port, []):
            if bit in pad_of_net:
                return pad_of_net[bit]
    return None


def setting(value):
    return str(value).strip()


def edge_of(pin):
    # nextpnr writes every clock check as posedge, so the edge comes from the clock mux
    cell, port = pin.rsplit("/", 1)
    entry = cells.get(cell)
    if entry is None:
        problems.append(f"{cell} is in the SDF but not in the routed netlist")
        return "rise"
    parameters = entry.get("parameters", {})
    if entry["type"] in IO_TYPES:
        side = "CLKIMUX" if port in ("INFF", "RXDATA0", "RXDATA1") else "CLKOMUX"
        return "fall" if setting(parameters.get(side, "CLK")) == "INV" else "rise"
    return "fall" if setting(parameters.get(f"{port}MUX", port)) == "INV" else "rise"


root_domain = {}


def domain_of(clock_pin):
    roots = graph.clock_root_pins(clock_pin)
    if len(roots) != 1:
        problems.append(f"clock pin {clock_pin} is reached from {len(roots)} roots")
        return None
    root = next(iter(roots))
    if root not in root_domain:
        labels = [root] + ([graph.net_of(root)] if graph.net_of(root) else [])
        names = {d["domain"] for d in domains for label in labels if re.search(d["root"], label)}
        root_domain[root] = names.pop() if len(names) == 1 else None
        if root_domain[root] is None:
            problems.append(f"clock root {root} maps to no single domain of {args.domains}")
    return root_domain[root]


setup_of = {}
clock_of = {}
for data, clock, setup, _ in graph.checks:
    if setup is not None:
        setup_of[data] = max(setup_of.get(data, 0.0), setup)
        clock_of[data] = clock
launch_of = {}
for clock, output, _, high in graph.clock_to_out:
    launch_of[output] = (clock, high)

# latest arrival at each pin from the clock edge of its launching register, with the
# launching output that gives it
arrival = {}


def latest(pin, trail):
    if pin in arrival:
        return arrival[pin]
    if pin in trail:
        problems.append(f"combinational loop through {pin}")
        return {}
    trail.add(pin)
    found = {}
    if pin in launch_of:
        found[pin] = launch_of[pin][1]
    elif not CONSTANT_DRIVERS.match(pin):
        for source, _, high in graph.fanin.get(pin, []):
            if source in graph.clock_pins:
                continue
            for launch, delay in latest(source, trail).items():
                found[launch] = max(found.get(launch, 0.0), delay + high)
    trail.discard(pin)
    arrival[pin] = found
    return found


def open_sources(pin, seen):
    # sources of a cone that are neither a register nor a constant
    if pin in seen:
        return set()
    seen.add(pin)
    if pin in launch_of or CONSTANT_DRIVERS.match(pin):
        return set()
    sources = [s for s, _, _ in graph.fanin.get(pin, []) if s not in graph.clock_pins]
    if not sources:
        return {pin}
    return set().union(*(open_sources(s, seen) for s in sources))


def reached_from(output):
    # every timing-checked input that the output reaches, with its latest arrival
    seen = {output}
    order = []
    stack = [output]
    while stack:
        pin = stack.pop()
        order.append(pin)
        if pin in clock_of and pin != output:
            continue
        for sink, _, _ in graph.fanout.get(pin, []):
            if sink not in seen:
                seen.add(sink)
                stack.append(sink)
    captures = []
    for pin in order:
        if pin in clock_of and pin != output:
            found = latest(pin, set()).get(output)
            if found is not None:
                captures.append((pin, found))
    return captures


rows = []
constants = []
crossings = 0
io_cells = sorted(name for name, cell in cells.items() if cell["type"] in IO_TYPES)
if not io_cells:
    give_up(f"no I/O register in {args.routed}")


def is_io(pin):
    return cells.get(pin.rsplit("/", 1)[0], {}).get("type") in IO_TYPES


def bound_for(launch, capture):
    launch_domain = domain_of(launch_of[launch][0])
    capture_domain = domain_of(clock_of[capture])
    if launch_domain is None or capture_domain is None:
        return None, None
    if launch_domain != capture_domain:
        return "crossing", None
    if capture_domain not in budget:
        problems.append(f"{capture_domain} has no row in the {args.section} table")
        return None, None
    period, duty, jitter, skew = budget[capture_domain]
    launch_edge = edge_of(launch if is_io(launch) else launch_of[launch][0])
    capture_edge = edge_of(capture if is_io(capture) else clock_of[capture])
    if launch_edge == capture_edge:
        return f"{capture_domain} full period", period - jitter - skew
    return f"{capture_domain} half period", period / 2 - duty - jitter - skew


for cell in io_cells:
    pad = pad_of(cell)
    if pad is None:
        problems.append(f"{cell}: no pad found")
        continue
    connections = cells[cell]["connections"]
    used = {port for port, bits in connections.items() if bits and not isinstance(bits[0], str)}

    # input registers to the fabric
    for port in ("INFF", "RXDATA0", "RXDATA1"):
        output = f"{cell}/{port}"
        if port not in used:
            continue
        if output not in launch_of:
            problems.append(f"{pad} {port}: no clock to output in the SDF")
            continue
        captures = reached_from(output)
        if not captures:
            problems.append(f"{pad} {port}: reaches no register")
            continue
        for capture, delay in captures:
            kind, bound = bound_for(output, capture)
            if kind == "crossing":
                crossings += 1
            elif kind is not None:
                rows.append((pad, f"in {port}", kind, (delay + setup_of[capture]) / 1000, bound, output, capture))

    # fabric to the output and tristate registers
    for port in ("TXDATA0", "TXDATA1", "TSDATA0"):
        capture = f"{cell}/{port}"
        if port not in used:
            continue
        if capture not in clock_of:
            problems.append(f"{pad} {port}: no timing check in the SDF")
            continue
        launches = latest(capture, set())
        unregistered = open_sources(capture, set())
        if unregistered:
            problems.append(f"{pad} {port}: reached from {', '.join(sorted(unregistered)[:3])}, which is no register")
        if not launches:
            if not unregistered:
                constants.append(f"{pad} {port}")
            continue
        for launch, delay in launches.items():
            kind, bound = bound_for(launch, capture)
            if kind == "crossing":
                crossings += 1
            elif kind is not None:
                rows.append((pad, f"out {port}", kind, (delay + setup_of[capture]) / 1000, bound, launch, capture))

if not rows:
    problems.append("no I/O register path was found")

# path kind of the input registers that the pin plan fixes
for expectation in args.expect:
    pattern, _, kind = expectation.partition("=")
    matched = [r for r in rows if r[1].startswith("in ") and re.fullmatch(pattern, r[0])]
    if not kind or not matched:
        problems.append(f"expectation {expectation}: no input register path matches")
    for pad, register, found, *_ in matched:
        if found != kind:
            problems.append(f"{pad} {register}: {found}, expected {kind}")

# worst path of each register, worst margin first
worst = {}
for row in rows:
    key = (row[0], row[1])
    if key not in worst or row[4] - row[3] < worst[key][4] - worst[key][3]:
        worst[key] = row
listing = sorted(worst.values(), key=lambda r: r[4] - r[3])
over = [r for r in listing if r[3] >= r[4]]
shown = listing if args.all else listing[:max(10, len(over))]
print(f"{'pin':18s} {'register':13s} {'path':20s} {'delay':>7s} {'bound':>7s} {'margin':>7s}  worst path")
for pad, register, kind, delay, bound, launch, capture in shown:
    print(f"{pad:18s} {register:13s} {kind:20s} {delay:7.3f} {bound:7.3f} {bound - delay:7.3f}  {launch} -> {capture}"
          + ("  over bound" if delay >= bound else ""))
if len(shown) < len(listing):
    print(f"and {len(listing) - len(shown)} more registers, margins up to {listing[-1][4] - listing[-1][3]:.3f} ns")

groups = {}
for row in listing:
    groups.setdefault(row[2], []).append(row)
for kind, members in sorted(groups.items()):
    print(f"{kind:20s} {len(members):4d} registers, worst margin {min(r[4] - r[3] for r in members):.3f} ns")
if constants:
    print(f"{len(constants)} registers driven by constants only: {', '.join(constants)}")
if crossings:
    print(f"{crossings} paths between an I/O register and another clock domain are left to check_crossings")

problems = list(dict.fromkeys(problems))
for problem in problems:
    print(f"check_io_paths: {problem}")
if over or problems:
    print(f"check_io_paths: failed ({len(over)} registers over bound, {len(problems)} other problems)")
    sys.exit(1)
print(f"check_io_paths: passed ({len(listing)} I/O registers, {len(rows)} paths)")
