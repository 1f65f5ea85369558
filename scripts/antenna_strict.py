import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# cumulative property that each category's selection compares
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

parser = argparse.ArgumentParser(
    prog="antenna_strict.py",
    description="Antenna check of a GDS with a stricter copy of the IHP SG13G2 antenna deck, which "
    "credits a diode only to the layers at and above the one that joins it to the gate.",
    epilog="The copy is made from the kit's deck at run time. Every gate is judged against the deck's "
    "limits without a protection diode (Ant.b for metal, Ant.d for vias), on the area of the "
    "layers formed before its first diode or driver joined. A net passes up to the allowance "
    "above the Ant.b limit (see --allowance). Any other rule's item fails.",
)
parser.add_argument("gds", nargs="?", help="layout to check, with every cell's GDS merged in")
parser.add_argument("--topcell", required=True, help="top cell of the layout")
parser.add_argument("--work", required=True, help="folder for the deck copy, the log and the report")
parser.add_argument("--threads", type=int, default=2, help="KLayout threads (default 2)")
parser.add_argument("--timeout", type=int, default=10800, help="seconds before the run counts as failed (default 10800)")
parser.add_argument(
    "--allowance",
    type=float,
    default=10.0,
    help="percent above the Ant.b limit that a cumulative metal ratio may reach (default 10)",
)
parser.add_argument(
    "--draw-unprotected-gate",
    action="store_true",
    help="check a layout drawn in the work folder instead: a 1 um2 gate on a 250 um Metal1 wire, with no diode",
)
args = parser.parse_args()


def fail(message):
    print(f"antenna_strict: FAIL, {message}")
    sys.exit(1)


# tools and kit deck
klayout = shutil.which("klayout")
if klayout is None:
    fail("klayout is not on the PATH")
sed = shutil.which("sed")
if sed is None:
    fail("sed is not on the PATH")
rule_decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(rule_decks, "antenna.drc")
if not os.access(kit_deck, os.R_OK):
    fail(f"cannot read the kit's deck {kit_deck}")
# KLayout takes a relative report path from the layout's folder.
os.makedirs(args.work, exist_ok=True)
args.work = os.path.abspath(args.work)

# known bad layout
if args.draw_unprotected_gate:
    args.gds = os.path.join(args.work, "unprotected_gate.gds")
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.topcell)
    for (layer, datatype), box in (
        ((1, 0), (0, 0, 3, 1)),
        ((5, 0), (1, -0.5, 2, 2.5)),
        ((6, 0), (1.42, 1.92, 1.58, 2.08)),
        ((8, 0), (1.2, 1.7, 1.8, 2.3)),
        ((8, 0), (1.5, 1.7, 251.5, 2.7)),
    ):
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(args.gds)
if args.gds is None:
    fail("no GDS given")
if not os.access(args.gds, os.R_OK):
    fail(f"cannot read {args.gds}")
args.gds = os.path.abspath(args.gds)

# stricter deck
# The kit's deck credits a diode anywhere on the finished net, even one that
# only a higher metal joins. The copy drops that credit and sets a layer's
# ratio to zero only where a diode is joined through that layer or below.
deck = os.path.join(args.work, "antenna_strict.drc")
with open(deck, "w") as output:
    result = subprocess.run(
        [
            sed,
            "-e",
            "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
            "-e",
            f"s|^ *script_dir = .*|script_dir = '{rule_decks}'|",
            kit_deck,
        ],
        stdout=output,
    )
if result.returncode != 0:
    fail("sed could not copy the kit's deck")
with open(deck) as source:
    text = source.read()
for changed in ("put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})", f"script_dir = '{rule_decks}'"):
    if changed not in text:
        fail(f"the kit's deck has changed: the copy lacks {changed}")

# klayout run
report = os.path.join(args.work, "antenna.lyrdb")
log = os.path.join(args.work, "klayout.log")
if os.path.exists(report):
    os.remove(report)
command = [
    klayout, "-b", "-r", deck,
    "-rd", f"input={args.gds}",
    "-rd", f"topcell={args.topcell}",
    "-rd", f"report={report}",
    "-rd", f"threads={args.threads}",
]
print(f"antenna_strict: {' '.join(command)}", flush=True)
try:
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"klayout did not finish within {args.timeout} s (log {log})")
if result.returncode != 0:
    fail(f"klayout exited with {result.returncode} (log {log})")
