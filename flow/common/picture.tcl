# Layout picture

# Read the abstracts and the placed design
source [file dirname [file normalize [info script]]]/kit_abstracts.tcl
if {[info exists ::env(PORT_LEF)]} {
  read_lef $::env(PORT_LEF)
}
read_def $::env(DEF)

# Leave out the layers named in HIDDEN_LAYERS
# The top's M8 and M9 mesh covers the whole die, so its floorplan is drawn
# without the upper layers.
set options {}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  foreach layer $::env(HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
  }
}

# Draw the design with its long side about 640 pixels
set block [ord::get_db_block]
set die [$block getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$long_side / 640.0}] {*}$options $::env(IMAGE)
puts "picture: $::env(IMAGE)"
