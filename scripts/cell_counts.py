#!/usr/bin/env python3
"""Cell counts by unit and by layout stage."""

import argparse
import collections
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, help="synthesized netlist that the layout was made from")
parser.add_argument("--units", required=True, help="the same synthesis with every module kept")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--stages", nargs="+", required=True, help="DEF of every stage, in flow order")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out_dir = Path(args.out)
out_dir.mkdir(parents=True, exist_ok=True)


def refuse(text):
    print(f"cell counts: FAIL, {text}", flush=True)
    sys.exit(1)


def report(text):
    print(f"cell counts: {text}", flush=True)


for path in [args.netlist, args.units, *args.lef, *args.stages]:
    if not Path(path).is_file():
        refuse(f"cannot read {path}")

# Read the cell classes
# Sign-off counts placed cells without fill, decap or taps, so only the LEF
# class and the decap name set a cell apart.
cell_class = {}
for lef in args.lef:
    master = None
    with open(lef) as lef_file:
        for line in lef_file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                cell_class[master] = " ".join(word for word in words[1:] if word != ";")
                master = None


def kind_of(master):
    if master not in cell_class:
        refuse(f"{master} has no LEF among {len(args.lef)} files")
    lef_class = cell_class[master]
    if lef_class.startswith("BLOCK"):
        return "block"
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return "tap"
    if lef_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    return "cell"


def plain(name):
    return name.replace("\\", "").strip()


# Read a structural netlist into its modules
instance_line = re.compile(r"^\s+(\S+)\s+(\\\S+\s|\S+)\s*\($")


def read_netlist(path):
    modules = {}
    body = None
    with open(path) as netlist_file:
        for line in netlist_file:
            if line.startswith("module "):
                body = modules.setdefault(re.match(r"module\s+([^\s(]+)", line).group(1), [])
            elif line.startswith("endmodule"):
                body = None
            elif body is not None:
                match = instance_line.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire"):
                    body.append((match.group(1), plain(match.group(2))))
    if args.level not in modules:
        refuse(f"{path} holds no module {args.level}")
    return modules


def mix_of(modules, module, mix):
    for cell_type, _ in modules[module]:
        if cell_type in modules:
            mix_of(modules, cell_type, mix)
        else:
            mix[cell_type] += 1
    return mix


flat = read_netlist(args.netlist)
if len(flat) != 1:
    refuse(f"{args.netlist} holds {len(flat)} modules, not one flat level")
flat_mix = mix_of(flat, args.level, collections.Counter())
synthesized = {name for cell_type, name in flat[args.level] if kind_of(cell_type) in ("cell", "tie")}
report(f"{args.netlist}: {sum(flat_mix.values())} instances, {len(synthesized)} standard cells")

# Sort the synthesized cells into units
# The kept modules may come in variants (name__hash, name$1). Clock and reset
# wrappers are gathered wherever they sit, and any other module counts with
# the unit of the level that holds it.
unit_names = {
    "wmb_ingress_fifo": "ingress FIFO", "wmb_align": "aligner", "wmb_lookup": "lookup",
    "wmb_merge": "merge", "wmb_evict": "eviction", "wmb_port_regs": "registers",
    "wmb_arbiter": "arbiter", "wmb_tracker": "tracker", "wmb_line_buffer": "line buffer",
    "wmb_host_if": "host interface", "wmb_top_regs": "registers", "wmb_ring_node": "ring node",
}
wrappers = {"wmb_clock_gate", "wmb_clock_mux", "wmb_reset_sync", "wmb_sync"}
wrapper_row = "clock and reset wrappers"
own_row = "glue logic"


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


units = read_netlist(args.units)
units_mix = mix_of(units, args.level, collections.Counter())
if units_mix != flat_mix:
    differing = sorted(set(units_mix) ^ set(flat_mix) | {cell for cell in units_mix if units_mix[cell] != flat_mix[cell]})
    refuse(f"{args.units} does not hold the cells of {args.netlist} ({len(differing)} cell types differ, such as "
           f"{differing[0]}: {units_mix[differing[0]]} against {flat_mix[differing[0]]})")

unit_cells = collections.Counter()
unit_flops = collections.Counter()
unit_modules = collections.defaultdict(set)


def sort_cells(module, row):
    for cell_type, _ in units[module]:
        if cell_type in units:
            child = base_name(cell_type)
            child_row = wrapper_row if child in wrappers else row
            if row == own_row and child not in wrappers:
                child_row = unit_names.get(child, child)
            unit_modules[child_row].add(child)
            sort_cells(cell_type, child_row)
        elif kind_of(cell_type) in ("cell", "tie"):
            unit_cells[row] += 1
            if re.match(r"(DFF|SDF)", cell_type):
                unit_flops[row] += 1


unit_modules[own_row].add(args.level)
sort_cells(args.level, own_row)
if len(unit_cells) < 2:
    refuse(f"{args.units} keeps no module below {args.level}")
