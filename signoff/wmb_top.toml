include = ["signoff/wmb_top.limits.toml", "signoff/wmb_top.power.toml", "signoff/wmb_top.common.toml"]
design = "design.json"
patience = 4

# The routed top before the boundary ECO
# It is the start of the boundary ECO and is not handed off, so the committed
# views are compared in wmb_top_eco.toml.
[files]
synth = "build/wmb_top/synth.v"
def = "build/wmb_top/8_final.def"
gds = "build/wmb_top/8_final.gds"
