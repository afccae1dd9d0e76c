# Top views for the chip

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(THREADS)

# Read the routed top at one corner
# One session a corner, so that no view takes another corner's delays.
source $flow_dir/common/kit_timing.tcl
source $flow_dir/top/port_views.tcl
read_db $::env(OUT_DIR)/8_final.odb
read_spef $::env(OUT_DIR)/7_eco.spef

# Drop the driving cells from the constraints
set source_file [open $::env(SDC)]
set view_sdc $::env(OUT_DIR)/views_$corner.sdc
set view_file [open $view_sdc w]
foreach line [split [read $source_file] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $view_file $line }
}
close $source_file
close $view_file
read_sdc $view_sdc

# Give the view the arcs of both modes
# The scan pins are freed and scan_clk joins the functional clocks, as in the
# ports' views.
unset_case_analysis [get_ports {scan_mode scan_clk scan_in*}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name wmb_top_$corner $::env(OUT_DIR)/wmb_top_$corner.lib
puts "views: $::env(OUT_DIR)/wmb_top_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/wmb_top.lef
  puts "views: $::env(OUT_DIR)/wmb_top.lef"
}
exit