if sum(unit_cells.values()) != len(synthesized):
    refuse(f"{sum(unit_cells.values())} cells sorted into units, not {len(synthesized)}")
for row, count in unit_cells.most_common():
    report(f"unit {row}: {count} cells, {unit_flops[row]} flip-flops")

# Read the components of each stage
# A cell added by the layout is known by its name, since the flow keeps the
# names of the synthesized cells and gives every new one a name of its kind.
# Hold buffers, clock buffers and port buffers are named by the repair and
# tree commands and by the flow's own scripts, and what else was added is a
# repeater when it is a buffer or an inverter and restructured logic when not.
clock_prefixes = ("clkbuf", "clkload", "clock_delay", "macro_clock", "register_clock", "ring_delay",
                  "mux_clock", "scan_clock")
port_prefixes = ("input", "output", "port_buffer")
causes = ["repeaters", "logic and ties", "hold buffers", "clock tree", "port buffers"]


def cause_of(name, master):
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(clock_prefixes):
        return "clock tree"
    if name.startswith(port_prefixes):
        return "port buffers"
    if kind_of(master) != "tie" and re.match(r"(BUF|HB|INV)", master):
        return "repeaters"
    return "logic and ties"


def read_components(path):
    components = {}
    unplaced = 0
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                break
        else:
            refuse(f"{path} has no components")
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                components[plain(words[1])] = words[2]
                if "PLACED" not in words and "FIXED" not in words:
                    unplaced += 1
    return components, unplaced


stage_rows = []
added_at = {}
previous = None
for path in args.stages:
    stage = Path(path).stem
    components, unplaced = read_components(path)
    kinds = collections.Counter(kind_of(master) for master in components.values())
    counted = {name: master for name, master in components.items() if kind_of(master) in ("cell", "tie")}
    added = collections.Counter()
    removed = resized = 0
    if previous is None:
        # The first stage must hold exactly the synthesized cells
        if set(counted) != synthesized:
            refuse(f"{stage} holds {len(set(counted) - synthesized)} cells that {args.netlist} lacks and lacks "
                   f"{len(synthesized - set(counted))} of its cells")
    else:
        for name, master in counted.items():
            if name not in previous:
                added[cause_of(name, master)] += 1
                added_at[name] = stage
            elif previous[name] != master:
                resized += 1
        removed = sum(1 for name in previous if name not in counted)
    stage_rows.append({"stage": stage, "cells": len(counted), "added": added, "removed": removed,
                       "resized": resized, "taps": kinds["tap"], "fill": kinds["fill"], "decap": kinds["decap"],
                       "blocks": kinds["block"], "unplaced": unplaced})
    report(f"{stage}: {len(counted)} cells ({sum(added.values())} added, {removed} removed, {resized} resized), "
           f"{kinds['tap']} taps, {kinds['fill']} fill, {kinds['decap']} decap, {kinds['block']} blocks, "
           f"{unplaced} unplaced")
    previous = counted
    final_components = components

final = stage_rows[-1]
if final["unplaced"] > 0:
    refuse(f"{final['unplaced']} instances of {final['stage']} are not placed")

# Find where the added buffers sit
# Added buffers and inverters join the nets on either side of them into one
# group. The pins of the level and of its partitions that a group reaches tell
# the interface that it serves, or else a register file that it reaches.
families = [(r"line_data$", "line data"), (r"line_", "line address, mask and handshake"),
            (r"ring_", "register ring"), (r"scan_", "scan chains and scan enable"),
            (r"(d2h|h2d)_", "host interface"), (r"ch\d*_", "channel interface")]
family_rows = [label for _, label in families] + ["register file pins", "logic of the level", "no net"]
added_buffers = {name for name, master in final_components.items()
                 if name not in synthesized and kind_of(master) == "cell" and re.match(r"(BUF|HB|INV)", master)}
block_masters = {name: master for name, master in final_components.items() if kind_of(master) == "block"}
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
buffer_nets = collections.defaultdict(list)
net_pins = {}
with open(args.stages[-1]) as def_file:
    for line in def_file:
        if line.startswith("NETS "):
            break
    else:
        refuse(f"{args.stages[-1]} has no nets")
    net = None
    open_list = False
    for line in def_file:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            net_pins[net] = []
            text = text[len(net) + 2:]
            open_list = True
        elif not open_list or text.startswith(("+", "NEW")):
            open_list = False
            continue
        cut = text.find("+")
        if cut >= 0 or text.endswith(";"):
            open_list = False
        for instance, pin in connection.findall(text if cut < 0 else text[:cut]):
            instance = plain(instance)
            if instance in added_buffers:
                buffer_nets[instance].append(net)
            else:
                net_pins[net].append((instance, plain(pin)))

parent = {}


def root(net):
    parent.setdefault(net, net)
    while parent[net] != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net


