import argparse
import os
import re
import sys

import odb

FILL_TYPES = ("CORE_SPACER",)
FILL_NAMES = ("sg13g2_fill", "sg13g2_decap")
TAP_TYPES = ("CORE_WELLTAP", "ENDCAP")
TIE_NAMES = ("sg13g2_tiehi", "sg13g2_tielo")
SRAM_NAMES = ("RM_IHPSG13",)

# instance names that the flow gives the cells it inserts
FLOW_ROWS = (
    ("clock tree buffers", re.compile(r"^(clkbuf|clkload|delaybuf|cts)")),
    ("hold buffers", re.compile(r"^hold[0-9]+$")),
    ("repair buffers", re.compile(r"^(place|rebuffer|wire|fanout|split|load_slew|max_length|max_cap|gain)[0-9]+$")),
    ("port buffers", re.compile(r"^(input[0-9]+|output[0-9]+|scan_(in|out)_buffer)")),
)
FLOW_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|hold[0-9]|place[0-9]|rebuffer[0-9]|wire[0-9]|fanout[0-9]"
                       r"|split[0-9]|load_slew[0-9]|max_length[0-9]|max_cap[0-9]|gain[0-9])")
ARRAY_INDEX = re.compile(r"\[[0-9]+\]")
# a slash escaped with a backslash belongs to a name (a tree buffer named
# after a gated clock net), not to the hierarchy
SEPARATOR = re.compile(r"(?<!\\)/")

parser = argparse.ArgumentParser(
    prog="unit_cells.py",
    description="Placed cells and cell area of one level, by the RTL instance of each unit.",
    epilog="Cells are grouped by the leading part of their hierarchical name, and copies of one "
    "generate loop are merged into one row. Cells without a unit name are sorted by what put them "
    "there: the level module's own logic, the clock tree, hold and repair buffers, port buffers, "
    "tie cells and antenna diodes. Placed cells are every standard cell except fill, decap, tap "
    "and end cap cells, which are counted apart, as are SRAMs and hardened blocks. With "
    "--partition, the copies of that block in this level are counted into a block total.",
)
parser.add_argument("odb", help="routed database to read, for example 6_final.odb")
parser.add_argument("--partition", help="routed database of a hardened block placed in this level")
parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy in a unit name (default 1)")
parser.add_argument("--each", action="store_true", help="one row per copy instead of one per generate loop")
args = parser.parse_args()


