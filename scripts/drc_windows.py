#!/usr/bin/env python3
"""Count the distinct DRC windows of several sign-off runs."""

import argparse
import collections
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders, each with drc/window*.gds")
parser.add_argument("--total", type=int, required=True, help="windows on the die")
parser.add_argument("--grid", type=float, default=0.5, help="rounding of a layer's extent in um")
args = parser.parse_args()


def fail(message):
    sys.exit(f"drc windows: FAIL, {message}")


# Fingerprint a window
# Shapes that cross a window are kept whole, so a window's layout is not a
# clean box. Each layer's shape count and extent together tell the windows
# apart, and the same window drawn by two seeds gives the same fingerprint.
def window_fingerprint(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    layers = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        extent = tuple(round(value / args.grid) * args.grid for value in (box.left, box.bottom, box.right, box.top))
        layers.append((str(layout.get_info(layer)), region.count(), extent))
    if not layers:
        fail(f"{path} holds no shapes")
    return tuple(sorted(layers))


# Collect each run's windows
seen = set()
for run in args.runs:
    paths = sorted((run / "drc").glob("window*.gds"))
    if not paths:
        fail(f"no window layouts in {run / 'drc'}")
    boxes = {window_fingerprint(path) for path in paths}
    if len(boxes) != len(paths):
        fail(f"{run} has {len(paths)} windows but {len(boxes)} distinct fingerprints")
    new = len(boxes - seen)
    seen |= boxes
    print(f"drc windows: {run} checked {len(boxes)} windows, {new} not seen before")

if len(seen) > args.total:
    fail(f"{len(seen)} distinct windows, more than the die's {args.total}")
print(f"drc windows: {len(seen)} of {args.total} distinct windows checked ({100.0 * len(seen) / args.total:.1f} %)")
