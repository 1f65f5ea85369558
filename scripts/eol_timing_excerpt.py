import argparse
import json
import os
import re
import shlex
import sys
import textwrap

parser = argparse.ArgumentParser(
    prog="eol_timing_excerpt.py",
    description="End-of-life timing record for runs/, from the sign-off runs of both levels and the flat reports.",
    epilog="Reads, per mode and corner, sign-off's setup.rpt, hold.rpt, sta.tsv, sta.tcl and effective.sdc, "
    "and the same files of make eol-timing (worst.tsv in place of sta.tsv). Nothing is timed again.",
)
parser.add_argument("--signoff", required=True, help="sign-off output folder holding hough_part/ and ebsd_hough/")
parser.add_argument("--flat", required=True, help="output folder of make eol-timing")
parser.add_argument("--build", required=True, help="the build that the reports come from, in words")
parser.add_argument("--output", required=True)
args = parser.parse_args()

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
EXCERPT_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
CHECKS = {"setup": "max", "hold": "min"}
SIGNOFF_TIMING = os.path.join(args.signoff, "{}", "timing")
LEVELS = [
    ("hough_part", "Partition alone (hough_part)", SIGNOFF_TIMING.format("hough_part"), "sta.tsv"),
    ("ebsd_hough", "Top on the partition's timing views (ebsd_hough, estimate)", SIGNOFF_TIMING.format("ebsd_hough"), "sta.tsv"),
    ("flat", "Flat hierarchy", args.flat, "worst.tsv"),
]


def fail(text):
    print(f"eol_timing_excerpt: FAIL, {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing: {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty: {path}")
    with open(path, errors="replace") as file:
        return file.read().splitlines()


