#!/usr/bin/env python3
"""Clock tables and supply pin map of a level's views."""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--dir", required=True, type=Path)
parser.add_argument("--plan", required=True, type=Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"view tables: FAIL, {message}")


def read_lines(path):
    if not path.is_file():
        fail(f"no {path}")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


# Join each corner's register latency
latency = {}
for corner in CORNERS:
    path = args.dir / f"{args.level}_{corner}.latency"
    for fields in read_lines(path):
        if len(fields) != 3 or not re.fullmatch(r"-?[0-9.]+", fields[2]):
            fail(f"unparsed line in {path}: {' '.join(fields)}")
        latency.setdefault((fields[0], fields[1]), {})[corner] = fields[2]
incomplete = [key for key, values in latency.items() if len(values) != len(CORNERS)]
if not latency or incomplete:
    fail(f"latency missing at some corner for {incomplete[0] if incomplete else 'every clock'}")

latency_path = args.dir / f"{args.level}.latency.csv"
with open(latency_path, "w", newline="") as out_file:
    writer = csv.writer(out_file, lineterminator="\n")
    writer.writerow(["clock", "registers"] + [f"latency_{corner.lower()}_ps" for corner in CORNERS])
    for (clock, registers), values in latency.items():
        writer.writerow([clock, registers] + [values[corner] for corner in CORNERS])
print(f"view tables: {len(latency)} latency rows in {latency_path}")

# Join each corner's routed offsets to the plan
routed = {}
for corner in CORNERS:
    path = args.dir / f"{args.level}_{corner}.schedule"
    for fields in read_lines(path):
        if len(fields) != 2 or not re.fullmatch(r"-?[0-9.]+", fields[1]):
            fail(f"unparsed line in {path}: {' '.join(fields)}")
        routed[(fields[0], corner)] = fields[1]

with open(args.plan, newline="") as plan_file:
    rows = list(csv.DictReader(plan_file))
if not rows:
    fail(f"no scheduled pin in {args.plan}")
missing = [f"{row['instance']}/{row['pin']} at {corner}" for row in rows for corner in CORNERS
           if (f"{row['instance']}/{row['pin']}", corner) not in routed]
if missing:
    fail(f"{len(missing)} scheduled pin(s) with no routed offset, first {missing[0]}")

schedule_path = args.dir / f"{args.level}.scheduled_skew.csv"
with open(schedule_path, "w", newline="") as out_file:
    writer = csv.writer(out_file, lineterminator="\n")
    writer.writerow(["instance", "pin", "planned_ss_ps", "planned_ff_ps"]
                    + [f"routed_{corner.lower()}_ps" for corner in CORNERS] + ["reason"])
    for row in rows:
        pin = f"{row['instance']}/{row['pin']}"
        writer.writerow([row["instance"], row["pin"], row["planned_ss_ps"], row["planned_ff_ps"]]
                        + [routed[(pin, corner)] for corner in CORNERS] + [row["reason"]])
print(f"view tables: {len(rows)} scheduled pins in {schedule_path}")

# List the abstract's supply pin shapes
lef_path = args.dir / f"{args.level}.lef"
if not lef_path.is_file():
    fail(f"no {lef_path}")
shapes = []
pin_name = use = layer = None
for line in lef_path.read_text().splitlines():
    fields = line.replace(";", " ").split()
    if not fields:
        continue
    if fields[0] == "PIN":
        pin_name, use, layer = fields[1], None, None
    elif pin_name and fields[0] == "USE":
        use = fields[1]
    elif pin_name and fields[0] == "LAYER":
        layer = fields[1]
    elif pin_name and fields[0] == "RECT" and use in ("POWER", "GROUND"):
        if len(fields) != 5 or layer is None:
            fail(f"unparsed supply shape of {pin_name} in {lef_path}: {line.strip()}")
        shapes.append([pin_name, layer] + fields[1:5])
    elif pin_name and fields[:2] == ["END", pin_name]:
        pin_name = None
nets = sorted({shape[0] for shape in shapes})
if nets != ["VDD", "VSS"]:
    fail(f"supply pins {nets} in {lef_path}, expected VDD and VSS")

pins_path = args.dir / f"{args.level}.supply_pins.csv"
with open(pins_path, "w", newline="") as out_file:
    writer = csv.writer(out_file, lineterminator="\n")
    writer.writerow(["net", "layer", "x0_um", "y0_um", "x1_um", "y1_um"])
    writer.writerows(shapes)
for net in nets:
    count = sum(1 for shape in shapes if shape[0] == net)
    layers = sorted({shape[1] for shape in shapes if shape[0] == net})
    print(f"view tables: {net} {count} pin shape(s) on {' '.join(layers)} in {pins_path}")
