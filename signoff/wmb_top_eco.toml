include = ["signoff/wmb_top.limits.toml", "signoff/wmb_top.power.toml", "signoff/wmb_top.common.toml"]
design = "design.json"
patience = 4

# The top level, named as the limits name it
# Its figures are recorded as the top's, because this is the top that is
# handed off.
name = "wmb_top"

# Boundary ECO on the routed top
[files]
synth = "build/wmb_top/synth.v"
def = "build/wmb_top_eco/8_final.def"
gds = "build/wmb_top_eco/8_final.gds"

[frozen]
start = "build/wmb_top/8_final.def"
keep = ["pins", "outline", "clock_tree", "logic"]
reason = "the ECO only adds a buffer at each host and ring pin whose first or last cell stood beyond reach, and stands aside the cells that held the sites next to the pins"

# Generated views
[[rebuilt]]
committed = "views/wmb_top/*.csv"
built = "build/handoff/wmb_top/*.csv"

[[rebuilt]]
committed = "views/wmb_top/wmb_top.lef"
built = "build/handoff/wmb_top/wmb_top.lef"
