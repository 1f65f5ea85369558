import argparse
import os
import sys

import odb

PHYSICAL_ONLY_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
PHYSICAL_ONLY_NAMES = ("sg13g2_fill", "sg13g2_decap")

parser = argparse.ArgumentParser(
    prog="utilization.py",
    description="Utilization of one level: standard cells without fill, decap and tap cells, "
    "plus macros, over the core area.",
    epilog="The specification's partition utilization of 52% is a target, not a limit. The check "
    "reads the routed partition (6_final.odb), which holds the clock tree and the hold repair, and "
    "passes within 51% to 53%, printing the distance to the target. Below the band the partition is "
    "larger than its cells need; above it the free area is less than the plan's margin for routing. "
    "A placed database lacks the clock tree and hold repair, so read at placement it needs a lower "
    "band given by --low and --high.",
)
parser.add_argument("odb", help="database to read: the routed 6_final.odb")
parser.add_argument("--target", type=float, default=52.0, help="target in percent (default 52)")
parser.add_argument("--low", type=float, default=51.0, help="lowest accepted percent (default 51)")
parser.add_argument("--high", type=float, default=53.0, help="highest accepted percent (default 53)")
args = parser.parse_args()

# database
if not os.access(args.odb, os.R_OK):
    print(f"utilization: FAIL, cannot read {args.odb}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"utilization: FAIL, no block in {args.odb}")
    sys.exit(1)
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()
print(f"read {args.odb}: block {block.getName()}")

# areas
cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / micron**2
    if master.isBlock():
        macro_area += area
        macros += 1
    elif master.getType().startswith(PHYSICAL_ONLY_TYPES) or master.getName().startswith(PHYSICAL_ONLY_NAMES):
        skipped += 1
    else:
        cell_area += area
        cells += 1
core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron**2
if core_area <= 0 or cells == 0:
    print(f"utilization: FAIL, core area {core_area:.0f} um2 and {cells} standard cells")
    sys.exit(1)

utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"standard cells: {cells}, {cell_area:.0f} um2 ({skipped} fill, decap and tap cells left out)")
print(f"macros: {macros}, {macro_area:.0f} um2")
print(f"core: {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um, {core_area:.0f} um2")
print(f"utilization: {utilization:.1f}% against a target of {args.target:g}% "
      f"({utilization - args.target:+.1f} points)")

if not args.low <= utilization <= args.high:
    print(f"utilization: FAIL, outside {args.low:g}% to {args.high:g}%")
    sys.exit(1)
print(f"utilization: PASS, within {args.low:g}% to {args.high:g}%")
