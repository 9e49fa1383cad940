import re

wanted = re.compile(r"usb_clk|clk_io|clk_main|clk_shifted|clk_feedback|clk_ref|clk_reference")


def trace(net, user):
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    steps = []
    while str(wire) in net.wires and len(steps) < 200:
        pip = net.wires[str(wire)].pip
        if pip is None or str(pip) in ("", "None"):
            steps.append(f"{wire}")
            break
        steps.append(f"{wire} <- {pip} ({ctx.getPipDelay(pip).maxDelay()} ps)")
        wire = ctx.getPipSrcWire(pip)
    return steps


for name, net in ctx.nets:
    if not wanted.search(str(name)):
        continue
    driver = net.driver
    source = "none" if driver.cell is None else f"{driver.cell.name}.{driver.port} at {driver.cell.bel}"
    print(f"net {name}: driver {source}, {len(net.users)} users")
    traced = set()
    for user in net.users:
        kind = str(user.cell.type)
        delay = ctx.getNetinfoRouteDelay(net, user) / 1000
        print(f"  user {user.cell.name}.{user.port} {kind} at {user.cell.bel}: route {delay:.3f} ns")
        if kind in traced and kind not in ("EHXPLLL", "DCCA"):
            continue
        traced.add(kind)
        try:
            steps = trace(net, user)
        except TypeError:
            steps = []
        for step in steps:
            print(f"      {step}")
