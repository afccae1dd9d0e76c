# Top clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/tree_reports.tcl
source $flow_dir/common/clock_schedule.tcl
set_thread_count $::env(THREADS)

# Read the placement at both corners
source $flow_dir/common/kit_corners.tcl
source $flow_dir/top/port_views_corners.tcl
read_db $::env(OUT_DIR)/4_place.odb
define_timing_scenes {func}
read_mode_constraints {func}
source $flow_dir/common/timing_setup.tcl
set block [ord::get_db_block]

# Buffer the ports
buffer_ports -inputs -outputs
detailed_placement

# Take the line buffer's clock pins off the clock net
set scheduled_pins [read_scheduled_pins $flow_dir/top/scheduled_skew.csv]
take_scheduled_pins_off $scheduled_pins

# Build the trees
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -apply_ndr root_only {*}$::env(TREE_OPTIONS)
set_propagated_clock [all_clocks]

# Move each top clock mux up to the first buffer of its root net
# The ports' clock pins are the other sinks of the core and ring root nets, and
# the tree builder balanced the muxes with the farthest port. Taken off their
# leaf, they meet the ports' registers once the ports are delayed below. The
# branch buffers left without a load go.
set dbu [$block getDbUnitsPerMicron]
foreach mux {u_core_clock_mux.u_select u_ring_clock_mux.u_select} clock_port {core_clk ring_clk} {
  set iterm [[$block findInst $mux] findITerm A1]
  set leaf_net [$iterm getNet]
  $iterm disconnect
  while {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
    set driver [[$leaf_net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { break }
    set upper_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
    set leaf_net $upper_net
  }
  set root_net [[$block findBTerm $clock_port] getNet]
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      set root_net [[[$load getInst] findITerm Y] getNet]
      break
    }
  }
  $iterm connect $root_net
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $scan_branch_buffer -load_pins [get_pins $mux/A1] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name mux_clock -net_name mux_clock
  puts "tree: $mux moved to [$root_net getName]"
}

# Delay the ring tree to the core tree
# The ring node's few registers sit behind a short tree, which would lead the
# core registers in shift mode. The ring's ports and crossings count from its
# own registers, so the delay costs nothing in functional mode.
delay_tree_to u_ring_clock_mux.u_select ring_clk core_clk func_SS $ring_delay_buffer $balance_tolerance

# Hang the line buffer early on the core tree
hang_scheduled_macros $scheduled_pins u_core_clock_mux.u_select $register_delay_buffer $macro_clock_buffer

# Distribute scan_clk
# The functional SDC holds scan_clk low, so the tree builder leaves its net
# alone. A root buffer at the pin drives one buffer ahead of each port and one
# ahead of the top's two clock muxes, and shift mode balances them below.
set scan_pin [$block findBTerm scan_clk]
set scan_box [$scan_pin getBBox]
insert_buffer -buffer_cell $scan_root_buffer -net [[$scan_pin getNet] getName] \
  -location [list [expr {[$scan_box xMax] / double($dbu)}] [expr {[$scan_box yMin] / double($dbu)}]] \
  -buffer_name scan_clock_root -net_name scan_clock_root
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wmb_port"} { lappend ports [$inst getName] }
}
set ports [lsort -dictionary $ports]
foreach port $ports {
  delay_clock_pin $port/scan_clk $scan_branch_buffer
}
lassign [[[$block findInst u_core_clock_mux.u_select] findITerm B1] getAvgXY] found x y
insert_buffer -buffer_cell $scan_branch_buffer \
  -load_pins [get_pins {u_core_clock_mux.u_select/B1 u_ring_clock_mux.u_select/B1}] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name scan_clock_muxes -net_name scan_clock_muxes
set mux_branch [[[[$block findInst u_core_clock_mux.u_select] findITerm B1] getNet] getFirstOutput]
set mux_branch_pin [[$mux_branch getInst] getName]/A
detailed_placement

# Repeat the long scan_clk wires
# The branches run up to 400 um across the die from the west pin. The muxes
# are held on their functional inputs meanwhile, so that the repair stops at
# them and leaves the built trees alone. The repeaters are then made strong
# buffers, so that scan_clk reaches the top's muxes near the functional clocks.
define_timing_scenes {shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
set_mode shift
set_case_analysis 0 [get_pins {u_core_clock_mux.u_select/B2 u_ring_clock_mux.u_select/B2}]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $scan_wire_length
unset_case_analysis [get_pins {u_core_clock_mux.u_select/B2 u_ring_clock_mux.u_select/B2}]
set_mode func
strengthen_repeaters scan_clk wire* $scan_repeater_buffer
detailed_placement

# Balance the ports against the top's registers
# The ports' clock pins hang on the root nets ahead of the top's clock muxes,
# so they are delayed until their registers meet the top's. Each port's own
# register latency comes with its views.
set port_latency [read_port_latency $::env(PORT_VIEWS)/wmb_port.latency.csv SS]
balance_port_clocks core_clk func_SS [lmap port $ports { string cat $port /core_clk }] \
  u_core_clock_mux.u_select/A1 [dict get $port_latency core_clk] $clock_delay_buffer $balance_tolerance
balance_port_clocks ring_clk func_SS [lmap port $ports { string cat $port /ring_clk }] \
  u_ring_clock_mux.u_select/A1 [dict get $port_latency ring_clk] $clock_delay_buffer $balance_tolerance
balance_port_clocks scan_clk shift_SS [lmap port $ports { string cat $port /scan_clk }] \
  $mux_branch_pin [dict get $port_latency scan_clk] $clock_delay_buffer $balance_tolerance
hold_distribution scan_clk

# Delay the line buffer back to its plan
# The top's register tree is deeper than the port's, so each macro branch takes
# delay buffers of its own until its offset at SS is near the planned one.
settle_scheduled_offsets $scheduled_pins core_clk func_SS 2 $clock_delay_buffer $schedule_tolerance
detailed_placement

# Time the tree as built in both modes
estimate_parasitics -placement
report_tree_figures core_clk
report_tree_figures ring_clk
report_scheduled_offsets $scheduled_pins core_clk $schedule_tolerance
report_limit_violations "after the tree"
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
