#!/usr/bin/env python3
"""Wrapper netlist around a level's timing view."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
BUS_TYPE = re.compile(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', re.M | re.S)
GROUP = re.compile(r'^    (bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', re.M)
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;', re.M)
BUS_KIND = re.compile(r'^\s*bus_type\s*:\s*"?(\w+)"?\s*;', re.M)


def fail(text):
    sys.exit(f"wrapper: FAIL, {text}")


def bus_ranges(text):
    # Read the bit range of every bus type
    ranges = {}
    for name, body in BUS_TYPE.findall(text):
        fields = dict(re.findall(r"(\w+)\s*:\s*(\w+)\s*;", body))
        if "bit_from" not in fields or "bit_to" not in fields:
            fail(f"bus type {name} has no bit range")
        ranges[name] = (int(fields["bit_from"]), int(fields["bit_to"]))
    return ranges


def cell_ports(text, cell):
    # Find the cell's own pins and buses, one level below the cell group
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    found = [index for index, (_, name) in enumerate(starts) if name == cell]
    if len(found) != 1:
        fail(f"the view holds {len(found)} cells named {cell}")
    begin = starts[found[0]][0]
    end = starts[found[0] + 1][0] if found[0] + 1 < len(starts) else len(text)
    body = text[begin:end]
    groups = list(GROUP.finditer(body))
    ports = []
    for index, match in enumerate(groups):
        kind, name = match.groups()
        stop = groups[index + 1].start() if index + 1 < len(groups) else len(body)
        inside = body[match.end():stop]
        direction = DIRECTION.search(inside)
        if not direction or direction.group(1) not in ("input", "output"):
            fail(f"{kind} {name} has no input or output direction")
        if kind == "bus":
            bus_kind = BUS_KIND.search(inside)
            if not bus_kind:
                fail(f"bus {name} has no bus type")
            ports.append((direction.group(1), name, bus_kind.group(1)))
        elif "[" not in name:
            ports.append((direction.group(1), name, None))
    return ports


def write_wrapper(path, cell, module, instance, ports, ranges):
    names = [name for _, name, _ in ports]
    lines = [f"// Written by scripts/write_view_wrapper.py from the timing view of {cell}",
             f"module {module} ({', '.join(names)});"]
    for direction, name, bus_kind in ports:
        width = ""
        if bus_kind:
            if bus_kind not in ranges:
                fail(f"bus {name} takes the undefined type {bus_kind}")
            width = "[{}:{}] ".format(*ranges[bus_kind])
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} {instance} (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cell", default="wmb_top")
    parser.add_argument("--module", default="wmb_top_chip")
    parser.add_argument("--instance", default="u_top")
    arguments = parser.parse_args()

    if not arguments.liberty.is_file():
        fail(f"cannot read {arguments.liberty}")
    text = arguments.liberty.read_text()
    ports = cell_ports(text, arguments.cell)
    if not ports:
        fail(f"{arguments.cell} has no pins in {arguments.liberty}")
    ranges = bus_ranges(text)
    arguments.netlist.parent.mkdir(parents=True, exist_ok=True)
    write_wrapper(arguments.netlist, arguments.cell, arguments.module, arguments.instance, ports, ranges)
    bits = sum(abs(ranges[kind][0] - ranges[kind][1]) + 1 if kind else 1 for _, _, kind in ports)
    print(f"wrapper: {arguments.module} holds {arguments.cell} as {arguments.instance}, "
          f"{len(ports)} ports of {bits} bits, in {arguments.netlist}")


if __name__ == "__main__":
    main()