def read_block(path):
    if not os.access(path, os.R_OK):
        print(f"unit_cells: FAIL, cannot read {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"unit_cells: FAIL, no block in {path}")
        sys.exit(1)
    return database, chip.getBlock()


def unit_of(name):
    path = [part.replace("\\", "") for part in SEPARATOR.split(name)[:-1]]
    if not path:
        return None, None
    unit = "/".join(path[:args.depth])
    key = unit if args.each else ARRAY_INDEX.sub("[*]", unit)
    return key, unit


def count(block):
    micron = block.getDbUnitsPerMicron()
    units = {}
    rows = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight() / micron**2
        name = inst.getName()
        leaf = SEPARATOR.split(name)[-1].replace("\\", "")

        if master.isBlock():
            group = "SRAM" if master.getName().startswith(SRAM_NAMES) else "hardened block"
            entry = macros.setdefault((group, master.getName()), [0, 0.0])
            entry[0] += 1
            entry[1] += area
            continue
        if kind.startswith(FILL_TYPES) or master.getName().startswith(FILL_NAMES):
            row = "fill and decap"
        elif kind.startswith(TAP_TYPES):
            row = "tap and end cap"
        elif kind == "CORE_ANTENNACELL":
            row = "antenna diodes"
        else:
            key, unit = unit_of(name)
            if key is not None:
                entry = units.setdefault(key, {"copies": set(), "cells": 0, "area": 0.0, "sequential": 0, "ties": 0,
                                              "flow": 0})
                entry["copies"].add(unit)
                entry["cells"] += 1
                entry["area"] += area
                entry["sequential"] += master.isSequential()
                entry["ties"] += master.getName().startswith(TIE_NAMES)
                entry["flow"] += bool(FLOW_NAME.match(leaf))
                continue
            if master.getName().startswith(TIE_NAMES):
                row = "tie cells"
            else:
                row = next((label for label, pattern in FLOW_ROWS if pattern.match(leaf)), "level logic (no unit)")
        entry = rows.setdefault(row, [0, 0.0, 0])
        entry[0] += 1
        entry[1] += area
        entry[2] += master.isSequential()
    return units, rows, macros


def placed(units, rows):
    cells = sum(entry["cells"] for entry in units.values())
    area = sum(entry["area"] for entry in units.values())
    for row, (number, row_area, _) in rows.items():
        if row not in ("fill and decap", "tap and end cap"):
            cells += number
            area += row_area
    return cells, area


def tie_cells(units, rows):
    return sum(entry["ties"] for entry in units.values()) + rows.get("tie cells", [0])[0]


database, block = read_block(args.odb)
print(f"read {args.odb}: block {block.getName()}")
units, rows, macros = count(block)
cells, area = placed(units, rows)
if cells == 0:
    print(f"unit_cells: FAIL, no placed standard cells in {args.odb}")
    sys.exit(1)

# units
print()
print(f"{'unit':<36} {'copies':>6} {'cells':>8} {'area um2':>10} {'share':>6} {'seq':>6} {'ties':>6} {'flow buf':>8}")
for key, entry in sorted(units.items(), key=lambda item: -item[1]["cells"]):
    print(f"{key:<36} {len(entry['copies']):>6} {entry['cells']:>8} {entry['area']:>10.0f} "
          f"{100.0 * entry['cells'] / cells:>5.1f}% {entry['sequential']:>6} {entry['ties']:>6} {entry['flow']:>8}")

# cells without a unit
print()
for row in ("level logic (no unit)", "clock tree buffers", "hold buffers", "repair buffers", "port buffers",
            "tie cells", "antenna diodes"):
    number, row_area, sequential = rows.get(row, [0, 0.0, 0])
    print(f"{row:<36} {'':>6} {number:>8} {row_area:>10.0f} {100.0 * number / cells:>5.1f}% {sequential:>6}")
print(f"{'placed cells':<36} {'':>6} {cells:>8} {area:>10.0f}")
sequential = sum(entry["sequential"] for entry in units.values()) + sum(entry[2] for entry in rows.values())
print(f"of which sequential {sequential}, tie cells {tie_cells(units, rows)}")

# counted apart
print()
for row in ("fill and decap", "tap and end cap"):
    number, row_area, _ = rows.get(row, [0, 0.0, 0])
    print(f"{row:<36} {'':>6} {number:>8} {row_area:>10.0f}")
for (group, master), (number, row_area) in sorted(macros.items()):
    print(f"{group + ' ' + master:<43} {number:>8} {row_area:>10.0f}")

if args.partition is None:
    sys.exit(0)

# block total
part_database, part_block = read_block(args.partition)
part_units, part_rows, part_macros = count(part_block)
part_cells, part_area = placed(part_units, part_rows)
copies = sum(number for (group, master), (number, _) in macros.items() if master == part_block.getName())
if copies == 0 or part_cells == 0:
    print(f"unit_cells: FAIL, {args.odb} holds no copy of {part_block.getName()} with placed cells")
    sys.exit(1)
srams = sum(number for (group, _), (number, _) in macros.items() if group == "SRAM")
part_srams = sum(number for (group, _), (number, _) in part_macros.items() if group == "SRAM")
print()
print(f"read {args.partition}: block {part_block.getName()}, {part_cells} placed cells, {part_area:.0f} um2")
ties = tie_cells(units, rows)
part_ties = tie_cells(part_units, part_rows)
print(f"block: {cells} + {copies} x {part_cells} = {cells + copies * part_cells} placed cells, "
      f"{area + copies * part_area:.0f} um2, SRAMs {srams} + {copies} x {part_srams} = {srams + copies * part_srams}")
print(f"block tie cells: {ties} + {copies} x {part_ties} = {ties + copies * part_ties}")
