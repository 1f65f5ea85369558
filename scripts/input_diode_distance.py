# Reports, for each gate on a net of one of the level's input pins, the
# distance from its pin to the nearest antenna diode's pin on the same net
# (pin centres, straight line), and their median, count within 5 um and
# farthest. It reports only and judges nothing.
#   openroad -no_init -no_splash -exit -python scripts/input_diode_distance.py ODB
import statistics
import sys

from openroad import Design, Tech


def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


tech = Tech()  # kept: the design reads its database through it
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
distances = []
without = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getIoType() != "INPUT" or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    diodes, gates = [], []
    for iterm in net.getITerms():
        if "antenna" in iterm.getInst().getMaster().getName():
            diodes.append(centre(iterm))
        elif iterm.isInputSignal():
            gates.append(centre(iterm))
    for gx, gy in gates:
        if not diodes:
            without += 1
            continue
        distances.append(min(((gx - x) ** 2 + (gy - y) ** 2) ** 0.5 for x, y in diodes) / dbu)
if not distances:
    sys.exit("input_diode_distance: no gate on an input pin's net has a diode on that net")
print(f"input_diode_distance: {len(distances)} gates with a diode on their net, {without} without; "
      f"median {statistics.median(distances):.1f} um, {sum(d <= 5 for d in distances)} within 5 um, "
      f"farthest {max(distances):.1f} um")
