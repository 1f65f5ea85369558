import argparse
import csv
import glob
import json
import os
import re
import sys

parser = argparse.ArgumentParser(
    prog="ir_drop.py",
    description="Worst static IR drop per supply net of one level, from a whole sign-off run.",
    epilog="Reads the run's report.json and, for each net, the power-grid solver's log and "
    "voltage file in ir/. The drop of a power net is its supply less its lowest node voltage, "
    "and that of a ground net its highest node voltage. Both are given as a share of the "
    "highest supply, as sign-off gives them.",
)
parser.add_argument("run", help="output folder of a whole sign-off run, for example build/signoff/hough_part")
args = parser.parse_args()


def fail(text):
    print(f"ir_drop: FAIL, {text}")
    sys.exit(1)


# report
report_path = os.path.join(args.run, "report.json")
try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")
check = report.get("checks", {}).get("ir")
if not check or not check.get("items"):
    fail(f"{report_path} holds no ir check")
verdicts = {item["name"].split("/")[-1]: (item["status"], item["text"]) for item in check["items"]}
print(f"read {report_path}: level {report.get('name')}, verdict {report.get('verdict')}, ir check {check['status']}")

# solver logs
supplies = {}
for log_path in sorted(glob.glob(os.path.join(args.run, "ir", "*.log"))):
    with open(log_path) as file:
        text = file.read()
    net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+)", text, re.M)
    if net and supply:
        supplies[net.group(1)] = float(supply.group(1))
if not supplies:
    fail(f"no solver log with a supply voltage in {args.run}/ir")
reference = max(supplies.values())
if reference <= 0:
    fail("no supply above 0 V")

# node voltages
worst = 0.0
for net, supply in sorted(supplies.items()):
    voltage_path = os.path.join(args.run, "ir", f"{net}.voltage.csv")
    if not os.access(voltage_path, os.R_OK):
        fail(f"cannot read {voltage_path}")
    node = None
    with open(voltage_path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            if node is None or drop > node[0]:
                node = (drop, row)
    if node is None:
        fail(f"no node voltages in {voltage_path}")
    drop, row = node
    share = 100.0 * drop / reference
    worst = max(worst, share)
    status, text = verdicts.get(net, ("not checked", ""))
    print(f"{net}: {1000.0 * drop:.2f} mV, {share:.3f}% of {reference:g} V, at {row['Instance']} "
          f"({float(row['X location']):.2f}, {float(row['Y location']):.2f}) on {row['Layer']}; "
          f"sign-off {status}: {text}")
print(f"worst: {worst:.3f}%")
