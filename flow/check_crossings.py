#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

from rst_table import TableError, read_table
from sdf_graph import SdfError, SdfGraph

SYNCHRONIZERS = ("cdc_sync", "cdc_pulse", "cdc_async_fifo", "cdc_fifo_flush", "reset_sync")
RAM_TYPES = ("DP16KD", "PDPW16KD", "TRELLIS_DPR16X4")
WRITE_PINS = re.compile(r"^(WE|WRE|CEW|BE|DI|WD)")

parser = argparse.ArgumentParser()
parser.add_argument("--sdf", required=True, help="routed SDF from nextpnr --sdf")
parser.add_argument("--routed", required=True, help="routed netlist from nextpnr --write")
parser.add_argument("--netlist", required=True, help="synthesized netlist, for the net aliases")
parser.add_argument("--hierarchy", required=True, help="instances and input ports from read_slang --keep-hierarchy")
parser.add_argument("--domains", required=True, help="clock domain CSV (domain, root, period_ns)")
parser.add_argument("--table", required=True, help="document holding the Crossings table")
parser.add_argument("--detail", type=int, default=5, help="paths listed per failing group")
args = parser.parse_args()


def give_up(reason):
    print(f"check_crossings: failed ({reason})")
    sys.exit(1)


def load_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        give_up(f"cannot read {path}: {error}")


def top_module(design):
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) == 1:
        return tops[0]
    if len(modules) == 1:
        return next(iter(modules.values()))
    give_up("no single top module in the netlist")


problems = []

# clock domains
try:
    domains = list(csv.DictReader(open(args.domains)))
except OSError as error:
    give_up(f"cannot read {args.domains}: {error}")
if not domains or any(not d.get("domain") or not d.get("root") or not d.get("period_ns") for d in domains):
    give_up(f"{args.domains} needs the columns domain, root and period_ns on every row")
period = {d["domain"]: float(d["period_ns"]) for d in domains}


def domain_of(labels):
    names = {d["domain"] for d in domains for label in labels if re.search(d["root"], label)}
    return names.pop() if len(names) == 1 else None


# listed crossings
try:
    header, table_rows = read_table(args.table, "Crossings", r"-{3,}")
except TableError as error:
    give_up(error)
if not {"From", "To", "Synchronizer"} <= set(header):
    give_up(f"the Crossings table has no From, To and Synchronizer columns ({header})")


def side(text, other):
    if re.search(r"\b(each|every)\b", text):
        return set(period) - other
    return {name for name in re.split(r",\s*|\s+and\s+", text) if name in period}


listed = []
for _, cells in table_rows:
    row = dict(zip(header, cells))
    sources = side(row["From"], set())
    targets = side(row["To"], sources)
    kinds = set(re.findall(r"\b(" + "|".join(SYNCHRONIZERS) + r")\b", row["Synchronizer"]))
    if row["Synchronizer"].startswith("none"):
        kinds.add("none")
    listed.append((row[header[0]], sources, targets, kinds))
if not listed:
    give_up(f"the Crossings table of {args.table} has no rows")

# instance hierarchy
hierarchy = load_json(args.hierarchy)
hierarchy_modules = hierarchy.get("modules", {})
instance_type = {}
instance_inputs = {}
pending = [("", top_module(hierarchy))]
while pending:
    path, module = pending.pop()
    for name, cell in module.get("cells", {}).items():
        child = hierarchy_modules.get(cell["type"])
        if child is None:
            continue
        child_path = f"{path}.{name}" if path else name
        instance_type[child_path] = cell["type"].split("$")[0]
        instance_inputs[child_path] = {p for p, v in child.get("ports", {}).items() if v["direction"] == "input"}
        pending.append((child_path, child))
if not any(t in SYNCHRONIZERS for t in instance_type.values()):
    problems.append(f"no synchronizer instance in {args.hierarchy}")


def parent_of(path):
    return path.rsplit(".", 1)[0] if "." in path else ""


def outermost_synchronizer(path):
    while parent_of(path) and instance_type.get(parent_of(path)) in SYNCHRONIZERS:
        path = parent_of(path)
    return path


# Net aliases come from the synthesized netlist, because the routed one keeps one name
# per net. Names made up by yosys autoname carry a cell type in capitals and say
# nothing about the hierarchy, so only RTL names (lower case here) are kept.
netlist = top_module(load_json(args.netlist))
bit_names = collections.defaultdict(set)
for name, net in netlist.get("netnames", {}).items():
    hdlname = net.get("attributes", {}).get("hdlname")
    label = ".".join(hdlname.split(" ")) if hdlname else name
    if not hdlname and (name.startswith("$") or name != name.lower()):
        continue
    for bit in net["bits"]:
        bit_names[bit].add(label)
netlist_cells = netlist.get("cells", {})


def aliases_of(cell):
    base = cell.split("$")[0]
    entry = netlist_cells.get(cell) or netlist_cells.get(base)
    if entry is None:
        return None
    if entry["type"] in RAM_TYPES:
        return {base}
    names = set()
    for port, direction in entry.get("port_directions", {}).items():
        if direction == "output":
            for bit in entry["connections"].get(port, []):
                names |= bit_names.get(bit, set())
    return names or None


