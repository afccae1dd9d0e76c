# Port views for the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(THREADS)

# Read the placed port at one corner
source $flow_dir/common/kit_timing.tcl
read_db $::env(OUT_DIR)/4_place.odb

# Drop the driving cells from the constraints
# write_timing_model would count the clock port's driver into every arc, which
# hides about 25 ps of hold at the top.
set source_file [open $::env(SDC)]
set view_sdc $::env(OUT_DIR)/views_$corner.sdc
set view_file [open $view_sdc w]
foreach line [split [read $source_file] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $view_file $line }
}
close $source_file
close $view_file
read_sdc $view_sdc
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name wmb_port_$corner $::env(OUT_DIR)/wmb_port_$corner.lib
puts "views: $::env(OUT_DIR)/wmb_port_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/wmb_port.lef
  puts "views: $::env(OUT_DIR)/wmb_port.lef"
}
exit
