include = ["signoff/wmb_top.limits.toml", "signoff/wmb_top.power.toml", "signoff/wmb_top.common.toml"]
design = "design.json"
patience = 4

# The top level, named as the limits name it
# Its figures are recorded as the top's, so that the record holds the ECO to
# release 1.0's within the record's 2 %.
name = "wmb_top"

# Boundary ECO on release 1.0's top
[files]
synth = "build/wmb_top/synth.v"
def = "build/wmb_top_eco/8_final.def"
gds = "build/wmb_top_eco/8_final.gds"

[frozen]
start = "build/wmb_top/8_final.def"
keep = ["pins", "outline", "clock_tree", "logic"]
reason = "the ECO only adds a buffer at each host and ring pin whose first or last cell stood beyond reach, and stands aside the cells that held the sites next to the pins"

# Targets of the ECO
# Setup and hold at sign-off no worse than release 1.0's, whose slack run read
# 0.073444 and 0.010052 ns.
[[goal]]
figure = "setup_slack_ns"
min = 0.073444

[[goal]]
figure = "hold_slack_ns"
min = 0.010052

# Generated views
[[rebuilt]]
committed = "views/wmb_top/*.csv"
built = "build/handoff/wmb_top/*.csv"

[[rebuilt]]
committed = "views/wmb_top/wmb_top.lef"
built = "build/handoff/wmb_top/wmb_top.lef"
