include = ["signoff/wmb_top.limits.toml", "signoff/wmb_top.power.toml", "signoff/wmb_top.common.toml"]
design = "design.json"
patience = 4

# Release 1.0's top
# It is the start of the boundary ECO and is no longer handed off, so the
# committed views are compared in wmb_top_eco.toml.
[files]
synth = "build/wmb_top/synth.v"
def = "build/wmb_top/8_final.def"
gds = "build/wmb_top/8_final.gds"
