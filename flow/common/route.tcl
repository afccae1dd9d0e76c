# Detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(FLOW_LEVEL)
source $flow_dir/$level/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/tree_reports.tcl
set_thread_count $::env(THREADS)

# Read the global routes in both modes at both corners
source $flow_dir/common/kit_corners.tcl
if {$level eq "top"} { source $flow_dir/top/port_views_corners.tcl }
read_db $::env(OUT_DIR)/6_global_route.odb
define_timing_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $flow_dir/common/timing_setup.tcl
set scheduled_pins [read_scheduled_pins $flow_dir/$level/scheduled_skew.csv]

# Route in detail
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $::env(OUT_DIR)/7_route.drc.rpt -verbose 1

# Count the router's violations
drt::check_drc -output_file $::env(OUT_DIR)/7_route.check.rpt
set report_file [open $::env(OUT_DIR)/7_route.check.rpt]
set marker_count [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file
puts "route: $marker_count router violation(s), listed in $::env(OUT_DIR)/7_route.check.rpt"

# Save the stage
# The database is written before extraction, which drops the router's patches.
write_db $::env(OUT_DIR)/7_route.odb
write_def $::env(OUT_DIR)/7_route.def
write_verilog $::env(OUT_DIR)/7_route.v

# Time the extracted routes
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/7_route.spef
read_spef $::env(OUT_DIR)/7_route.spef
report_tree_figures core_clk
set offset_misses [report_scheduled_offsets $scheduled_pins core_clk $schedule_tolerance]
report_corner_timing "routed"
report_limit_violations "routed"
report_worst_paths $::env(OUT_DIR)/7_route.paths.rpt 10
report_cell_mix

# Refuse router violations and scheduled pins off their plan
if {$marker_count > 0 || $offset_misses > 0} {
  puts "route: FAIL, $marker_count router violation(s), $offset_misses scheduled pin(s) off plan"
  exit 1
}
exit
