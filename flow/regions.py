# nextpnr pre-place script of the whole card

# SRAM controller command reset synchronizers
# Both controllers take the asynchronous input of their command reset synchronizer from one
# net (reset_core or reset_mem), which pulled controller 0's synchronizer to controller 1's
# edge on some seeds. Each is kept beside the command FIFO that its output gates.
controller_regions = {
    "sram0": (2, 14, 20, 56),
    "sram1": (96, 6, 118, 42),
}

constrained = {}
for controller, (x0, y0, x1, y1) in controller_regions.items():
    region = controller + "_command_reset"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    prefix = controller + ".port.command_reset"
    names = []
    for name, cell in ctx.cells:
        if name.startswith(prefix) and str(cell.type) == "TRELLIS_FF":
            names.append(name)
    for name in names:
        ctx.constrainCellToRegion(name, region)
    constrained[controller] = len(names)
    print("regions: %d flip-flops of %s constrained to x %d to %d, y %d to %d" % (len(names), prefix, x0, x1, y0, y1))

if any(count < 3 for count in constrained.values()):
    raise RuntimeError("regions: a command reset synchronizer was not found (%s)" % constrained)

# port B receive clock divider
# rgmii_b_rxc drives only this divider and the lost-clock monitor's activity bit, so it
# stays on local routing, whose skew between two tiles took 150 ps more than the hold
# margin on one seed. Its cells are kept in a few tiles beside the clock's pin (X126/Y47).
# A region of one tile left the placer's legaliser searching for over 25 minutes.
ctx.createRectangularRegion("rx_b_divider", 122, 45, 124, 49)
divider_cells = []
for name, cell in ctx.cells:
    if name.startswith("rx_b_divider") or name.startswith("zeroization.monitor_b.activity_LUT4_A") \
            or name == "zeroization.monitor_b.activity_TRELLIS_FF_Q":
        divider_cells.append(name)
for name in divider_cells:
    ctx.constrainCellToRegion(name, "rx_b_divider")
print("regions: %d cells of the port B receive clock divider constrained to x 122 to 124, y 45 to 49" % len(divider_cells))

if len(divider_cells) < 4:
    raise RuntimeError("regions: the port B receive clock divider was not found (%d cells)" % len(divider_cells))
