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
# Parasitics of an earlier route must not outlive it.
file delete -force $::env(OUT_DIR)/7_route.spef
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $::env(OUT_DIR)/7_route.drc.rpt -verbose 1

# Count the router's violations
proc count_violations {path} {
  drt::check_drc -output_file $path
  set report_file [open $path]
  set report [read $report_file]
  close $report_file
  set boxes {}
  foreach {line x1 y1 x2 y2} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  return [list [regexp -all -line {^\s*violation type} $report] [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $report] $boxes]
}

# Name the nets that reach a cell near any of the boxes, in um
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$cell xMax] < ($x1 - $margin) * $dbu || [$cell xMin] > ($x2 + $margin) * $dbu} { continue }
      if {[$cell yMax] < ($y1 - $margin) * $dbu || [$cell yMin] > ($y2 + $margin) * $dbu} { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
      }
      break
    }
  }
  return $nets
}
lassign [count_violations $::env(OUT_DIR)/7_route.check.rpt] marker_count sources boxes
puts "route: $marker_count router violation(s), listed in $::env(OUT_DIR)/7_route.check.rpt"

# Route the nets in violations again
# Unrouted, they get a fresh search from their guides around the spot where the
# first route left shorts or spacing faults. Two rounds take the nets in the
# violations alone. Where a crowded spot keeps them, two more rounds take every
# net of the cells within a few um of each violation as well, so that the
# router can lay the whole spot out anew.
set block [ord::get_db_block]
for {set round 1} {$round <= 4 && $marker_count > 0} {incr round} {
  set nets {}
  if {$round > 2} { set nets [nets_near $boxes [expr {2.0 * ($round - 2)}]] }
  foreach {line names} $sources {
    foreach source $names {
      if {![regexp {^net:(.+)$} $source -> name]} { continue }
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(OUT_DIR)/7_route.drc.rpt -verbose 1
  lassign [count_violations $::env(OUT_DIR)/7_route.check.rpt] marker_count sources boxes
  puts "route: $marker_count router violation(s) after routing [dict size $nets] net(s) again"
}

# Save the stage
# The database is written before extraction, which drops the router's patches.
write_db $::env(OUT_DIR)/7_route.odb
write_def $::env(OUT_DIR)/7_route.def
write_verilog $::env(OUT_DIR)/7_route.v

# Time the extracted routes
# One set of extraction rules serves both corners. Shorts stop the extraction,
# so a route that keeps violations leaves its timing to the ECO stage.
if {$marker_count > 0} {
  puts "route: $marker_count router violation(s) left to the ECO stage, no extraction"
  exit
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/7_route.spef
read_spef $::env(OUT_DIR)/7_route.spef
report_tree_figures core_clk
set offset_misses [report_scheduled_offsets $scheduled_pins core_clk $schedule_tolerance]
report_corner_timing "routed"
report_limit_violations "routed"
report_worst_paths $::env(OUT_DIR)/7_route.paths.rpt 10
report_cell_mix

# Leave the last violations to the ECO stage
# The ECO's own routing mends router violations in the changed regions, and it
# refuses any violation and any scheduled pin off its plan that are left.
puts "route: $marker_count router violation(s) and $offset_misses scheduled pin(s) off plan left to the ECO stage"
exit
