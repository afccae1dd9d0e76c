# Port utilization check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Measure one stage
# Utilization counts standard cells, taps and macros against the core, as
# the floorplan sizes it. Fillers are left out. The share of the core beside
# the macros that the cells and taps take is given too.
proc measure_use {stage masters core_area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach master $masters {
    if {[$master isFiller]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0 || $core_area <= $macro_area} { refuse "no cells or no free core at the $stage stage" }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  figure [format "%s: %d cells and taps of %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f %%, cells and taps over the core less macros %.2f %%" \
    $stage $cells $cell_area $macro_area $core_area $utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  return $utilization
}

# Read the final layout
require_files [list $::env(DB) $::env(FLOORPLAN_DEF)]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set final_use [measure_use final [lmap inst [$block getInsts] { $inst getMaster }] $core_area]

# Read the floorplan's components
# A session holds one design, so the floorplan is taken from its DEF. It is
# read after the scan swap, so that every flip-flop has the size it is placed
# with, and it must share the final die, whose core it then takes.
set def_file [open $::env(FLOORPLAN_DEF)]
set def_text [read $def_file]
close $def_file
set die [$block getDieArea]
if {![regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def_text -> x0 y0 x1 y1] ||
    [list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  refuse "the floorplan's die differs from the final one"
}
if {![regexp {\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS\n} $def_text -> listed components]} {
  refuse "no components in $::env(FLOORPLAN_DEF)"
}
set masters {}
foreach {line master_name} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { refuse "the floorplan names the unknown cell $master_name" }
  lappend masters $master
}
if {[llength $masters] != $listed} { refuse "[llength $masters] of $listed floorplan components read" }
set floorplan_use [measure_use floorplan $masters $core_area]

# Hold the floorplan to its utilization
# Placement, the tree and repair add cells later, so the final stage has no limit here.
set utilization_limit [bar utilization]
if {$floorplan_use > $utilization_limit} {
  miss [format "floorplan utilization %.2f %% over %s %%" $floorplan_use $utilization_limit]
}
give_verdict [format "floorplan utilization %.2f %% (at most %s %%), %.2f %% at the final stage" \
  $floorplan_use $utilization_limit $final_use]
