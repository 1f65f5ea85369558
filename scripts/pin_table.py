import argparse
import re
import sys
from collections import Counter, defaultdict

import odb

parser = argparse.ArgumentParser(
    prog="pin_table.py",
    description="Pins of one level by edge, layer and position, as reStructuredText tables for the integration notes.",
    epilog="Run as: openroad -python -no_init -exit scripts/pin_table.py ODB [OUTPUT]. Bus bits on one edge and layer "
    "are given as one row with the span of their positions.",
)
parser.add_argument("odb", help="placed or routed database, for example 3_place.odb or 6_final.odb")
parser.add_argument("output", nargs="?", help="file to write (default: standard output)")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def um(value):
    text = f"{value / micron:,.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def source_name(path):
    # the build folder may be a link, so the path is given from the level's folder on
    found = re.search(r"([^/]+)/results/.*$", path)
    return f"build/{found.group(0)}" if found else path


# outline edges
die = block.getDieArea()
outline = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if len(outline) > 1 and outline[0] == outline[-1]:
    outline.pop()
if len(outline) < 4:
    outline = [(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), die.yMax()), (die.xMin(), die.yMax())]
edges = []
for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
    if xa == xb:
        if xa == die.xMin():
            name = "west"
        elif xa == die.xMax():
            name = "east"
        else:
            name = "notch, vertical edge"
        edges.append((name, "x", xa, min(ya, yb), max(ya, yb)))
    else:
        if ya == die.yMin():
            name = "south"
        elif ya == die.yMax():
            name = "north"
        else:
            name = "notch, floor"
        edges.append((name, "y", ya, min(xa, xb), max(xa, xb)))


def edge_of(box):
    for name, axis, value, low, high in edges:
        if axis == "x" and value in (box.xMin(), box.xMax()) and low <= box.yMin() and box.yMax() <= high:
            return name, axis, value, (box.yMin() + box.yMax()) // 2
        if axis == "y" and value in (box.yMin(), box.yMax()) and low <= box.xMin() and box.xMax() <= high:
            return name, axis, value, (box.xMin() + box.xMax()) // 2
    return None


def pitch_text(positions):
    steps = sorted(b - a for a, b in zip(positions, positions[1:]))
    if not steps:
        return ""
    if steps[0] == steps[-1]:
        return um(steps[0])
    common = Counter(steps).most_common(1)[0][0]
    return f"{um(common)} mostly, {um(steps[0])} to {um(steps[-1])}"


# signal pins, grouped by bus, edge and layer
groups = defaultdict(list)
sizes = Counter()
supplies = defaultdict(list)
stray = []
for term in block.getBTerms():
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if term.getSigType() in ("POWER", "GROUND"):
        for box in boxes:
            supplies[(term.getName(), box.getTechLayer().getName())].append(box)
        continue
    if not boxes:
        stray.append(f"{term.getName()} (not placed)")
        continue
    box = boxes[0]
    found = edge_of(box)
    if found is None:
        stray.append(f"{term.getName()} (off the outline)")
        continue
    name, axis, value, position = found
    bus = re.fullmatch(r"(.+)\[(\d+)\]", term.getName())
    base, bit = (bus.group(1), int(bus.group(2))) if bus else (term.getName(), None)
    key = (name, axis, value, base, box.getTechLayer().getName(), term.getIoType())
    groups[key].append((position, bit))
    sizes[((box.xMax() - box.xMin()), (box.yMax() - box.yMin()))] += 1

