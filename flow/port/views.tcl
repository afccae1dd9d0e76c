# Port views for the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(THREADS)

# Read the port at one corner
# One session a corner, so that no view takes another corner's delays. The
# routed port gives the hand-off views. A placed port serves for an early
# look at the top's constraints, with estimated wires.
source $flow_dir/common/kit_timing.tcl
source $flow_dir/common/tree_reports.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(OUT_DIR)/$stage.odb
if {$stage eq "8_final"} {
  read_spef $::env(OUT_DIR)/7_route.spef
} else {
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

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

# Give the view the arcs of both modes
# The top reads one view a corner in both of its modes, so scan_clk joins the
# functional clocks and the clock muxes are left free. The top holds the
# clocks of the other mode low, which silences that mode's arcs there.
unset_case_analysis [get_ports scan_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# Write the register clock latency of each clock
# The top balances its own registers against the ports' registers with these
# means, which count from the port's clock pins. Each clock is measured with
# the muxes held on it, because scan_mode's input delay would otherwise reach
# the registers through the muxes as data.
set latency_file [open $::env(OUT_DIR)/wmb_port_$corner.latency w]
foreach clock_name {core_clk ch_clk ring_clk scan_clk} select {0 0 0 1} {
  set_case_analysis $select [get_ports scan_mode]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { continue }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} { error "no register arrivals of $clock_name" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $latency_file [format "%s port %.1f" $clock_name $mean]
  puts [format "views: %s register latency %.1f ps at %s over %d registers" $clock_name $mean $corner [llength $arrivals]]
  if {$clock_name eq "core_clk"} { set core_mean $mean }
}
close $latency_file

# Write the routed offset of each scheduled pin
# The offset counts ahead of the core_clk register mean, as the plan does.
set_case_analysis 0 [get_ports scan_mode]
set schedule_file [open $::env(OUT_DIR)/wmb_port_$corner.schedule w]
foreach row [read_scheduled_pins $flow_dir/port/scheduled_skew.csv] {
  set pin_name [lindex $row 0]/[lindex $row 1]
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $pin_name"
  }
  puts $schedule_file [format "%s %.1f" $pin_name [expr {$core_mean - ($early + $late) / 2.0}]]
}
close $schedule_file
puts "views: scheduled offsets at $corner in $::env(OUT_DIR)/wmb_port_$corner.schedule"

unset_case_analysis [get_ports scan_mode]

# Write the timing view
write_timing_model -library_name wmb_port_$corner $::env(OUT_DIR)/wmb_port_$corner.lib
puts "views: $::env(OUT_DIR)/wmb_port_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/wmb_port.lef
  puts "views: $::env(OUT_DIR)/wmb_port.lef"
}
exit
