#!/usr/bin/env python3
"""Worst path of each group in a sign-off run's timing reports."""
import argparse
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (.+)$", re.M)


def read_paths(report):
    """Return (group, slack in ps, start, end) for every path of one report."""
    text = report.read_text()
    starts = [match.start() for match in PATH_START.finditer(text)]
    paths = []
    for index, start in enumerate(starts):
        block = text[start:starts[index + 1] if index + 1 < len(starts) else len(text)]
        startpoint = re.sub(r" \(.*\)$", "", re.match(r"Startpoint: (.+)", block).group(1).strip())
        endpoint = re.search(r"^Endpoint: (.+)$", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (endpoint and group and slack):
            sys.exit(f"worst paths: FAIL, a path in {report} has no endpoint, group or slack line")
        endpoint = re.sub(r" \(.*\)$", "", endpoint.group(1).strip())
        paths.append((group.group(1).strip(), float(slack.group(1)) * 1000.0, startpoint, endpoint))
    if not paths:
        sys.exit(f"worst paths: FAIL, {report} holds no path")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's folder, such as build/signoff/wmb_port")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    # Read each mode, corner and check
    timing = args.run / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"worst paths: FAIL, {timing} holds no mode")
    print(f"{'mode':6} {'corner':6} {'check':6} {'group':12} {'slack ps':>9}  start -> end")
    for mode in modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst paths: FAIL, {report} is missing")
                worst = {}
                for group, slack, startpoint, endpoint in read_paths(report):
                    if group not in worst or slack < worst[group][0]:
                        worst[group] = (slack, startpoint, endpoint)
                for group, (slack, startpoint, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
                    print(f"{mode:6} {corner:6} {check:6} {group:12} {slack:9.1f}  {startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()
