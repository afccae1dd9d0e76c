# Layout picture

# Read the abstracts and the placed design
source [file dirname [file normalize [info script]]]/kit_abstracts.tcl
if {[info exists ::env(PORT_LEF)]} {
  read_lef $::env(PORT_LEF)
}
read_def $::env(DEF)

# Draw the placed design with its long side about 640 pixels
set block [ord::get_db_block]
set die [$block getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$long_side / 640.0}] $::env(IMAGE)
puts "picture: $::env(IMAGE)"