with open(log) as source:
    text = source.read()
if "\nERROR: " in text:
    fail(f"klayout reported an error (log {log})")
if "Executing rule Ant.i" not in text:
    fail(f"klayout stopped before the last rule (log {log})")

# report
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the report {report}: {error}")
if root.tag != "report-database" or root.find("items") is None:
    fail(f"{report} is not a report database")
limits = {}
for category in root.iterfind("categories/category"):
    name = category.findtext("name")
    found = re.search(r"= ([0-9.]+)\.$", category.findtext("description") or "")
    if name.startswith(("Ant.b_", "Ant.d_")) and found:
        limits[name] = float(found.group(1))
if sorted(name[6:] for name in limits) != sorted(CUMULATIVE):
    fail(f"the report lacks the Ant.b and Ant.d limits of every layer ({len(limits)} of {len(CUMULATIVE)} found)")
metal_limit = limits["Ant.b_Metal1"]
via_limit = limits["Ant.d_Via1"]
metal_pass = metal_limit * (1 + args.allowance / 100)
print(
    f"antenna_strict: a net fails above a cumulative metal ratio of {metal_pass:g} "
    f"(Ant.b {metal_limit:g} plus {args.allowance:g}%), at a cumulative via ratio of {via_limit:g} "
    "(Ant.d), or on any item of another rule"
)

# The report names no nets. Gates that share every layer's ratio are on one
# net, since each ratio is taken over the whole net at its layer.
nets = {}
others = {}
for item in root.iterfind("items/item"):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell")
    values = {}
    polygon = None
    for value in item.iterfind("values/value"):
        text = value.text or ""
        found = re.fullmatch(r"\[#(\w+)\] (?:float|int): (\S+)", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon: "):
            polygon = text[9:]
        else:
            fail(f"unparsed value in {category}: {text}")
    if category in limits:
        if polygon is None or CUMULATIVE[category[6:]] not in values:
            fail(f"an item of {category} lacks its gate or its ratio")
        layers = tuple(sorted((name, ratio) for name, ratio in values.items() if not name.startswith(("sum_", "has_"))))
        net = nets.setdefault((cell, layers), {"metal": (0.0, ""), "via": (0.0, ""), "gates": set()})
        net["gates"].add(polygon)
        kind = "metal" if category.startswith("Ant.b_") else "via"
        ratio = values[CUMULATIVE[category[6:]]]
        if ratio > net[kind][0]:
            net[kind] = (ratio, category)
    elif category:
        others[category] = others.get(category, 0) + 1
    else:
        fail("an item has no category")

# verdict
over_allowance = {key for key, net in nets.items() if net["metal"][0] > metal_pass}
within_allowance = {key for key, net in nets.items() if metal_limit <= net["metal"][0] <= metal_pass}
over_via = {key for key, net in nets.items() if net["via"][0] >= via_limit}
gate_count = sum(len(net["gates"]) for net in nets.values())
band = f", {len(within_allowance)} from {metal_limit:g} to {metal_pass:g}" if args.allowance > 0 else ""
print(
    f"antenna_strict: {gate_count} gates on {len(nets)} nets reported; {len(over_allowance)} nets over {metal_pass:g}"
    f"{band}, {len(over_via)} at or over the via limit"
)
for category, count in sorted(others.items()):
    print(f"antenna_strict: {count} items of {category}")
for kind in ("metal", "via"):
    reported = [key for key in nets if nets[key][kind][0] > 0]
    if not reported:
        continue
    worst = max(reported, key=lambda key: nets[key][kind][0])
    ratio, category = nets[worst][kind]
    points = [float(number) for number in re.findall(r"-?[0-9.]+", sorted(nets[worst]["gates"])[0])]
    x = sum(points[0::2]) / len(points[0::2])
    y = sum(points[1::2]) / len(points[1::2])
    where = "the top cell" if worst[0] == args.topcell else f"cell {worst[0]}"
    print(
        f"antenna_strict: worst {kind} ratio {ratio:.1f} ({category}), "
        f"{len(nets[worst]['gates'])} gates at ({x:.1f}, {y:.1f}) um in {where}"
    )

violations = len(over_allowance | over_via) + sum(others.values())
if violations:
    fail(f"violations: {violations}, in {args.gds}")
print(f"antenna_strict: PASS, {args.gds}")
