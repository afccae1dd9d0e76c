#!/usr/bin/env python3
"""Scheduled-skew list with routed offsets."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--route-log", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed offsets of every scheduled pin
# The routed stage reports each pin at SS and at FF after extraction. Earlier
# reports in the same log come before extraction, so the last one counts.
line_format = re.compile(r"^scheduled func_(SS|FF)\s+(\S+)\s+offset\s+(-?[0-9.]+) ps, planned\s+([0-9.]+) ps, (pass|MISS)$")
routed = {}
with open(args.route_log) as log:
    for line in log:
        if not line.startswith("scheduled func_"):
            continue
        match = line_format.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"routed schedule: FAIL, unparsed line in {args.route_log}: {line.strip()}")
        corner, pin, offset, _, _ = match.groups()
        routed[(pin, corner)] = float(offset)

# Join them to the plan
with open(args.plan, newline="") as plan_file:
    rows = list(csv.DictReader(plan_file))
missing = [f"{row['instance']}/{row['pin']}" for row in rows
           for corner in ("SS", "FF") if (f"{row['instance']}/{row['pin']}", corner) not in routed]
if missing:
    sys.exit(f"routed schedule: FAIL, {len(missing)} scheduled pin(s) with no routed offset, first {missing[0]}")

with open(args.out, "w", newline="") as out_file:
    writer = csv.writer(out_file)
    writer.writerow(["instance", "pin", "planned_ss_ps", "planned_ff_ps", "routed_ss_ps", "routed_ff_ps", "reason"])
    for row in rows:
        pin = f"{row['instance']}/{row['pin']}"
        writer.writerow([row["instance"], row["pin"], row["planned_ss_ps"], row["planned_ff_ps"],
                         f"{routed[(pin, 'SS')]:.1f}", f"{routed[(pin, 'FF')]:.1f}", row["reason"]])
print(f"routed schedule: {len(rows)} pins written to {args.out}")