edge_order = {"west": 0, "north": 1, "notch, vertical edge": 2, "notch, floor": 3, "east": 4, "south": 5}
rows = []
for (name, axis, value, base, layer, direction), members in groups.items():
    members.sort()
    positions = [position for position, _ in members]
    along = "y" if axis == "x" else "x"
    bits = [bit for _, bit in members]
    if bits[0] is None:
        ports = f"``{base}``"
        place = f"{along} = {um(positions[0])}"
    else:
        ports = f"``{base}[{max(bits)}:{min(bits)}]``"
        if len(members) == 1:
            ports = f"``{base}[{bits[0]}]``"
            place = f"{along} = {um(positions[0])}"
        elif bits == sorted(bits) or bits == sorted(bits, reverse=True):
            place = f"{along} = {um(positions[0])} ([{bits[0]}]) to {um(positions[-1])} ([{bits[-1]}])"
        else:
            place = f"{along} = {um(positions[0])} to {um(positions[-1])}, bits not in order"
    rows.append((edge_order.get(name, 9), positions[0], [
        f"{name}, {axis} = {um(value)}", ports, direction.lower(), layer, place, pitch_text(positions), str(len(members))]))
rows.sort(key=lambda row: (row[0], row[1]))

out = []
out.append(f".. Generated by scripts/pin_table.py from {source_name(args.odb)}. Do not edit by hand.")
out.append("")
out.append(f"Generated by ``scripts/pin_table.py`` from ``{source_name(args.odb)}`` (block ``{block.getName()}``).")
out.append("Positions are the centres of the pin shapes along their edge, in um from the die's lower left corner.")
shapes = ", ".join(f"{um(dx)} x {um(dy)} um ({count} pin{'s' * (count != 1)})" for (dx, dy), count in sizes.most_common())
out.append(f"Pin shapes: {shapes}.")
out.append("")
out.append(".. list-table:: Signal pins")
out.append("   :header-rows: 1")
out.append("   :widths: 20 20 8 10 26 9 7")
out.append("")
for cells in [["Edge", "Ports", "Direction", "Layer", "Position (um)", "Pitch (um)", "Pins"]] + [row[2] for row in rows]:
    out.append("   * - " + cells[0])
    out.extend(("     - " + cell).rstrip() for cell in cells[1:])
out.append("")

# supply pins, grouped by net, layer, direction and width
out.append(".. list-table:: Supply pins")
out.append("   :header-rows: 1")
out.append("   :widths: 8 12 12 8 10 10 40")
out.append("")
out.append("   * - Net\n     - Layer\n     - Direction\n     - Shapes\n     - Width (um)\n     - Pitch (um)\n     - Extent (um)")
def strap(box):
    if box.yMax() - box.yMin() >= box.xMax() - box.xMin():
        return "vertical", box.xMax() - box.xMin(), (box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax()
    return "horizontal", box.yMax() - box.yMin(), (box.yMin() + box.yMax()) // 2, box.xMin(), box.xMax()


for (net, layer), boxes in sorted(supplies.items()):
    kinds = defaultdict(list)
    for box in boxes:
        direction, width, centre, low, high = strap(box)
        kinds[(direction, width)].append((centre, low, high))
    for (direction, width), members in sorted(kinds.items()):
        members.sort()
        across, along = ("x", "y") if direction == "vertical" else ("y", "x")
        centres = [centre for centre, _, _ in members]
        if len(members) <= 4:
            # ring sides one by one, since a side can stop short of a notch
            extent = " and ".join(f"{across} = {um(centre)}, {along} = {um(low)} to {um(high)}"
                                  for centre, low, high in members)
        else:
            low = min(low for _, low, _ in members)
            high = max(high for _, _, high in members)
            extent = f"{across} = {um(centres[0])} to {um(centres[-1])}, {along} = {um(low)} to {um(high)}"
        pitch = pitch_text(sorted(set(centres))) if len(members) > 4 else ""
        out.append(f"   * - {net}\n     - {layer}\n     - {direction}\n     - {len(members)}\n     - {um(width)}\n"
                   f"     - {pitch}".rstrip() + f"\n     - {extent}")
out.append("")
if stray:
    out.append("Not on the outline: " + ", ".join(stray) + ".")
    out.append("")

text = "\n".join(out)
if args.output:
    with open(args.output, "w") as channel:
        channel.write(text)
else:
    sys.stdout.write(text)
print(f"pin_table: {len(rows)} rows of signal pins, {len(supplies)} supply layers, {len(stray)} pins off the outline",
      file=sys.stderr)
