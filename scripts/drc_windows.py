#!/usr/bin/env python3
"""Map the DRC windows that sign-off runs have drawn."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders, each with drc/window*.gds")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the level's final DEF, for its die")
parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
parser.add_argument("--block", help="master of hardened blocks whose windows are counted apart")
parser.add_argument("--block-lef", type=Path, help="the blocks' LEF, for their size")
parser.add_argument("--start-def", type=Path, help="the DEF before an ECO, to find its changed cells")
args = parser.parse_args()


def fail(message):
    sys.exit(f"drc windows: FAIL, {message}")


# Read the die and the placed components of a DEF
def read_def(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or components")
    scale = float(units.group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?:.*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orient)
    if not components:
        fail(f"{path} places no component")
    return [int(value) / scale for value in die.groups()], components


die, components = read_def(args.def_file)
width, height = die[2] - die[0], die[3] - die[1]
columns, rows = math.ceil(width / args.window), math.ceil(height / args.window)
step_x, step_y = width / columns, height / rows


# Place a window on the die's grid
# Shapes that cross a window are kept whole, so the window is found from its
# small shapes (vias and pins), whose spread, without the outer percent on
# each side, is the window and its margin.
def window_tile(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < 0.3 and box.height() < 0.3:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    if len(xs) < 100:
        fail(f"{path} holds {len(xs)} small shapes, too few to place it")
    xs.sort()
    ys.sort()
    trim = len(xs) // 100
    centre_x = (xs[trim] + xs[-1 - trim]) / 2 - die[0]
    centre_y = (ys[trim] + ys[-1 - trim]) / 2 - die[1]
    return round(centre_x / step_x - 0.5), round(centre_y / step_y - 0.5)


# Collect each run's windows
drawn = set()
for run in args.runs:
    paths = sorted((run / "drc").glob("window*.gds"))
    if not paths:
        fail(f"no window layouts in {run / 'drc'}")
    tiles = {window_tile(path) for path in paths}
    if len(tiles) != len(paths):
        fail(f"{run} has {len(paths)} windows on {len(tiles)} places")
    new = tiles - drawn
    drawn |= tiles
    print(f"drc windows: {run}: {len(paths)} windows, {len(new)} not drawn before, {len(drawn)} distinct so far")
total = columns * rows
print(f"drc windows: {len(drawn)} of {total} windows drawn ({100.0 * len(drawn) / total:.1f} %), "
      f"a grid of {columns} by {rows} windows of {step_x:.2f} by {step_y:.2f} um")


# Name the block that covers a window's centre
def block_at(tile):
    x = die[0] + (tile[0] + 0.5) * step_x
    y = die[1] + (tile[1] + 0.5) * step_y
    for name, (master, left, bottom, orient, size) in blocks.items():
        if left <= x <= left + size[0] and bottom <= y <= bottom + size[1]:
            return name
    return None


blocks = {}
if args.block:
    if not args.block_lef or not args.block_lef.is_file():
        fail("--block needs a readable --block-lef")
    size = re.search(rf"MACRO {re.escape(args.block)}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", args.block_lef.read_text(), re.S)
    if not size:
        fail(f"{args.block_lef} gives no size of {args.block}")
    block_size = (float(size.group(1)), float(size.group(2)))
    for name, (master, x, y, orient) in components.items():
        if master == args.block:
            turned = orient in ("E", "W", "FE", "FW")
            blocks[name] = (master, x, y, orient, block_size[::-1] if turned else block_size)
    if not blocks:
        fail(f"{args.def_file} places no {args.block}")

# Map the grid, north row first
print("drc windows: map, '#' drawn, '.' not drawn, 'o' not drawn over a block")
for row in range(rows - 1, -1, -1):
    line = ""
    for column in range(columns):
        tile = (column, row)
        line += "#" if tile in drawn else ("o" if blocks and block_at(tile) else ".")
    print(f"  {row:3d} {line}")

# Count the windows not drawn, over the blocks and elsewhere
if blocks:
    undrawn = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn]
    over = [tile for tile in undrawn if block_at(tile)]
    print(f"drc windows: {len(undrawn)} not drawn, {len(over)} of them over {args.block} blocks, {len(undrawn) - len(over)} elsewhere")

# Find the windows of the cells that an ECO added or moved
if args.start_def:
    start_die, start = read_def(args.start_def)
    # Fill is placed anew after any change, so only the other cells count
    changed = [name for name, place in components.items()
               if start.get(name) != place and not place[0].startswith("FILLER")]
    changed_tiles = {}
    for name in changed:
        master, x, y, orient = components[name]
        tile = (int((x - die[0]) // step_x), int((y - die[1]) // step_y))
        changed_tiles.setdefault(tile, []).append(name)
    missing = {tile: names for tile, names in changed_tiles.items() if tile not in drawn}
    print(f"drc windows: {len(changed)} cells added or moved by the ECO in {len(changed_tiles)} windows, "
          f"{len(changed_tiles) - len(missing)} of them drawn, {len(missing)} not drawn "
          f"({sum(len(names) for names in missing.values())} cells)")
    for tile, names in sorted(missing.items()):
        print(f"  not drawn: window {tile} with {len(names)} changed cell(s), such as {names[0]}")
