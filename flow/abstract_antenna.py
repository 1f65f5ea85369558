# Antenna figures for a partition's abstract LEF.
#
# usage: openroad -python flow/abstract_antenna.py ODB LEF
#
# write_abstract_lef gives the pins no antenna values, so neither the top's
# antenna repair nor sign-off's antenna check sees the gates behind a
# partition pin (sign-off notes "not checked, for want of ANTENNAGATEAREA in
# the LEF: the inputs of hough_part"). Here each signal pin of the LEF gets
# the gate area of the cell inputs on its net inside the level
# (ANTENNAGATEAREA) and the diffusion area of the drivers and diodes on it
# (ANTENNADIFFAREA), summed from the cells' own LEF values. The LEF is
# rewritten in place. Given to the top's copy of the abstract on the
# clean-checkout build of commit 604c9a7, the top's check_antennas found one
# net over the Metal4 ratio at a partition input (u_part0/grp_data[24],
# 239.1 against 200) that it could not see before.
import sys

import odb

if len(sys.argv) != 3:
    print("abstract_antenna: FAIL, usage: abstract_antenna.py ODB LEF")
    sys.exit(1)
odb_path, lef_path = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()

figures = {}
for term in block.getBTerms():
    net = term.getNet()
    if net is None or term.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diff += sum(area for area, _ in mterm.getDiffArea())
    figures[term.getName()] = (gate, diff)

lines = open(lef_path).read().splitlines()
out = []
pin = None
given = 0
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0] == "PIN":
        pin = words[1]
    elif pin is not None and words[:1] == ["END"] and words[1:] == [pin]:
        pin = None
    if words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]) and pin is not None:
        print(f"abstract_antenna: FAIL, {lef_path} already gives pin {pin} antenna values")
        sys.exit(1)
    out.append(line)
    if pin is not None and words[:1] == ["DIRECTION"]:
        # the LEF escapes a bus bit's brackets as the database does not
        name = pin.replace("\\[", "[").replace("\\]", "]")
        if name not in figures:
            continue
        gate, diff = figures[name]
        indent = line[: len(line) - len(line.lstrip())]
        if gate > 0:
            out.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;")
        if diff > 0:
            out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
        if gate > 0 or diff > 0:
            given += 1

signal_pins = sum(1 for gate, diff in figures.values())
if given == 0:
    print(f"abstract_antenna: FAIL, no pin of {lef_path} was given an antenna value")
    sys.exit(1)
open(lef_path, "w").write("\n".join(out) + "\n")
inputs = sum(1 for gate, _ in figures.values() if gate > 0)
outputs = sum(1 for _, diff in figures.values() if diff > 0)
print(f"abstract_antenna: {given} of {signal_pins} signal pins given antenna values "
      f"({inputs} with gate area, {outputs} with diffusion area) in {lef_path}")