def inside(path, names):
    # a name that is an input port of the instance means the driver sits outside it
    if any(name == f"{path}.{port}" for port in instance_inputs[path] for name in names):
        return False
    return any(name.startswith(path + ".") for name in names)


def owner(cell, types):
    names = aliases_of(cell)
    found = [p for p, t in instance_type.items() if t in types and inside(p, names)] if names else []
    if found:
        return max(found, key=lambda p: p.count("."))

    # Synthesis can leave a register output with no public name. Its source line then
    # gives the module, and the names on its data nets pick the instance.
    entry = netlist_cells.get(cell) or netlist_cells.get(cell.split("$")[0])
    if entry is None:
        return None
    files = {re.sub(r"\.s?v$", "", f.split(":")[0].rsplit("/", 1)[-1])
             for f in entry.get("attributes", {}).get("src", "").split("|") if ":" in f}
    modules = files & set(types)
    if len(modules) != 1:
        return None
    nearby = set()
    for port in ("D", "DI", "M", "Q"):
        for bit in entry["connections"].get(port, []):
            nearby |= bit_names.get(bit, set())
    found = [p for p, t in instance_type.items() if t in modules and any(n.startswith(p + ".") for n in nearby)]
    return found[0] if len(found) == 1 else None


def describe(cell):
    names = sorted(aliases_of(cell) or [], key=len)[:2]
    if names:
        return ", ".join(names)
    entry = netlist_cells.get(cell) or netlist_cells.get(cell.split("$")[0]) or {}
    sources = [f for f in entry.get("attributes", {}).get("src", "").split("|") if f and "/share/yosys/" not in f]
    return sources[0] if sources else "no RTL name"


# routed delays
try:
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

root_domain = {}
pin_domain = {}


def clock_domain(pin):
    if pin in pin_domain:
        return pin_domain[pin]
    roots = graph.clock_root_pins(pin)
    pin_domain[pin] = None
    if len(roots) != 1:
        problems.append(f"clock pin {pin} is reached from {len(roots)} roots: {', '.join(sorted(roots))}")
        return None
    root = next(iter(roots))
    if root not in root_domain:
        # a root without a routed source (a port of an out-of-context run) also goes by its net
        labels = [root] + ([graph.net_of(root)] if graph.net_of(root) else [])
        root_domain[root] = domain_of(labels)
        if root_domain[root] is None:
            problems.append(f"clock root {' or '.join(labels)} maps to no single domain of {args.domains}")
    pin_domain[pin] = root_domain[root]
    return pin_domain[pin]


# launch points
launches = collections.defaultdict(list)
for clock, output, _, high in graph.clock_to_out:
    launches[output].append((clock, "register", high / 1000))

# The SDF has no arc from a RAM's write clock to its read data, so the array itself is
# entered as a launch point of the write clock, and the read register that takes its
# data becomes the capture of that crossing.
sources_of_cell = collections.defaultdict(set)
for source, _, _, _ in graph.interconnect:
    sources_of_cell[source.rsplit("/", 1)[0]].add(source)
write_clocks = collections.defaultdict(set)
for data, clock, _, _ in graph.checks:
    if WRITE_PINS.match(data.rsplit("/", 1)[1]):
        write_clocks[data.rsplit("/", 1)[0]].add(clock)
for cell, clocks in write_clocks.items():
    if graph.cell_type.get(cell) not in ("DP16KD", "PDPW16KD") and not any(c.endswith("/WCK") for c in clocks):
        continue
    for clock in clocks:
        for output in sources_of_cell[cell]:
            launches[output].append((clock, "array", 0.0))

# latest arrival per (pin, launch domain, kind), in topological order
reached = set(launches)
stack = list(launches)
while stack:
    pin = stack.pop()
    if pin in graph.clock_pins:
        continue
    for sink, _, _ in graph.fanout.get(pin, []):
        if sink not in reached:
            reached.add(sink)
            stack.append(sink)
waiting = collections.Counter()
for pin in reached:
    if pin in graph.clock_pins:
        continue
    for sink, _, _ in graph.fanout.get(pin, []):
        waiting[sink] += 1
arrival = collections.defaultdict(dict)
for output, entries in launches.items():
    for clock, kind, delay in entries:
        launch_domain = clock_domain(clock)
        if launch_domain is None:
            continue
        key = (launch_domain, kind)
        if delay >= arrival[output].get(key, (-1.0, ""))[0]:
            arrival[output][key] = (delay, output)
ready = [pin for pin in reached if waiting[pin] == 0]
done = 0
while ready:
    pin = ready.pop()
    done += 1
    if pin in graph.clock_pins:
        continue
    for sink, _, high in graph.fanout.get(pin, []):
        for key, (delay, launch) in arrival[pin].items():
            candidate = delay + high / 1000
            if candidate > arrival[sink].get(key, (-1.0, ""))[0]:
                arrival[sink][key] = (candidate, launch)
        waiting[sink] -= 1
        if waiting[sink] == 0:
            ready.append(sink)
