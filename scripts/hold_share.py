import argparse
import os
import re
import sys

import odb

PHYSICAL_ONLY_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")
PHYSICAL_ONLY_NAMES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
# Hold repair names its buffers holdN inside the module of the pin it
# repairs, so most of them carry a hierarchical prefix.
HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")

parser = argparse.ArgumentParser(
    prog="hold_share.py",
    description="Area of hold-repair cells over the standard-cell area of one level.",
    epilog="A hold cell is an instance whose leaf name is hold followed by a number, which is how "
    "the flow's hold repair names the buffers it inserts, or any instance of a delay cell "
    "(sg13g2_dlygate*), wherever it came from. Standard-cell area leaves out macros and fill, "
    "decap, tap and antenna cells. The limit is "
    "the specification's 10%. Hold repair runs after the clock tree, so a placed database "
    "correctly reads 0.",
)
parser.add_argument("odb", help="database to read, for example 4_cts.odb or 6_final.odb")
parser.add_argument("--limit", type=float, default=10.0, help="highest accepted percent (default 10)")
args = parser.parse_args()

# database
if not os.access(args.odb, os.R_OK):
    print(f"hold_share: FAIL, cannot read {args.odb}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"hold_share: FAIL, no block in {args.odb}")
    sys.exit(1)
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()
print(f"read {args.odb}: block {block.getName()}")

# areas
cell_area = 0.0
repair_area = 0.0
delay_area = 0.0
repair_cells = 0
delay_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType().startswith(PHYSICAL_ONLY_TYPES) or master.getName().startswith(PHYSICAL_ONLY_NAMES):
        continue
    area = master.getWidth() * master.getHeight() / micron**2
    cell_area += area
    if HOLD_NAME.search(inst.getName()):
        repair_area += area
        repair_cells += 1
    elif master.getName().startswith("sg13g2_dlygate"):
        delay_area += area
        delay_cells += 1
if cell_area <= 0:
    print(f"hold_share: FAIL, no standard cells in {args.odb}")
    sys.exit(1)

share = 100.0 * (repair_area + delay_area) / cell_area
print(f"standard cells: {cell_area:.0f} um2")
print(f"hold repair cells (holdN): {repair_cells}, {repair_area:.0f} um2")
print(f"other delay cells (sg13g2_dlygate*): {delay_cells}, {delay_area:.0f} um2")
if repair_cells + delay_cells == 0:
    print("no hold cells: expected before hold repair, which follows the clock tree")
print(f"hold share: {share:.2f}% against a limit of {args.limit:g}%")

if share > args.limit:
    print("hold_share: FAIL, above the limit")
    sys.exit(1)
print("hold_share: PASS")
