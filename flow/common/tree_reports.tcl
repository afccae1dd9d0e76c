# Clock tree and repair reports

# Read the scheduled clock pins
# Each row gives an instance, its clock pin, the planned offsets ahead of the
# register mean at SS and FF in ps, and the reason, which alone may be quoted.
proc read_scheduled_pins {path} {
  set schedule_file [open $path]
  set rows {}
  gets $schedule_file
  while {[gets $schedule_file line] >= 0} {
    if {[string trim $line] eq ""} { continue }
    if {![regexp {^([^,]+),([^,]+),([0-9.]+),([0-9.]+),"?([^"]*)"?$} $line -> instance pin planned_ss planned_ff reason]} {
      error "unreadable row in $path: $line"
    }
    lappend rows [list $instance $pin $planned_ss $planned_ff $reason]
  }
  close $schedule_file
  return $rows
}

# Give the middle of the early and late clock arrival at a pin
proc clock_arrival_at {pin_name clock_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock_name at $pin_name in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# List the register clock arrivals of a clock at one corner
# Macros and clock gates are no registers here, as for the port budgets.
proc register_arrivals {clock_name scene} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { continue }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} { error "no register arrivals of $clock_name at $scene" }
  return $arrivals
}

# Compare each scheduled pin with its plan
# A pin further than the tolerance from its planned offset is counted as a miss.
proc report_scheduled_offsets {rows clock_name tolerance} {
  set misses 0
  foreach scene {func_SS func_FF} column {2 3} {
    set arrivals [register_arrivals $clock_name $scene]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach row $rows {
      set pin_name [lindex $row 0]/[lindex $row 1]
      set offset [expr {$mean - [clock_arrival_at $pin_name $clock_name $scene]}]
      set planned [lindex $row $column]
      set state pass
      if {abs($offset - $planned) > $tolerance || $offset > 150.0 || $offset < 0.0} {
        set state MISS
        incr misses
      }
      puts [format "scheduled %-7s %-28s offset %6.1f ps, planned %5.1f ps, %s" $scene $pin_name $offset $planned $state]
    }
  }
  puts "scheduled offsets: $misses pin(s) outside $tolerance ps of plan or over 150 ps"
  return $misses
}

# Report the register insertion delay and spread of a clock at each corner
proc report_tree_figures {clock_name} {
  foreach scene {func_SS func_FF} {
    set arrivals [register_arrivals $clock_name $scene]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "tree %s %s: %d registers, insertion %.1f to %.1f ps, spread %.1f ps" \
      $clock_name $scene [llength $arrivals] $low $high [expr {$high - $low}]]
  }
}

# Report setup at SS and hold in both modes
proc report_corner_timing {label} {
  puts [format "timing %s: setup at SS WNS %.1f ps, TNS %.1f ps; hold at FF WNS %.1f ps, at SS %.1f ps; shift hold at FF %.1f ps, at SS %.1f ps; %d setup and %d hold endpoint(s) failing" \
    $label [sta::worst_slack -max -scene func_SS] [sta::total_negative_slack -max -scene func_SS] \
    [sta::worst_slack -min -scene func_FF] [sta::worst_slack -min -scene func_SS] \
    [sta::worst_slack -min -scene shift_FF] [sta::worst_slack -min -scene shift_SS] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Report slew and load limits
proc report_limit_violations {label} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "limits %s: %d slew, %d capacitance violation(s)" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $count
}

# Report hold-buffer area and the SLVT share
# Hold buffers are those that hold repair names after itself.
proc report_cell_mix {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  }
  puts [format "cells: %d cells of %.1f um2, hold buffers %.1f um2 (%.2f %%), SLVT %.2f %% of cells" \
    $cells $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $slvt_cells / $cells}]]
}
