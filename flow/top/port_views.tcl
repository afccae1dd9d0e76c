# Port views at the top

# Read the placed port's abstract and its view at the session's corner
read_lef $::env(PORT_VIEWS)/wmb_port.lef
read_liberty $::env(PORT_VIEWS)/wmb_port_$corner.lib
