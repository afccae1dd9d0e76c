# Top views for the chip

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(THREADS)

# Read the routed top at one corner
# One session a corner, so that no view takes another corner's delays.
source $flow_dir/common/kit_timing.tcl
source $flow_dir/common/tree_reports.tcl
source $flow_dir/common/clock_schedule.tcl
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
# ports' views. scan_en is freed too, because the ports' chains leave through
# a gate with it and would otherwise have no arcs to scan_out[31:0].
unset_case_analysis [get_ports {scan_mode scan_en scan_clk scan_in*}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# Write the register clock latency of each clock
# A port's registers are clocked at its clock pin's arrival plus the port's own
# latency at this corner, which comes with the port's views. Each clock is
# measured with the muxes held on it, as in the ports' views.
set block [ord::get_db_block]
set port_latency [read_port_latency $::env(PORT_VIEWS)/wmb_port.latency.csv $corner]
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wmb_port"} { lappend ports [$inst getName] }
}
set clock_names {core_clk ring_clk scan_clk}
for {set channel 0} {$channel < 8} {incr channel} { lappend clock_names ch${channel}_clk }
set latency_file [open $::env(OUT_DIR)/wmb_top_$corner.latency w]
foreach clock_name $clock_names {
  set_case_analysis [expr {$clock_name eq "scan_clk"}] [get_ports scan_mode]
  set port_pin [expr {[string match ch*_clk $clock_name] ? "ch_clk" : $clock_name}]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { continue }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  set port_arrivals {}
  foreach port $ports {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $port/$port_pin]]
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend port_arrivals [expr {($early + $late) / 2.0 + [dict get $port_latency $port_pin]}]
    }
  }
  if {[llength $arrivals] + [llength $port_arrivals] == 0} { error "no register arrivals of $clock_name" }
  foreach registers {top ports} values [list $arrivals $port_arrivals] {
    if {[llength $values] == 0} { continue }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $latency_file [format "%s %s %.1f" $clock_name $registers $mean]
    puts [format "views: %s latency %.1f ps at %s over %d %s register group(s)" $clock_name $mean $corner [llength $values] $registers]
    if {$clock_name eq "core_clk" && $registers eq "top"} { set core_mean $mean }
  }
}
close $latency_file

# Write the routed offset of each scheduled pin
set_case_analysis 0 [get_ports scan_mode]
set schedule_file [open $::env(OUT_DIR)/wmb_top_$corner.schedule w]
foreach row [read_scheduled_pins $flow_dir/top/scheduled_skew.csv] {
  set pin_name [lindex $row 0]/[lindex $row 1]
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $pin_name"
  }
  puts $schedule_file [format "%s %.1f" $pin_name [expr {$core_mean - ($early + $late) / 2.0}]]
}
close $schedule_file
puts "views: scheduled offsets at $corner in $::env(OUT_DIR)/wmb_top_$corner.schedule"

unset_case_analysis [get_ports scan_mode]

# Write the timing view
write_timing_model -library_name wmb_top_$corner $::env(OUT_DIR)/wmb_top_$corner.lib
puts "views: $::env(OUT_DIR)/wmb_top_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/wmb_top.lef
  puts "views: $::env(OUT_DIR)/wmb_top.lef"
}
exit
