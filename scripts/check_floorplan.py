"""Holds a placed database and the flow's settings to the floorplan and scan
targets. Run inside the flow's environment (make check-floorplan); exits
non-zero on the first level that misses any target."""

import os
import re
import sys

import odb

UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 6.0
CHANNEL_LIMIT = 40.0
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {
    "hough_part": {"Metal1", "Metal5", "TopMetal1"},
    "ebsd_hough": {"Metal1", "TopMetal1", "TopMetal2"},
}
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
TIE_LOADS = 7

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def note(message):
    print(f"ok: {message}")


def kit_rule(name):
    """A value of the kit's DRC rule table, or None."""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    try:
        with open(path) as source:
            text = source.read()
    except OSError:
        return None
    found = re.search(r'"%s"\s*:\s*([0-9.]+)' % re.escape(name), text)
    return float(found.group(1)) if found else None


def um(value):
    return value / block.getDbUnitsPerMicron()


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def setting(name):
    if name not in os.environ:
        fail(f"setting {name} is missing from the flow's environment")
        return ""
    return os.environ[name]


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


# database
level = setting("DESIGN_NAME")
path = setting("ODB")
if failures:
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
core = box_um(block.getCoreArea())
die = block.getDieArea()
core_area = (core[2] - core[0]) * (core[3] - core[1])
print(f"{level}: {path}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [
    inst
    for inst in block.getInsts()
    if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)
]

# every instance placed
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")

# scan flops
flops = [inst for inst in cells if is_flop(inst.getMaster())]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
if not flops:
    fail("no flip-flops found")
elif plain:
    fail(f"{len(plain)} of {len(flops)} flops are not scan flops, {plain[0].getName()} first")
else:
    note(f"all {len(flops)} flops are scan flops")

# routing layers
minimum, maximum = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
if maximum != SIGNAL_LAYERS[-1] or minimum not in SIGNAL_LAYERS:
    fail(f"signal routing {minimum} to {maximum} leaves Metal1 to Metal5")
