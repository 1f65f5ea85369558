import argparse
import fnmatch
import os
import re
import shutil
import signal
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(
    prog="macro_edges.py",
    description="The kit's DRC, main and extra rules (ihp-sg13g2.drc and sg13g2_maximal.drc through the kit's "
    "run_drc.py), on strips cut out of a GDS along every edge of every macro, with the macros' own layout in.",
    epilog="Sign-off's deck run takes the kit's memories as black boxes, so rules between a memory's drawn "
    "layers (NWell, Metal2 and the rest) and whatever stands next to it are not judged there. Each strip "
    "runs along one edge of one macro, --margin um to either side of it, and the strips are cut out of the "
    "layout together, so that where they overlap the layout is whole. The cut ends at the strips' outer "
    "border, where shapes are clipped: a marker that lies wholly within --border um of that border is "
    "counted apart and printed, and does not fail the check. Density rules are left out, since they judge "
    "a whole die. Any other marker fails. Rules that measure farther than the strip reaches, such as the "
    "latch-up distances to a substrate tie, see only what the strip holds.",
)
parser.add_argument("gds", nargs="?", help="layout to check, with every macro's GDS merged in")
parser.add_argument("--topcell", required=True, help="top cell of the layout")
parser.add_argument("--work", required=True, help="folder for the cut, the deck's logs and its report")
parser.add_argument(
    "--macro",
    action="append",
    default=None,
    help="cell name pattern of a macro, at any depth (default RM_IHPSG13_* and hough_part)",
)
parser.add_argument("--margin", type=float, default=3.0, help="strip half-width in um (default 3)")
parser.add_argument("--border", type=float, default=1.0, help="clipped border in um (default 1)")
parser.add_argument("--threads", type=int, default=4, help="KLayout threads (default 4)")
parser.add_argument("--timeout", type=int, default=7200, help="seconds before the run counts as failed (default 7200)")
parser.add_argument(
    "--draw-banks",
    type=float,
    metavar="GAP",
    default=None,
    help="check a layout drawn in the work folder instead: two 512x32 memories facing each other with their "
    "north edges GAP um apart, as the partition stands banks 1 and 2",
)
args = parser.parse_args()
patterns = args.macro or ["RM_IHPSG13_*", "hough_part"]


def fail(message):
    print(f"macro_edges: FAIL, {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("this Python has no klayout module")
kit_drc = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
run_drc = os.path.join(kit_drc, "run_drc.py")
if not os.access(run_drc, os.R_OK):
    fail(f"cannot read the kit's {run_drc}")
if shutil.which("klayout") is None:
    fail("klayout is not on the PATH")
os.makedirs(args.work, exist_ok=True)
args.work = os.path.abspath(args.work)

# known layout: two banks as the partition's floorplan stands them
if args.draw_banks is not None:
    memory = "RM_IHPSG13_2P_512x32_c2_bm_bist"
    memory_gds = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), f"ihp-sg13g2/libs.ref/sg13g2_sram/gds/{memory}.gds")
    if not os.access(memory_gds, os.R_OK):
        fail(f"cannot read {memory_gds}")
    layout = db.Layout()
    layout.read(memory_gds)
    bank = layout.cell(memory)
    if bank is None:
        fail(f"{memory_gds} has no cell {memory}")
    height = 219.77
    top = layout.create_cell(args.topcell)
    top.insert(db.DCellInstArray(bank.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
    # mirrored about the x axis, its north edge faces down onto the first one's
    top.insert(db.DCellInstArray(bank.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 2 * height + args.draw_banks))))
    args.gds = os.path.join(args.work, "banks.gds")
    layout.write(args.gds)
if args.gds is None:
    fail("no GDS given")
if not os.access(args.gds, os.R_OK):
    fail(f"cannot read {args.gds}")

# macros and their strips
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.topcell)
if top is None:
    fail(f"{args.gds} has no cell {args.topcell}")
boundary = layout.find_layer(189, 4)
standard = re.compile(r"sg13g2_")
found = {}


def macros_in(cell):
    """Macros below a cell, and those inside a macro that is not a kit memory, as (name, outline in the cell's units)."""
    if cell.cell_index() in found:
        return found[cell.cell_index()]
    inside = []
    for instance in cell.each_inst():
        child = instance.cell
        if any(fnmatch.fnmatchcase(child.name, pattern) for pattern in patterns):
            outline = child.bbox_per_layer(boundary) if boundary is not None else db.Box()
            if outline.empty():
                outline = child.bbox()
            # a hardened block holds macros of its own; a kit memory's cells are its own layout
            inner = [] if fnmatch.fnmatchcase(child.name, "RM_IHPSG13_*") else macros_in(child)
            below = [(child.name, outline)] + inner
        elif standard.match(child.name):
            continue
        else:
            below = macros_in(child)
        if not below:
            continue
        for place in instance.cell_inst.each_cplx_trans():
            inside += [(name, place * outline) for name, outline in below]
    found[cell.cell_index()] = inside
    return inside


