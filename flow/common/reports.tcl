# Placement reports

# Print setup slack in one line
proc report_placed_timing {label} {
  puts [format "timing %s: WNS %.1f ps, TNS %.1f ps, %d setup endpoint(s) failing" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
}

# List the worst paths
# Stages count the cell outputs along the path, the measure that the RTL is
# pipelined against.
proc report_worst_paths {path count} {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $path
  puts "worst paths: slack ps, stages, startpoint -> endpoint"
  foreach timing_path [lrange [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
    set stages 0
    foreach point [get_property $timing_path points] {
      set pin [get_property $point pin]
      set on_cell [expr {[string first / [get_full_name $pin]] >= 0}]
      if {$on_cell && [get_property $pin direction] eq "output"} { incr stages }
    }
    puts [format "  %8.1f %3d  %s -> %s" [get_property $timing_path slack] $stages \
      [get_full_name [get_property $timing_path startpoint]] [get_full_name [get_property $timing_path endpoint]]]
  }
  puts "worst paths: full reports in $path"
}

# Report area and utilization of the core
proc report_utilization_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  puts [format "area: %d cells of %.1f um2 (taps in), macros %.1f um2, core %.1f um2, utilization %.2f %%" \
    $cell_count $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