if done != len(reached):
    looped = sorted(pin for pin in reached if waiting[pin] > 0)
    problems.append(f"combinational loop through {len(looped)} pins, e.g. {', '.join(looped[:3])}")

# crossings at every timing check
captures = {(data, clock) for data, clock, _, _ in graph.checks}
crossings = []
for data, clock in sorted(captures):
    if not arrival.get(data):
        continue
    capture_domain = clock_domain(clock)
    if capture_domain is None:
        continue
    for (launch_domain, kind), (delay, launch) in arrival[data].items():
        if launch_domain != capture_domain:
            crossings.append((launch_domain, capture_domain, kind, delay, launch, data))

# The storage flip-flops keep no public name, so they are known by their clear, the
# FIFO's own synchronized storage_held.
def stored_in(cell, fifo):
    held = netlist.get("netnames", {}).get(f"{fifo}.clearable.storage_held")
    entry = netlist_cells.get(cell) or netlist_cells.get(cell.split("$")[0])
    if held is None or entry is None:
        return False
    return entry["connections"].get("LSR") == held["bits"]


def read_by(cell, fifo):
    return any(name == f"{fifo}.read_data" for name in aliases_of(cell) or ())


# synchronizer of every crossing
groups = collections.defaultdict(list)
for launch_domain, capture_domain, kind, delay, launch, data in crossings:
    cell, pin = data.rsplit("/", 1)
    where = None
    if kind == "register":
        found = owner(cell, ("cdc_sync", "reset_sync"))
        if found and (instance_type[found] == "cdc_sync" or pin == "LSR"):
            where = outermost_synchronizer(found)
        # the flip-flop storage of a clearable FIFO, read by its own read register, is
        # guarded by the pointers like a RAM
        memory = owner(launch.rsplit("/", 1)[0], ("cdc_async_fifo",))
        if where is None and memory and owner(cell, ("cdc_async_fifo",)) == memory \
                and stored_in(launch.rsplit("/", 1)[0], memory) and read_by(cell, memory):
            where = memory
    else:
        memory = owner(launch.rsplit("/", 1)[0], ("cdc_async_fifo", "output_stage"))
        if memory and owner(cell, (instance_type[memory],)) == memory:
            where = memory
    groups[(launch_domain, capture_domain, where, kind)].append((delay, launch, data))


def is_listed(source, target, where, kind):
    if where is None:
        return False
    module = instance_type[where]
    if module == "output_stage":
        module = "none"
    for _, sources, targets, kinds in listed:
        if module not in kinds:
            continue
        if source in sources and target in targets:
            return True
        if module == "cdc_async_fifo" and kind == "register" and target in sources and source in targets:
            return True
    return False


# report
rows = []
failed_groups = []
for (source, target, where, kind), paths in sorted(groups.items(), key=lambda g: (g[0][0], g[0][1], g[0][2] or "", g[0][3])):
    paths.sort(reverse=True)
    bound = min(period[source], period[target])
    worst = paths[0][0]
    verdict = []
    if where is None:
        verdict.append("unsynchronized")
    elif not is_listed(source, target, where, kind):
        verdict.append("unlisted")
    if kind == "register" and worst >= bound:
        verdict.append("over bound")
    label = f"{where} ({instance_type[where]})" if where else "none"
    rows.append((source, target, label, str(len(paths)),
                 f"{worst:.2f}" if kind == "register" else "array",
                 f"{bound:.1f}" if kind == "register" else "-",
                 ", ".join(verdict) or "met"))
    if verdict:
        failed_groups.append(((source, target, label), verdict, paths))

heading = ("from", "to", "synchronizer", "inputs", "worst ns", "bound ns", "result")
widths = [max(len(r[k]) for r in rows + [heading]) for k in range(len(heading))]
print("  ".join(h.ljust(w) for h, w in zip(heading, widths)))
for row in rows:
    print("  ".join(v.ljust(w) for v, w in zip(row, widths)))

for (source, target, label), verdict, paths in failed_groups:
    print(f"\n{source} to {target} through {label}: {', '.join(verdict)}")
    for delay, launch, data in paths[:args.detail]:
        print(f"  {delay:7.2f} ns  {launch} -> {data}  ({describe(data.rsplit('/', 1)[0])})")
    if len(paths) > args.detail:
        print(f"  and {len(paths) - args.detail} more")

seen_pairs = {(s, t) for s, t, _, _ in groups}
unseen = [name for name, sources, targets, _ in listed
          if sources and targets and not any((s, t) in seen_pairs for s in sources for t in targets)]
if unseen:
    print(f"\nlisted crossings not found in this netlist: {'; '.join(unseen)}")

if not crossings:
    problems.append("no clock crossing was found")
for problem in problems:
    print(f"check_crossings: {problem}")
count = len(failed_groups) + len(problems)
if count:
    print(f"check_crossings: failed ({len(failed_groups)} failing crossing groups, {len(problems)} other problems)")
    sys.exit(1)
print(f"check_crossings: passed ({len(crossings)} crossing inputs in {len(groups)} groups)")