macros = [(name, outline.to_dtype(layout.dbu)) for name, outline in macros_in(top)]
if not macros:
    fail(f"no cell matching {' or '.join(patterns)} in {args.topcell}")
dbu = layout.dbu
margin = args.margin
strips = []
for name, box in macros:
    strips.append(db.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.bottom + margin))
    strips.append(db.DBox(box.left - margin, box.top - margin, box.right + margin, box.top + margin))
    strips.append(db.DBox(box.left - margin, box.bottom - margin, box.left + margin, box.top + margin))
    strips.append(db.DBox(box.right - margin, box.bottom - margin, box.right + margin, box.top + margin))
area = db.Region()
for strip in strips:
    area.insert(strip.to_itype(dbu))
area.merge()
inner = area.sized(-int(round(args.border / dbu)))
print(f"macro_edges: {len(macros)} macros, {len(strips)} strips {2 * margin:g} um wide, judged to {margin - args.border:g} um from each edge, {area.area() * dbu * dbu / 1e6:.4f} mm2 cut from {args.gds}")

# the cut: every strip clipped out of the layout, at its place
clips = layout.multi_clip(top.cell_index(), [strip.to_itype(dbu) for strip in strips])
cut = layout.create_cell("MACRO_EDGES")
for clip in clips:
    cut.insert(db.CellInstArray(clip, db.Trans()))
cut_gds = os.path.join(args.work, "macro_edges.gds")
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.add_cell(cut.cell_index())
layout.write(cut_gds, options)

# the kit's deck, main and extra rules, one process
run_dir = os.path.join(args.work, "drc")
if os.path.isdir(run_dir):
    shutil.rmtree(run_dir)
os.makedirs(run_dir)
command = [
    sys.executable, run_drc,
    f"--path={cut_gds}", "--topcell=MACRO_EDGES", f"--run_dir={run_dir}", "--mp=1", "--no_density", "--run_mode=flat",
    f"--density_thr={args.threads}",
]
log = os.path.join(args.work, "run_drc.log")
print(f"macro_edges: {' '.join(command)}", flush=True)
# The deck runs in a process group of its own, so that a time-out or a
# stop of this script ends KLayout too.
signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
with open(log, "w") as output:
    process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=args.work, start_new_session=True)
    try:
        returncode = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        fail(f"the kit's deck did not finish within {args.timeout} s (log {log})")
    except BaseException:
        os.killpg(process.pid, signal.SIGTERM)
        raise
with open(log) as source:
    text = source.read()
if "Traceback" in text:
    fail(f"the kit's deck stopped with an error (log {log})")
if returncode not in (0, 1):
    fail(f"the kit's deck exited with {returncode} (log {log})")
report = os.path.join(run_dir, "macro_edges_MACRO_EDGES_full.lyrdb")
if not os.access(report, os.R_OK):
    fail(f"the kit's deck wrote no merged report of its main and extra rules ({report}, log {log})")
for deck in ("main", "sg13g2_maximal"):
    deck_log = os.path.join(run_dir, f"macro_edges_MACRO_EDGES_{deck}.log")
    if not os.access(deck_log, os.R_OK):
        fail(f"no log of the {deck} deck ({deck_log})")
    with open(deck_log) as source:
        if not re.search(r"KLayout DRC run for .* completed in", source.read()):
            fail(f"the {deck} deck did not finish (log {deck_log})")

# markers
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the report {report}: {error}")
if root.tag != "report-database" or root.find("items") is None:
    fail(f"{report} is not a report database")
number = r"-?[0-9.]+(?:e-?[0-9]+)?"
counted = {}
clipped = {}
for item in root.iterfind("items/item"):
    category = (item.findtext("category") or "").strip("'")
    points = []
    for value in item.iterfind("values/value"):
        points += [(float(x), float(y)) for x, y in re.findall(rf"({number}),({number})", value.text or "")]
    if not points:
        fail(f"an item of {category} has no place in the report")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    marker = db.DBox(min(xs), min(ys), max(xs), max(ys)).enlarged(0.001).to_itype(dbu)
    if inner.interacting(db.Region(marker)).is_empty():
        clipped[category] = clipped.get(category, 0) + 1
    else:
        counted.setdefault(category, []).append((min(xs), min(ys)))
if clipped:
    listed = ", ".join(f"{category} {clipped[category]}" for category in sorted(clipped))
    print(
        f"macro_edges: note, {sum(clipped.values())} markers lie wholly within {args.border:g} um of the cut's border, "
        f"where shapes are clipped, and are not counted: {listed}"
    )
if counted:
    for category in sorted(counted):
        places = sorted(counted[category])
        shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:3])
        print(f"macro_edges: {category}: {len(places)} markers, at {shown}{' and more' if len(places) > 3 else ''}")
    fail(f"{sum(len(places) for places in counted.values())} markers of {len(counted)} rules along the macros' edges")
print(f"macro_edges: PASS, no marker of the main or extra rules along the edges of {len(macros)} macros")
