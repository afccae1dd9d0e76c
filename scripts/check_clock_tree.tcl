# Clock tree check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read the design at SS and FF in both modes
source $flow_dir/common/kit_corners.tcl
if {[info exists ::env(NETLISTS)]} {
  read_flat_netlists
} else {
  read_level_database {SS FF}
}
define_timing_scenes {func shift}
read_parasitics
check_annotation
read_tree_constraints
set skew_limit [bar skew]
set insertion_limit [bar insertion]

# Count a clock's registers at this level
# Partitions and macros have clock pins but are no registers here, as in the
# arrivals that the flow reports.
proc level_registers {clock} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { incr count }
  }
  return $count
}

# Measure every clock of both modes
# Skew is the spread of one clock's arrivals over its registers, which bounds
# the skew of every path between them. Macros are no registers here, so the
# scheduled pins stay out of it.
set measured 0
set worst_skew 0.0
set worst_insertion 0.0
foreach mode {func shift} {
  set_mode $mode
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {[level_registers $clock] == 0} {
      figure "$clock in $mode mode clocks no register here"
      continue
    }
    foreach corner {SS FF} {
      set arrivals [register_arrivals $clock ${mode}_$corner]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set skew [expr {$high - $low}]
      figure [format "%s %s_%s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
        $clock $mode $corner [llength $arrivals] $low $high $skew]
      if {$skew > $skew_limit} {
        miss [format "%s %s_%s skew %.1f ps over %s ps" $clock $mode $corner $skew $skew_limit]
      }
      if {$high > $insertion_limit} {
        miss [format "%s %s_%s insertion %.1f ps over %s ps" $clock $mode $corner $high $insertion_limit]
      }
      set worst_skew [expr {max($worst_skew, $skew)}]
      set worst_insertion [expr {max($worst_insertion, $high)}]
      incr measured
    }
  }
}
if {$measured == 0} { refuse "no clock reaches a register" }
set summary [format "skew %.1f ps (limit %s), insertion %.1f ps (limit %s)" \
  $worst_skew $skew_limit $worst_insertion $insertion_limit]

# Leave the offsets to the levels
# Each level's schedule counts from its own register mean, which the flat
# design does not have.
if {$scope eq "hierarchy"} {
  figure "scheduled offsets are checked at each level"
  give_verdict $summary
}

# Match the schedule with the macros
# Every clock pin of a macro must be listed, or it would be left out of the
# skew and the offsets alike.
require_files [list $::env(SCHEDULE)]
set rows [read_scheduled_pins $::env(SCHEDULE)]
set_mode func
set listed {}
foreach row $rows {
  set pin_name [lindex $row 0]/[lindex $row 1]
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0 || ![get_property $pin is_clock]} { refuse "$::env(SCHEDULE) lists $pin_name, which is no clock pin" }
  if {$pin_name in $listed} { refuse "$::env(SCHEDULE) lists $pin_name twice" }
  lappend listed $pin_name
}
set unlisted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "wmb_port"} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock] && [get_full_name $pin] ni $listed} {
      figure "[get_full_name $pin] is a macro clock pin missing from the schedule"
      incr unlisted
    }
  }
}
if {$unlisted > 0} { refuse "$unlisted macro clock pin(s) missing from $::env(SCHEDULE)" }

# Compare each scheduled pin with its plan
set offset_tolerance [bar offset_tolerance]
utl::teeStringBegin
set offset_misses [report_scheduled_offsets $rows core_clk $offset_tolerance]
set offset_report [utl::teeStringEnd]
foreach scene {func_SS func_FF} {
  set offsets [regexp -all -inline -line "^scheduled $scene +\\S+ +offset +(-?\[0-9.\]+) ps" $offset_report]
  set offsets [lmap {line value} $offsets { set value }]
  if {[llength $offsets] != [llength $rows]} { refuse "the offset report gives [llength $offsets] of [llength $rows] pins at $scene" }
  figure [format "scheduled pins at %s: %d, offsets %.1f to %.1f ps" $scene [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
if {$offset_misses > 0} {
  miss "$offset_misses scheduled pin offset(s) more than $offset_tolerance ps off plan or over 150 ps"
}
give_verdict "$summary, [llength $rows] scheduled pins within $offset_tolerance ps of plan"