else:
    note(f"signals routed {minimum} to {maximum}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    layers = set()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            if not item.shape.isVia() and item.layer is not None:
                layers.add(item.layer.getName())
    stray = sorted(layers - set(SIGNAL_LAYERS))
    if stray:
        fail(f"net {net.getName()} is routed on {stray[0]}")
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                fail(f"pin {term.getName()} is on {box.getTechLayer().getName()}")
# Metal5 straps that only cross a kit SRAM's supply pins belong to its macro
# grid, not to the level's grid. Via landing pads are not stripes.
srams = [box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
grid_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            x0, y0, x1, y1 = box_um(shape)
            if max(x1 - x0, y1 - y0) < 10.0:
                continue
            if level == "ebsd_hough" and layer == "Metal5" and any(
                x0 >= a0 - 1.0 and y0 >= b0 - 1.0 and x1 <= a1 + 1.0 and y1 <= b1 + 1.0 for a0, b0, a1, b1 in srams
            ):
                continue
            grid_layers.add(layer)
if grid_layers != GRID_LAYERS[level]:
    fail(f"grid stripes on {sorted(grid_layers)}, planned {sorted(GRID_LAYERS[level])}")
else:
    note(f"grid stripes on {sorted(grid_layers)}")

# keep-outs around macros
# Rows must stop at every keep-out. Cells are held to it only once they are
# legalized, since global placement still lets them overlap its edge.
halo_x = float(setting("MACRO_ROWS_HALO_X") or 0)
halo_y = float(setting("MACRO_ROWS_HALO_Y") or 0)
legalized = os.environ.get("PLACED_STAGE", "3_place") != "3_3_place_gp"
intruders = 0
for macro in macros:
    x0, y0, x1, y1 = box_um(macro.getBBox())
    for row in block.getRows():
        a0, b0, a1, b1 = box_um(row.getBBox())
        if a1 > x0 - halo_x + 0.01 and a0 < x1 + halo_x - 0.01 and b1 > y0 - halo_y + 0.01 and b0 < y1 + halo_y - 0.01:
            fail(f"row {row.getName()} enters the keep-out of {macro.getName()}")
            break
    for inst in cells if legalized else []:
        a0, b0, a1, b1 = box_um(inst.getBBox())
        if a1 > x0 - halo_x and a0 < x1 + halo_x and b1 > y0 - halo_y and b0 < y1 + halo_y:
            intruders += 1
            if intruders == 1:
                fail(f"cell {inst.getName()} lies inside the keep-out of {macro.getName()}")
if intruders:
    fail(f"{intruders} cells inside macro keep-outs of {halo_x} x {halo_y} um")
else:
    note(f"no row{' or cell' if legalized else ''} within {halo_x} x {halo_y} um of a macro")

# tie cells
# A tie cell serves at most 7 pins, so that an antenna diode added by the
# route stays under the fanout limit of 8. A tie net that reaches a port is
# never shared: the scan stitching removes the tie cell on each scan_out.
ties = {name: 0 for name in TIE_CELLS}
largest = 0
misses = len(failures)
for inst in cells:
    name = inst.getMaster().getName()
    if name not in ties:
        continue
    ties[name] += 1
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if not nets:
        continue
    loads = sum(1 for iterm in nets[0].getITerms() if iterm.isInputSignal())
    largest = max(largest, loads)
    if loads > TIE_LOADS:
        fail(f"tie net {nets[0].getName()} has {loads} loads, more than {TIE_LOADS}")
    if loads > 1 and nets[0].getBTerms():
        fail(f"tie net {nets[0].getName()} is shared by {loads} pins and reaches port {nets[0].getBTerms()[0].getName()}")
if len(failures) == misses:
    note(f"{ties['sg13g2_tiehi']} tie-high and {ties['sg13g2_tielo']} tie-low cells, at most {largest} loads a tie net")

# utilization
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)


def bank_index(inst):
    found = re.search(r"bank[^0-9]*([0-9]+)", inst.getName())
    return int(found.group(1)) if found else None


def check_partition():
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low = UTILIZATION_TARGET - UTILIZATION_BAND
    if not low <= utilization <= UTILIZATION_TARGET:
        fail(f"placed utilization {utilization:.1f}% is outside {low:.0f} to {UTILIZATION_TARGET:.0f}% "
             f"(cells {cell_area:.0f}, macros {macro_area:.0f}, core {core_area:.0f} um2)")
    else:
        note(f"placed utilization {utilization:.1f}% for a routed target of {UTILIZATION_TARGET:.0f}%")

    # bank column
    banks = {bank_index(inst): inst for inst in macros}
    if sorted(banks) != [0, 1, 2, 3]:
        fail(f"expected banks 0 to 3, found {sorted(banks)}")
        return
    plan = {0: "MX", 1: "R0", 2: "MX", 3: "R0"}
    boxes = {index: box_um(inst.getBBox()) for index, inst in banks.items()}
    for index, inst in banks.items():
        if inst.getOrient() != plan[index]:
            fail(f"bank {index} is {inst.getOrient()}, planned {plan[index]}")
        if abs(boxes[index][0] - core[0]) > 1.0:
            fail(f"bank {index} is not against the west edge of the core")
    for lower, upper in ((0, 1), (1, 2), (2, 3)):
        if boxes[upper][1] < boxes[lower][3] - 0.01:
            fail(f"bank {upper} is not above bank {lower}")
    # Banks 1 and 2 face each other with their north edges, to which the
    # memory's layout takes its NWell: they stand at least the kit's NWell
    # space apart, and close enough that the row halo leaves no row between.
    gap = boxes[2][1] - boxes[1][3]
    nwell_space = kit_rule("NW_b")
    if nwell_space is None:
        fail("the kit's NW_b value could not be read")
    elif gap < nwell_space - 0.001:
        fail(f"banks 1 and 2 stand {gap:.2f} um apart, under the kit's NWell space of {nwell_space:g} um (NW.b)")
    elif gap >= 2 * halo_y:
        fail(f"banks 1 and 2 stand {gap:.2f} um apart, room for a row beside the {halo_y:g} um halo")
    else:
        note(f"banks 1 and 2 stand {gap:.2f} um apart (kit's NW.b {nwell_space:g} um)")
    for lower, upper in ((0, 1), (2, 3)):
        channel = boxes[upper][1] - boxes[lower][3]
        if channel < 2 * halo_y:
            fail(f"no channel between banks {lower} and {upper}")
        else:
            note(f"channel of {channel:.1f} um between banks {lower} and {upper}")
    if not failures:
        note("banks 0 to 3 in one column, MX R0 MX R0 from the south")

    # ports on the north edge of the logic region
    column_right = max(box[2] for box in boxes.values())
    top = um(die.yMax())
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        placed = [box_um(box) for pin in term.getBPins() for box in pin.getBoxes()]
        if not placed:
            fail(f"port {term.getName()} has no pin")
            continue
        x0, y0, x1, y1 = placed[0]
        if abs(y1 - top) > 0.01 or x0 < column_right:
            fail(f"port {term.getName()} at ({x0:.1f}, {y0:.1f}) is off the north edge of the logic region")
    note("ports checked against the north edge of the logic region")


def check_top():
    width = um(die.xMax() - die.xMin())
    height = um(die.yMax() - die.yMin())
    points = [(um(point.getX()), um(point.getY())) for point in block.getDieAreaPolygon().getPoints()]
    edge_x = max(x for x, y in points if abs(y - height) < 0.01)
    floor_y = max(y for x, y in points if abs(x - width) < 0.01)
    notch = (edge_x, floor_y, width, height)
    if abs((width - edge_x) / width - NOTCH_WIDTH) > 0.005 or abs((height - floor_y) / height - NOTCH_HEIGHT) > 0.005:
        fail(f"notch of {width - edge_x:.1f} x {height - floor_y:.1f} um is not "
             f"{NOTCH_WIDTH:.0%} by {NOTCH_HEIGHT:.0%} of the die")

    # the notch belongs to the neighbour
    blocked = [box_um(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if not any(b[0] <= notch[0] + 1 and b[1] <= notch[1] + 1 and b[2] >= notch[2] - 1 and b[3] >= notch[3] - 1
               for b in blocked):
        fail("no hard placement blockage covers the north-east notch")
    obstructed = set()
    for obstruction in block.getObstructions():
        o = box_um(obstruction.getBBox())
        if o[0] <= notch[0] + 1 and o[1] <= notch[1] + 1 and o[2] >= notch[2] - 1 and o[3] >= notch[3] - 1:
            obstructed.add(obstruction.getBBox().getTechLayer().getName())
    metals = {layer.getName() for layer in database.getTech().getLayers() if layer.getRoutingLevel() > 0}
    if not metals <= obstructed:
        fail(f"notch obstructed on {sorted(obstructed)}, not on every metal layer")
    for inst in cells + macros:
        a0, b0, a1, b1 = box_um(inst.getBBox())
        if a1 > notch[0] and b1 > notch[1]:
            fail(f"{inst.getName()} lies in the notch")
            break
    note(f"notch {notch[2] - notch[0]:.0f} x {notch[3] - notch[1]:.0f} um kept free on {len(metals)} metal layers")

    # partitions
    parts = {}
    for inst in macros:
        found = re.fullmatch(r"u_part([0-3])", inst.getName())
        if found:
            parts[int(found.group(1))] = inst
    if sorted(parts) != [0, 1, 2, 3]:
        fail(f"expected u_part0 to u_part3, found {sorted(parts)}")
        return
    boxes = {index: box_um(inst.getBBox()) for index, inst in parts.items()}
    for index in (1, 2, 3):
        if parts[index].getOrient() != "R0":
            fail(f"u_part{index} is {parts[index].getOrient()}, planned R0")
        if abs(boxes[index][1] - boxes[1][1]) > 0.01:
            fail(f"u_part{index} is out of the south row")
    for west, east in ((1, 2), (2, 3)):
        channel = boxes[east][0] - boxes[west][2]
        if not 0 <= channel <= CHANNEL_LIMIT:
            fail(f"channel between u_part{west} and u_part{east} is {channel:.1f} um")
        else:
            note(f"channel of {channel:.1f} um between u_part{west} and u_part{east}")
    if parts[0].getOrient() != "MX":
        fail(f"u_part0 is {parts[0].getOrient()}, planned MX")
    if abs(boxes[0][0] - boxes[1][0]) > 0.01 or boxes[0][1] <= boxes[1][3]:
        fail("u_part0 is not above u_part1")
    else:
        note(f"corridor of {boxes[0][1] - boxes[1][3]:.1f} um between the row and u_part0")

    # pins: pixels on the notch's vertical edge, the rest on the west edge
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        placed = [box_um(box) for pin in term.getBPins() for box in pin.getBoxes()]
        if not placed:
            fail(f"port {term.getName()} has no pin")
            continue
        x0, y0, x1, y1 = placed[0]
        if term.getName().startswith("pix_"):
            if abs(x1 - notch[0]) > 0.01 or y0 < notch[1]:
                fail(f"port {term.getName()} is off the notch's vertical edge")
        elif abs(x0 - um(die.xMin())) > 0.01:
            fail(f"port {term.getName()} is off the west edge")
    note("pixel ports on the notch edge, the others on the west edge")


if level == "hough_part":
    check_partition()
elif level == "ebsd_hough":
    check_top()
else:
    fail(f"no floorplan plan for {level}")

if failures:
    print(f"check_floorplan: {level} FAILED, {len(failures)} findings")
    sys.exit(1)
print(f"check_floorplan: {level} passed")
