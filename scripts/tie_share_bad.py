"""A bad input for the tie check of scripts/check_floorplan.py: a copy of a
placed database in which the pins of two shared tie-high nets are joined
into one, of more than 7 loads, and the port scan_out[0] is moved onto a
third shared tie-high net. The check must then fail on both nets.
"""
import argparse
import sys

import odb

parser = argparse.ArgumentParser(prog="tie_share_bad.py")
parser.add_argument("odb", help="placed database with shared tie cells")
parser.add_argument("out", help="database to write")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


shared = []
for inst in block.getInsts():
    if inst.getMaster().getName() != "sg13g2_tiehi":
        continue
    net = inst.findITerm("L_HI").getNet()
    if net is not None and len(loads(net)) > 1 and not net.getBTerms():
        shared.append(net)
shared.sort(key=lambda net: (-len(loads(net)), net.getName()))
port = block.findBTerm("scan_out[0]")
if len(shared) < 3 or len(loads(shared[0])) + len(loads(shared[1])) <= 7 or port is None:
    print("tie_share_bad: needs three shared tie-high nets, two of them over 7 loads together, and scan_out[0]")
    sys.exit(1)

crowded, emptied, reached = shared[:3]
for iterm in loads(emptied):
    iterm.disconnect()
    iterm.connect(crowded)
port.disconnect()
port.connect(reached)
odb.write_db(database, args.out)
print(f"tie_share_bad: {crowded.getName()} now has {len(loads(crowded))} loads, "
      f"scan_out[0] now on {reached.getName()} ({len(loads(reached))} loads); written {args.out}")