for nets in buffer_nets.values():
    for net in nets[1:]:
        parent[root(net)] = root(nets[0])


def family_of(pins):
    names = [re.sub(r"\[.*$", "", pin) for instance, pin in pins
             if instance == "PIN" or block_masters.get(instance, "").startswith("wmb_")]
    for pattern, label in families:
        if any(re.match(pattern, name) for name in names):
            return label
    if any(instance in block_masters and not block_masters[instance].startswith("wmb_") for instance, _ in pins):
        return "register file pins"
    return "logic of the level"


group_pins = collections.defaultdict(list)
for net, pins in net_pins.items():
    if net in parent:
        group_pins[root(net)].extend(pins)
placement = collections.defaultdict(collections.Counter)
repeater_stages = collections.defaultdict(collections.Counter)
for name in added_buffers:
    cause = cause_of(name, final_components[name])
    if cause == "clock tree":
        continue
    family = family_of(group_pins[root(buffer_nets[name][0])]) if buffer_nets[name] else "no net"
    placement[family][cause] += 1
    if cause == "repeaters":
        repeater_stages[family][added_at[name]] += 1

# Write the tables
# Resizing swaps a cell for another size or threshold voltage, so it changes
# no count and is given beside the stages only.
family_rows = [family for family in family_rows if placement[family]]
lines = [f"Cell counts of {args.level}, written by scripts/cell_counts.py from {Path(args.netlist).name}, "
         f"{Path(args.units).name} of the kept-module synthesis and the DEF of each stage.", ""]


def table(title, header, rows):
    lines.extend([f".. list-table:: {title}", "   :header-rows: 1", ""])
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")


total = len(synthesized)
table(f"Cells of {args.level} by unit at synthesis", ["Unit", "Modules", "Cells", "Flip-flops", "Share"],
      [[row, ", ".join(f"``{module}``" for module in sorted(unit_modules[row])), f"{count:,}",
        f"{unit_flops[row]:,}", f"{100.0 * count / total:.1f} %"] for row, count in unit_cells.most_common()]
      + [["total", "", f"{total:,}", f"{sum(unit_flops.values()):,}", "100 %"]])
table(f"Cells of {args.level} added by each layout stage",
      ["Stage", "Cells after it", "Added", "Removed", *[cause.capitalize() for cause in causes], "Resized or swapped",
       "Taps", "Fill and decap"],
      [[row["stage"], f"{row['cells']:,}", f"{sum(row['added'].values()):,}", f"{row['removed']:,}",
        *[f"{row['added'][cause]:,}" for cause in causes], f"{row['resized']:,}", f"{row['taps']:,}",
        f"{row['fill'] + row['decap']:,}"] for row in stage_rows])
origins = collections.Counter("from synthesis" if name in synthesized else cause_of(name, master)
                              for name, master in previous.items())
table(f"Placed cells of {args.level} by origin, at {final['stage']}", ["Origin", "Cells", "Share"],
      [[origin.capitalize(), f"{origins[origin]:,}", f"{100.0 * origins[origin] / final['cells']:.1f} %"]
       for origin in ["from synthesis", *causes]] + [["Total", f"{final['cells']:,}", "100 %"]])
repeater_columns = [row["stage"] for row in stage_rows if any(row["stage"] in repeater_stages[family]
                                                               for family in family_rows)]
columns = [("repeaters", stage) for stage in repeater_columns] + [("hold buffers", None), ("port buffers", None)]


def buffer_count(family, column):
    cause, stage = column
    return repeater_stages[family][stage] if stage else placement[family][cause]


table(f"Buffers of {args.level} outside the clock tree, by the nets they serve, as left at {final['stage']}",
      ["Nets", *[f"Repeaters from {stage}" if stage else cause.capitalize() for cause, stage in columns], "Total"],
      [[family, *[f"{buffer_count(family, column):,}" for column in columns], f"{sum(placement[family].values()):,}"]
       for family in family_rows]
      + [["total", *[f"{sum(buffer_count(family, column) for family in family_rows):,}" for column in columns],
          f"{sum(sum(placement[family].values()) for family in family_rows):,}"]])
steps = [("placed cells, ties in, as sign-off counts them", final["cells"]),
         ("with taps and end caps", final["taps"]), ("with fill", final["fill"]), ("with decap", final["decap"]),
         ("with macros and partitions, every instance", final["blocks"])]
running = 0
instance_rows = []
for label, count in steps:
    running += count
    instance_rows.append([label, f"{running:,}", f"{count:,}"])
table(f"Instances of {args.level} at {final['stage']}", ["Counted", "Instances", "Added by this row"], instance_rows)
(out_dir / "cell_counts.rst").write_text("\n".join(lines))
report(f"PASS, {total} cells at synthesis, {final['cells']} placed at {final['stage']}, "
       f"tables in {out_dir / 'cell_counts.rst'}")
