# Port views at the top

# Read the placed port's abstract and its view at the session's corner
read_lef $::env(OUT_DIR)/../wmb_port/wmb_port.lef
read_liberty $::env(OUT_DIR)/../wmb_port/wmb_port_$corner.lib
