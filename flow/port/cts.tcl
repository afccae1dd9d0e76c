# Port clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/port/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/tree_reports.tcl
set_thread_count $::env(THREADS)

# Read the placement at both corners
source $flow_dir/common/kit_corners.tcl
read_db $::env(OUT_DIR)/4_place.odb
define_timing_scenes {func}
read_mode_constraints {func}
source $flow_dir/common/timing_setup.tcl
set block [ord::get_db_block]

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs
detailed_placement

# Take the macro clock pins off the clock net
# The tree builder would put the macros on a tree of their own and balance it
# against the registers. They are hung early on the register tree below instead.
set scheduled_pins [read_scheduled_pins $flow_dir/port/scheduled_skew.csv]
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_clock_pins 2 }
}
if {[llength $scheduled_pins] != $macro_clock_pins} {
  error "scheduled_skew.csv lists [llength $scheduled_pins] pins for $macro_clock_pins macro clock pins"
}
foreach row $scheduled_pins {
  lassign $row instance_name pin_name
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} { error "no instance $instance_name" }
  [$inst findITerm $pin_name] disconnect
}
puts "tree: [llength $scheduled_pins] macro clock pins taken off the clock net"

# Build the register trees
# TREE_OPTIONS carries the options of the installed tree builder, which the
# tool settings give. Without them it delayed the channel tree to 275 ps and
# copied the clock muxes and gates.
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -apply_ndr root_only {*}$::env(TREE_OPTIONS)
set_propagated_clock [all_clocks]

# Find the root net of the core tree
set mux_net [[[$block findInst u_core_clock_mux.u_select] findITerm Y] getNet]
set root_buffers {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend root_buffers [$iterm getInst] }
}
if {[llength $root_buffers] != 1} { error "core clock mux drives [llength $root_buffers] cells, expected the root buffer alone" }
set root_net [[[lindex $root_buffers 0] findITerm Y] getNet]

# Delay the register branches by one buffer
# The macros then hang on the root net ahead of it, each behind a buffer of
# its own, so they are clocked by the difference early. A BUFx6f here against
# BUFx12f at the macros gave offsets of 74 to 82 ps at SS and 35 to 45 ps at
# FF after routing.
lassign [[lindex $root_buffers 0] getLocation] root_x root_y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $register_delay_buffer -net [$root_net getName] \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
  -buffer_name register_clock -net_name register_clock
set root_net [[[lindex $root_buffers 0] findITerm Y] getNet]

# Hang each macro on the root net behind its own buffer
puts "tree: macro clocks hang on [$root_net getName]"
set macro_names [lsort -unique [lmap row $scheduled_pins { lindex $row 0 }]]
foreach instance_name $macro_names {
  set inst [$block findInst $instance_name]
  set load_pins {}
  foreach pin_name {rclk wclk} {
    [$inst findITerm $pin_name] connect $root_net
    lappend load_pins [get_pins $instance_name/$pin_name]
  }
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock
}
detailed_placement

# Delay the ring tree to the core tree's insertion
# In shift mode scan_clk runs through both trees, and a ring tree about 120 ps
# ahead of the core tree broke the port's skew limit there. The ring's own
# ports and crossings count from its registers, so the delay costs nothing
# in functional mode.
estimate_parasitics -placement
set core_arrivals [register_arrivals core_clk func_SS]
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set ring_root {}
foreach iterm [[[[$block findInst u_ring_clock_mux.u_select] findITerm Y] getNet] getITerms] {
  if {![$iterm isOutputSignal]} { lappend ring_root [$iterm getInst] }
}
if {[llength $ring_root] != 1} { error "ring clock mux drives [llength $ring_root] cells, expected the root buffer alone" }
lassign [$ring_root getLocation] ring_x ring_y
set ring_delay_buffers 0
while 1 {
  set ring_arrivals [register_arrivals ring_clk func_SS]
  set ring_mean [expr {[tcl::mathop::+ {*}$ring_arrivals] / [llength $ring_arrivals]}]
  if {$core_mean - $ring_mean <= $ring_balance_tolerance} { break }
  if {$ring_delay_buffers >= 12} { error "ring tree still [expr {$core_mean - $ring_mean}] ps ahead after 12 buffers" }
  insert_buffer -buffer_cell $ring_delay_buffer -net [[[$ring_root findITerm Y] getNet] getName] \
    -location [list [expr {double($ring_x) / $dbu}] [expr {double($ring_y) / $dbu}]] \
    -buffer_name ring_delay -net_name ring_delay
  incr ring_delay_buffers
  estimate_parasitics -placement
}
puts [format "tree: ring tree delayed by %d buffer(s), now %.1f ps ahead of the core mean at SS" \
  $ring_delay_buffers [expr {$core_mean - $ring_mean}]]
detailed_placement

# Time the tree as built in both modes
# The shift mode joins only now. With it the tree builder delayed the channel
# tree by about 100 ps to spare shift hold, which the channel inputs' hold
# then paid for. The functional SDC is read again, so that the port budgets
# count from the registers' mean arrival on the built tree.
define_timing_scenes {shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
estimate_parasitics -placement
report_tree_figures core_clk
report_tree_figures ch_clk
report_tree_figures ring_clk
report_scheduled_offsets $scheduled_pins core_clk $schedule_tolerance
report_corner_timing "after the tree"

# Repair setup at SS and hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

# Report the stage
estimate_parasitics -placement
report_tree_figures core_clk
report_scheduled_offsets $scheduled_pins core_clk $schedule_tolerance
report_corner_timing "after repair"
report_worst_paths $::env(OUT_DIR)/5_cts.paths.rpt 10
report_cell_mix
report_utilization_figures

# Save the stage
write_db $::env(OUT_DIR)/5_cts.odb
write_def $::env(OUT_DIR)/5_cts.def
write_verilog $::env(OUT_DIR)/5_cts.v
exit
