import argparse
import collections
import re
import os
import sys

import odb

parser = argparse.ArgumentParser(
    prog="clock_trunk_report.py",
    description="Clock trunk wire by layer and width on a routed database, held to the trunk layers.",
    epilog="Trunk nets are the clock tree nets whose every load is a tree buffer, a clock gate or a partition's "
    "clock pin, and each must carry the clock_trunk non-default rule. Trunk wire may stand "
    "below the lowest trunk layer only as pin access, that is a wire segment that lies wholly "
    "within the reach of the bounding box of a pin on its own net (an instance pin or a port).",
)
parser.add_argument("odb", help="routed database, for example 5_route.odb or 6_final.odb")
parser.add_argument("--lowest", default="Metal4", help="lowest trunk layer (default Metal4)")
# One cell row (3.78 um) leaves room for the via stack down to a Metal1 pin
# and the step to a free Metal4 track at the trunk's double pitch. A longer
# segment below Metal4 is routing, not access.
parser.add_argument("--reach", type=float, default=3.78, help="pin access reach in um (default 3.78)")
args = parser.parse_args()


def fail(message):
    print(f"clock_trunk: FAIL, {message}")
    sys.exit(1)


# database
if not os.access(args.odb, os.R_OK):
    fail(f"cannot read {args.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"no block in {args.odb}")
block = chip.getBlock()
scale = block.getDbUnitsPerMicron()
lowest = database.getTech().findLayer(args.lowest)
if lowest is None or lowest.getRoutingLevel() == 0:
    fail(f"{args.lowest} is not a routing layer")
reach = round(args.reach * scale)


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_boxes(net):
    boxes = [corners(iterm.getBBox()) for iterm in net.getITerms()]
    for term in net.getBTerms():
        boxes += [corners(box) for pin in term.getBPins() for box in pin.getBoxes()]
    return boxes


def within_reach(shape, box):
    x0, y0, x1, y1 = box
    return (
        shape.xMin() >= x0 - reach
        and shape.yMin() >= y0 - reach
        and shape.xMax() <= x1 + reach
        and shape.yMax() <= y1 + reach
    )


# trunk nets from the tree
# A net lies on the trunk when every load is a tree buffer, an inverter, a
# clock gate or a partition's clock pin. Antenna diodes are no load.
tree_cell = re.compile(r"^sg13g2_(buf|inv|slgcp)_")
tree_nets = set()
pending = [term.getNet() for term in block.getBTerms() if term.getName() in ("clk", "reg_clk") and term.getNet()]
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    leaf = False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master in ("hough_part", "sg13g2_antennanp"):
            continue
        if not tree_cell.match(master):
            leaf = True
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet():
                pending.append(output.getNet())
    if not leaf:
        tree_nets.add(net.getName())
if not seen:
    fail(f"no clock port in {args.odb}")

# wire by layer and width
length = collections.defaultdict(float)
longest = collections.defaultdict(float)
levels = {}
access = 0.0
stray = 0.0
worst = (0.0, "", "")
nets = 0
unrouted = []
ruled = set()
narrow = 0.0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != "clock_trunk":
        continue
    ruled.add(net.getName())
    nets += 1
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    boxes = pin_boxes(net)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia() or item.layer is None:
                continue
            layer = item.layer.getName()
            width = shape.xMax() - shape.xMin()
            height = shape.yMax() - shape.yMin()
            along = max(width, height) / scale
            across = min(width, height) / scale
            length[(layer, across)] += along
            longest[(layer, across)] = max(longest[(layer, across)], along)
            levels[layer] = item.layer.getRoutingLevel()
            if item.layer.getRoutingLevel() >= lowest.getRoutingLevel():
                if shape.isVia() is False and round(across * scale) < 2 * item.layer.getWidth() \
                        and not any(within_reach(shape, box) for box in boxes):
                    narrow += along
                continue
            if any(within_reach(shape, box) for box in boxes):
                access += along
                continue
            stray += along
            if along > worst[0]:
                worst = (along, layer, net.getName())

if not nets:
    fail(f"no net carries the clock_trunk rule in {args.odb}")
print(f"{nets} clock trunk nets in {args.odb}")
print(f"{'layer':10} {'width um':>9} {'wire um':>10} {'longest um':>11}")
for (layer, width), total in sorted(length.items(), key=lambda entry: (levels[entry[0][0]], entry[0][1])):
    print(f"{layer:10} {width:9.2f} {total:10.1f} {longest[(layer, width)]:11.1f}")

# below the trunk layers
print(f"below {args.lowest}: {access:.1f} um of pin access within {args.reach:g} um of a pin, "
      f"{stray:.1f} um elsewhere")
if stray > 0:
    print(f"longest segment elsewhere: {worst[0]:.1f} um on {worst[1]}, net {worst[2]}")
missing = sorted(tree_nets - ruled)
print(f"{len(tree_nets)} trunk nets in the tree, {len(missing)} without the rule")
if narrow > 0:
    fail(f"{narrow:.1f} um of trunk wire on the trunk layers is narrower than twice the layer's width")
if missing:
    fail(f"{len(missing)} trunk nets lack the clock_trunk rule, {missing[0]} first")
if unrouted:
    fail(f"{len(unrouted)} trunk nets have no routed wire, {unrouted[0]} first")
if not length:
    fail("no trunk wire found")
if stray > 0:
    fail(f"{stray:.1f} um of trunk wire below {args.lowest} is not pin access, longest segment {worst[0]:.1f} um")
print("clock_trunk: PASS")