# summaries
# Sign-off's sta.tsv holds many kinds of facts; only its worst lines and
# the closing end line are read.
def worst_slacks(path):
    lines = read(path)
    if lines[-1] != "end":
        fail(f"{path} does not close with 'end', so its run did not finish")
    found = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("worst\t"):
            continue
        match = re.fullmatch(r"worst\t(max|min)\t(-?\d+\.\d+)", line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        if match.group(1) in found:
            fail(f"{path}:{number}: a second worst {match.group(1)} line")
        found[match.group(1)] = float(match.group(2))
    for side in CHECKS.values():
        if side not in found:
            fail(f"{path} has no worst {side} line")
    return found


# path reports
PIN = re.compile(r"[v^] (\S+) \((\S+)\)$")
ROW = re.compile(r"\s*(?:-?\d+(?:\.\d+)?\s+)+(\S.*)")
DESCRIPTION = re.compile(r"[v^] \S+ \(\S+\)|\S+ \(net\)|clock \S+ \((rise|fall) edge\)"
                         r"|clock (source latency|network delay \((propagated|ideal)\)|uncertainty|reconvergence pessimism)"
                         r"|library \S+ time|([v^] )?(input|output) external delay|max_delay|min_delay"
                         r"|data (arrival|required) time|slack \((MET|VIOLATED)\)")


def paths(path, side):
    lines = read(path)
    found = []
    current = None
    header = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "lines": [], "number": number}
            found.append(current)
            header = "start"
        elif line.startswith("Endpoint: ") and current:
            current["end"] = line.split()[1]
            header = "end"
        elif line.startswith("Path Group: ") and current:
            current["group"] = line[len("Path Group: "):]
        elif line.startswith("Path Type: ") and current:
            current["type"] = line[len("Path Type: "):]
        elif re.fullmatch(r"\s+\(.*\)", line) and header:
            pass
        elif line.startswith("#") and not found:
            continue
        elif re.match(r"\[WARNING |Warning \d+: ", line):
            continue
        elif re.fullmatch(r"\s+\S+ \(net\)", line) and current:
            pass
        elif not line.strip() or re.fullmatch(r"-+", line) or line.split() == "Fanout Cap Slew Delay Time Description".split():
            pass
        elif (row := ROW.fullmatch(line)) and DESCRIPTION.fullmatch(row.group(1)) and current:
            header = None
            slack = re.fullmatch(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if slack:
                current["slack"] = float(slack.group(1))
        else:
            fail(f"{where}: cannot parse '{line.strip()}'")
        if current:
            current["lines"].append(line)
    if not found:
        fail(f"{path} holds no path")
    for entry in found:
        for key in ("end", "group", "type", "slack"):
            if key not in entry:
                fail(f"{path}:{entry['number']}: the path from {entry['start']} has no {key}")
        if entry["type"] != side:
            fail(f"{path}:{entry['number']}: a {entry['type']} path in a {side} report")
    return found


def worst_path(report, side, slack):
    found = paths(report, side)
    path = min(found, key=lambda entry: entry["slack"])
    if abs(path["slack"] - slack) > 6e-5:
        fail(f"{report}: worst path slack {path['slack']:.4f} ns against a worst {side} slack of {slack:.6f} ns")
    return path


# The lines kept: both clock edges, the launching and capturing pins, the
# data pin at the end, every adjustment of the required time, and the sums.
KEPT = re.compile(r"(clock \S+ \((rise|fall) edge\)|clock uncertainty|clock reconvergence pessimism|library \S+ time"
                  r"|input external delay|output external delay|max_delay|min_delay|data arrival time)$")


def excerpt(path):
    lines = path["lines"]
    table = next((at for at, line in enumerate(lines) if line.startswith("Fanout ")), None)
    if table is None:
        fail(f"path from {path['start']} to {path['end']} has no column header")
    arrival = next((at for at, line in enumerate(lines) if line.endswith("data arrival time")), None)
    required = next((at for at, line in enumerate(lines) if line.endswith("data required time")), None)
    if arrival is None or required is None:
        fail(f"path from {path['start']} to {path['end']} lacks its arrival or required time")
    slack = max(at for at, line in enumerate(lines) if re.search(r"slack \((MET|VIOLATED)\)$", line))
    keep = set(range(table + 2)) | set(range(required, slack + 1))
    keep.update(at for at in range(required) if KEPT.search(lines[at]))
    launched = [at for at in range(table, arrival)
                if (pin := PIN.search(lines[at])) and pin.group(2) != "net" and pin.group(1).startswith(path["start"] + "/")]
    keep.update(launched[:2])
    data = [at for at in range(table, arrival) if (pin := PIN.search(lines[at])) and pin.group(2) != "net"]
    if data:
        keep.add(data[-1])
    captured = [at for at in range(arrival, required)
                if (pin := PIN.search(lines[at])) and pin.group(1).startswith(path["end"] + "/")]
    keep.update(captured[:1])
    shown = []
    last = None
    for at in sorted(keep):
        if last is not None and at > last + 1:
            shown.append("   ...")
        shown.append(lines[at].rstrip())
        last = at
    return shown


# derates and inputs of one run
def derates(path):
    found = sorted(" ".join(line.split()) for line in read(path) if line.startswith("set_timing_derate"))
    if not found:
        fail(f"{path} sets no derate")
    return found


def capacitance_scale(spef):
    if not os.path.isfile(spef):
        fail(f"missing: {spef}")
    with open(spef, errors="replace") as file:
        for number, line in enumerate(file, 1):
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT (\S+) PF", line.strip())
                if not match:
                    fail(f"{spef}:{number}: cannot parse '{line.strip()}'")
                return float(match.group(1))
            if number > 100:
                break
    fail(f"{spef} has no *C_UNIT line in its header")


def signoff_inputs(folder):
    text = "\n".join(read(os.path.join(folder, "sta.tcl")))
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not spef or not libs:
        fail(f"{folder}/sta.tcl names no SPEF or no libraries")
    if "set_analysis_type_cmd on_chip_variation" not in text:
        fail(f"{folder}/sta.tcl does not set on-chip variation")
    return [spef.group(1)], shlex.split(libs.group(1))


def flat_inputs(report):
    spefs = None
    libs = []
    for line in read(report):
        if not line.startswith("#"):
            break
        if line.startswith("# parasitics: "):
            spefs = [word.rstrip(",") for word in line.split()[2:4]]
        if line.startswith("# library: "):
            libs.append(line.split()[2])
    if not spefs or not libs:
        fail(f"{report} names no parasitics or no libraries in its header")
    return spefs, libs


# read everything before writing anything
rows = {}
worst = {}
seen_derates = {}
parasitics = {}
libraries = {}
for level, title, root, summary in LEVELS:
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(root, mode, corner)
            slacks = worst_slacks(os.path.join(folder, summary))
            row = {}
            for check, side in CHECKS.items():
                path = worst_path(os.path.join(folder, f"{check}.rpt"), side, slacks[side])
                row[check] = (slacks[side], path)
                if corner in EXCERPT_CORNERS:
                    key = (level, check, corner)
                    if key not in worst or slacks[side] < worst[key][0]:
                        worst[key] = (slacks[side], mode, path)
            rows[(level, mode, corner)] = row
            seen_derates.setdefault(tuple(derates(os.path.join(folder, "effective.sdc"))), []).append(folder)
            if level == "flat":
                spefs, libs = flat_inputs(os.path.join(folder, "setup.rpt"))
            else:
                spefs, libs = signoff_inputs(folder)
            parasitics[(level, corner)] = sorted(set(parasitics.get((level, corner), [])) | set(spefs))
            libraries[(level, corner)] = sorted(set(libraries.get((level, corner), [])) | set(libs))
if len(seen_derates) != 1:
    fail("the runs differ in their derates: " + "; ".join(
        f"{' / '.join(lines)} in {folders[0]}" for lines, folders in seen_derates.items()))
derate_lines = next(iter(seen_derates))

verdicts = {}
for level in ("hough_part", "ebsd_hough"):
    report_path = os.path.join(args.signoff, level, "report.json")
    try:
        with open(report_path) as file:
            report = json.load(file)
        verdicts[level] = (report["version"], report["verdict"], report["checks"]["slack"]["status"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the verdict in {report_path}: {error}")

# text
def wrap(text):
    return textwrap.fill(text, 79, break_long_words=False, break_on_hyphens=False)


def slack_text(value):
    return f"{value:+.3f}"


def path_text(path):
    return f"``{path['start']}`` to ``{path['end']}`` ({path['group']})"


def shown(path, root):
    # build/ may be a link, so both sides are resolved
    real_root = os.path.realpath(root)
    real_path = os.path.realpath(path) if os.path.isabs(path) else path
    inside = os.path.isabs(real_path) and real_path.startswith(real_root + os.sep)
    return os.path.relpath(real_path, real_root) if inside else path


scale = {}
for (level, corner), spefs in parasitics.items():
    for spef in spefs:
        scale[spef] = capacitance_scale(spef)


def spef_text(level, root):
    found = []
    for spef in sorted({spef for corner in CORNERS for spef in parasitics[(level, corner)]}):
        corners = [corner.split("_")[0] for corner in CORNERS if spef in parasitics[(level, corner)]]
        found.append(f"``{shown(spef, root)}`` at {', '.join(corners)}, capacitance x{scale[spef]:g}")
    return "; ".join(found)


def derate_text(line):
    words = line.split()[1:]
    flags = [word.lstrip("-") for word in words[:-1]]
    kinds = [{"cell_delay": "cell", "net_delay": "net"}[flag] for flag in flags if flag.endswith("_delay")]
    paths_of = [flag for flag in flags if flag in ("clock", "data")]
    side = "late" if "late" in flags else "early"
    return side, f"{side} {' '.join(paths_of + (kinds or ['cell and net']))} delays x{float(words[-1]):.2f}"


derate_texts = [text for side, text in sorted(map(derate_text, derate_lines), key=lambda pair: pair[0] != "late")]
version = verdicts["hough_part"][0]
verdict_text = " and ".join(f"SIGNOFF {verdicts[level][1]} for {level}" for level in ("hough_part", "ebsd_hough"))
said = {"pass": "passed", "fail": "failed"}
slack_checks = {said.get(verdicts[level][2], verdicts[level][2]) for level in ("hough_part", "ebsd_hough")}
slack_check_text = (f"The slack check {slack_checks.pop()} at both levels." if len(slack_checks) == 1
                    else "The slack check " + " and ".join(f"{said.get(verdicts[level][2], verdicts[level][2])} for {level}"
                                                          for level in ("hough_part", "ebsd_hough")) + ".")
unlike = [corner.split("_")[0] for corner in CORNERS
          if {scale[spef] for spef in parasitics[("flat", corner)]} != {scale[spef] for spef in parasitics[("ebsd_hough", corner)]}]

out = [
    ".. Generated by scripts/eol_timing_excerpt.py (make eol-timing-excerpt) from the timing reports; do not edit.",
    "",
    "End-of-life timing",
    "==================",
    "",
    wrap(f"Worst setup and hold slack of ``ebsd_hough`` at end of life, in both modes at the slow, typical and fast "
    f"corners, from {args.build}. This record is generated by ``scripts/eol_timing_excerpt.py`` and only reads "
    f"reports. The partition and top rows come from the sign-off command (signoff {version}), which gave "
    f"{verdict_text}. {slack_check_text} The flat rows come from ``make eol-timing`` "
    "(``scripts/eol_timing.tcl``), which times the top's netlist with the partition's netlist in each of its "
    "four places, on the netlists and parasitics of the flat-timing check."),
    "",
    wrap("Every run used on-chip variation and the derates of its mode's SDC, read back from the run's "
    f"``effective.sdc``: {', '.join(derate_texts)}. A setup figure is the worst late check of its run (setup, "
    "recovery, and the bounded clock crossings and resets), and a hold figure the worst early check (hold "
    "and removal)."),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Level",
    "     - Parasitics",
    "     - Libraries at slow",
]
for level, title, root, summary in LEVELS:
    out += [
        f"   * - {title}",
        f"     - {spef_text(level, args.signoff if level != 'flat' else '.')}",
        f"     - {', '.join(f'``{os.path.basename(lib)}``' for lib in libraries[(level, 'slow_1p08V_125C')])}",
    ]
out.append("")
notes = ["The top's rows rest on the partition's timing views, so they are estimates."]
if unlike:
    notes.append(f"At {' and '.join(unlike)} the flat rows read other capacitance than sign-off does, so they "
                 "are not sign-off figures and differ from the top's rows by more than the partition's model.")
notes.append("The SRAMs' fast view is at -55 C, against -40 C for the cells.")
negative = [(level, mode, corner, check) for (level, mode, corner), row in rows.items()
            for check, (slack, path) in row.items() if slack < 0]
if negative:
    notes.append(f"{len(negative)} of the {len(rows) * 2} figures are negative: " + ", ".join(
        f"{level} {mode} {corner} {check}" for level, mode, corner, check in negative) + ".")
else:
    notes.append(f"None of the {len(rows) * 2} figures is negative.")
out += [wrap(" ".join(notes)), ""]

for level, title, root, summary in LEVELS:
    out += [
        title,
        "-" * len(title),
        "",
        f"From ``{root}``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Setup (ns)",
        "     - Worst setup path",
        "     - Hold (ns)",
        "     - Worst hold path",
    ]
    for mode in MODES:
        for corner in CORNERS:
            row = rows[(level, mode, corner)]
            out += [
                f"   * - {mode}",
                f"     - {corner}",
                f"     - {slack_text(row['setup'][0])}",
                f"     - {path_text(row['setup'][1])}",
                f"     - {slack_text(row['hold'][0])}",
                f"     - {path_text(row['hold'][1])}",
            ]
    out.append("")
    for corner in EXCERPT_CORNERS:
        for check in CHECKS:
            slack, mode, path = worst[(level, check, corner)]
            out += [f"Worst {check} at {corner}, {mode} mode, {slack_text(slack)} ns::", ""]
            out += ["  " + line if line else "" for line in excerpt(path)]
            out.append("")

with open(args.output, "w") as file:
    file.write("\n".join(out).rstrip() + "\n")
print(f"eol_timing_excerpt: wrote {args.output}, {len(rows)} rows, {len(negative)} negative figures")
