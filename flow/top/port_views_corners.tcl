# Port views at the top at both corners

# Read the port's abstract and a view for each corner
# Each corner's scenes take that corner's view beside its cell libraries.
read_lef $::env(PORT_VIEWS)/wmb_port.lef
foreach corner {SS FF} {
  set port_view $::env(PORT_VIEWS)/wmb_port_$corner.lib
  read_liberty $port_view
  lappend corner_libraries($corner) $port_view
}
