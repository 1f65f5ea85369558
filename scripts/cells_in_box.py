# Lists the cells whose lower left corner lies in a box (um), by master, and
# the clock buffers among them with their output nets. It reports only.
#   openroad -no_init -no_splash -exit -python scripts/cells_in_box.py ODB X0 Y0 X1 Y1
import collections
import sys

from openroad import Design, Tech

tech = Tech()  # kept: the design reads its database through it
design = Design(tech)
design.readDb(sys.argv[1])
x0, y0, x1, y1 = (float(v) for v in sys.argv[2:6])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
masters = collections.Counter()
buffers = []
for inst in block.getInsts():
    box = inst.getBBox()
    x, y = box.xMin() / dbu, box.yMin() / dbu
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        continue
    master = inst.getMaster().getName()
    masters[master] += 1
    if inst.getName().startswith(("clkbuf", "clkload")):
        nets = [it.getNet().getName() for it in inst.getITerms() if it.getNet() and it.isOutputSignal()]
        buffers.append(f"{inst.getName()} {master} ({x:.2f}, {y:.2f}) {' '.join(nets) or '-'}")
print(f"cells_in_box: ({x0}, {y0}) to ({x1}, {y1}) um, {sum(masters.values())} cells")
for master, count in masters.most_common():
    print(f"  {count:5d} {master}")
for line in buffers:
    print("  " + line)
