# GDS merge of a routed block

import re
import sys

import pya

# Read the routed DEF with the kit's layer map
# The LEF files are named here in full, because the technology file names
# them relative to the DEF's own folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Replace the abstracts by the cells' own layouts
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, options)
    print(f"gds: merged {path}")

# Drop library cells that the block does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() not in used:
        cell.prune_cell()

# Refuse placed cells without a layout
# Only cells named by the allowed pattern may keep their abstract alone.
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        masters |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
allowed = re.compile(allow_empty)
placed = {layout.cell(index).name for index in top.called_cells()} & masters
missing = sorted(name for name in placed - drawn if not allowed.fullmatch(name))
if missing:
    print(f"gds: FAIL, {len(missing)} placed cell(s) without a layout: {' '.join(missing[:10])}")
    sys.exit(1)
abstract = sorted(name for name in placed - drawn)
print(f"gds: {len(placed)} cell masters placed, kept as abstracts: {' '.join(abstract)}")

# Write the merged layout
# Without time stamps, so that the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}")
