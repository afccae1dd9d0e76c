# Top global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/tree_reports.tcl
set_thread_count $::env(THREADS)

# Read the tree in both modes at both corners
source $flow_dir/common/kit_corners.tcl
source $flow_dir/top/port_views_corners.tcl
read_db $::env(OUT_DIR)/5_cts.odb
define_timing_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $flow_dir/common/timing_setup.tcl
set scheduled_pins [read_scheduled_pins $flow_dir/top/scheduled_skew.csv]

# Route on the top's layers
# Over the ports only M7 is free, and part of M2 and M3 is held back for the
# way into the cells' pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT_DIR)/6_global_route.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing "global route"

# Repair slew and load on the routes
# The case analysis on the scan enables is lifted for this repair, because the
# repair passes by constant nets, and scan_en switches in shift mode. scan_clk
# stays held, and its distribution has been held since the tree, because it was
# built as a clock and a repair for data strings slow buffers along it.
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
repair_design -slew_margin 10 -cap_margin 10
read_mode_constraints {func shift}

# Repair setup and hold on the routes
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/6_global_route.congestion.rpt
check_placement -verbose
global_connect
check_supplies

# Report the stage
estimate_parasitics -global_routing
report_tree_figures core_clk
report_scheduled_offsets $scheduled_pins core_clk $schedule_tolerance
report_corner_timing "after repair"
report_limit_violations "after repair"
report_worst_paths $::env(OUT_DIR)/6_global_route.paths.rpt 10
report_cell_mix
report_utilization_figures

# Save the stage
write_db $::env(OUT_DIR)/6_global_route.odb
write_def $::env(OUT_DIR)/6_global_route.def
write_verilog $::env(OUT_DIR)/6_global_route.v
exit
