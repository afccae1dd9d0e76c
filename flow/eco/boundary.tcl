# Boundary buffers on the routed top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/eco/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/tree_reports.tcl
set_thread_count $::env(THREADS)

# Read the final top with its extracted parasitics
source $flow_dir/common/kit_corners.tcl
source $flow_dir/top/port_views_corners.tcl
read_db $::env(START_DB)
define_timing_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $flow_dir/common/timing_setup.tcl
read_spef $::env(START_SPEF)
report_corner_timing "before the boundary ECO"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure from a pin to a cell, centre to centre, in um
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc cell_distance {point inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}
}

# Find the pins whose first or last cell stands beyond reach
# An input counts its farthest load, and an output its driver.
set far_pins {}
set near_count 0
set farthest 0.0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![regexp $boundary_pin_pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} { continue }
  set net [$bterm getNet]
  set point [pin_centre $bterm]
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
  }
  if {[llength $cells] == 0} { continue }
  set distance [tcl::mathfunc::max {*}[lmap inst $cells { cell_distance $point $inst }]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $boundary_reach} {
    lappend far_pins [list $bterm $distance]
  } else {
    incr near_count
  }
}
puts [format "boundary: %d pin(s) beyond %.1f um of their first or last cell, the farthest at %.1f um; %d within" \
  [llength $far_pins] $boundary_reach $farthest $near_count]

# Note every cell's master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Take the fill out
remove_fillers
set before [cell_places]
global_route -start_incremental

# Put a buffer at each far pin
# The buffer lands on the pin and the legalizer moves it onto the nearest free
# sites inside the core.
set boundary_buffers {}
foreach row $far_pins {
  lassign $row bterm distance
  lassign [pin_centre $bterm] x y
  set buffer [insert_buffer -buffer_cell $boundary_buffer -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name boundary_buffer -net_name boundary_net]
  if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
  lappend boundary_buffers [list $bterm [$block findInst $buffer_name]]
}

# Find each buffer a place within reach of its pin
# The rows at the die edge are nearly full, and the legalizer's nearest free
# site often lies beyond the reach. Each buffer takes the site nearest its pin
# where it overlaps no clock cell, fixed cell, boundary cell or earlier buffer.
# Other cells that it overlaps are stood aside and legalized again once every
# buffer is placed, while all the rest is held.
set boundary_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp $boundary_pin_pattern [$bterm getName]]} { dict set boundary_nets [[$bterm getNet] getName] 1 }
}
foreach row $boundary_buffers {
  foreach iterm [[lindex $row 1] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set boundary_nets [$net getName] 1 }
  }
}

# Tell a cell that must keep its place
proc stays_in_place {inst boundary_nets} {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[$net getSigType] eq "CLOCK" || [dict exists $boundary_nets [$net getName]]} { return 1 }
  }
  return 0
}

# Note the rows and cells near the die edges
set die [$block getDieArea]
set edge_band [expr {round(($boundary_reach + 2.0) * $dbu)}]
proc near_edge {box die band} {
  expr {[$box xMin] - [$die xMin] < $band || [$die xMax] - [$box xMax] < $band
    || [$box yMin] - [$die yMin] < $band || [$die yMax] - [$box yMax] < $band}
}
set edge_rows {}
set rows_at {}
foreach row [$block getRows] {
  if {[near_edge [$row getBBox] $die $edge_band]} {
    lappend edge_rows $row
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
}

# Sort the cells near the edges into their rows
# Blocks and macros have no rows under them, so only row cells count.
set row_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {![near_edge $box $die $edge_band] || ![dict exists $rows_at [$box yMin]]} { continue }
  set kind [expr {[stays_in_place $inst $boundary_nets] ? "hard" : "soft"}]
  foreach row [dict get $rows_at [$box yMin]] {
    set row_box [$row getBBox]
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} { continue }
    dict lappend row_cells [$row getName] [list [$box xMin] [$box xMax] $kind $inst]
  }
}

# Place one buffer at the best site within reach, or return 0
proc place_near_pin {bterm inst} {
  global block dbu boundary_reach edge_rows row_cells aside
  lassign [pin_centre $bterm] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row $edge_rows {
    set row_box [$row getBBox]
    set dy [expr {abs(([$row_box yMin] + $height / 2.0) / $dbu - $y)}]
    set spare [expr {$boundary_reach - $dy}]
    if {$spare <= 0} { continue }
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max([$row_box xMin], int(ceil((($x - $spare) * $dbu - $width / 2.0 - $origin) / double($site))) * $site + $origin)}]
    set last [expr {min([$row_box xMax] - $width, int(floor((($x + $spare) * $dbu - $width / 2.0 - $origin) / double($site))) * $site + $origin)}]
    set cells [expr {[dict exists $row_cells [$row getName]] ? [dict get $row_cells [$row getName]] : {}}]
    for {set left $first} {$left <= $last} {incr left $site} {
      set score [expr {abs(($left + $width / 2.0) / $dbu - $x) + $dy}]
      if {[llength $best] && [lindex $best 0] <= $score} { continue }
      set blocked 0
      set evicted {}
      foreach cell $cells {
        lassign $cell from to kind other
        if {$to <= $left || $from >= $left + $width} { continue }
        if {$kind eq "hard"} { set blocked 1; break }
        lappend evicted $other
      }
      if {$blocked} { continue }
      set best [list [expr {$score + 0.5 * [llength $evicted]}] $row $left $evicted]
    }
  }
  if {![llength $best]} { return 0 }
  lassign $best score row left evicted
  $inst setOrient [$row getOrient]
  $inst setLocation $left [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  foreach other $evicted { dict set aside [$other getName] $other }
  dict lappend row_cells [$row getName] [list $left [expr {$left + $width}] hard $inst]
  return 1
}

# Place the buffers, farthest pins first
set aside {}
set unplaced 0
foreach row [lsort -real -decreasing -index 1 [lmap row $boundary_buffers {
    list $row [lindex [lsearch -inline -index 0 $far_pins [lindex $row 0]] 1] }]] {
  lassign [lindex $row 0] bterm inst
  if {![place_near_pin $bterm $inst]} {
    puts "boundary: no site within reach of [$bterm getName] for [$inst getName]"
    incr unplaced
  }
}
puts "boundary: [dict size $aside] cell(s) stood aside for the buffers, $unplaced buffer(s) found no site within reach"
if {$unplaced > 0} { error "$unplaced boundary buffer(s) found no site within $boundary_reach um of their pins" }

# Legalize the cells stood aside with everything else held
# A cell stood aside starts on its old place, which a buffer now overlaps.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $aside [$inst getName]] || [$inst isFixed]} { continue }
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach row $held {
  lassign $row inst status
  $inst setPlacementStatus $status
}

# Hold every buffer within reach of its pin
set misses 0
set farthest 0.0
foreach row $boundary_buffers {
  lassign $row bterm inst
  set distance [cell_distance [pin_centre $bterm] $inst]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $boundary_reach} {
    puts [format "boundary: %s stands %.1f um from %s" [$inst getName] $distance [$bterm getName]]
    incr misses
  }
}
puts [format "boundary: %d buffer(s) placed, the farthest %.1f um from its pin" [llength $boundary_buffers] $farthest]
if {$misses > 0} { error "$misses boundary buffer(s) beyond $boundary_reach um of their pins" }

# Unroute the nets of new and moved cells
set moved 0
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "boundary: $moved earlier cell(s) moved, [dict size $touched_nets] net(s) unrouted"
global_route -end_incremental
global_connect

# Count the router's markers
proc check_routes {} {
  drt::check_drc -output_file $::env(OUT_DIR)/7_eco.check.rpt
  set report_file [open $::env(OUT_DIR)/7_eco.check.rpt]
  set ::route_report [read $report_file]
  close $report_file
  return [regexp -all -line {^\s*violation type} $::route_report]
}

# Route the changes
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $::env(OUT_DIR)/7_eco.drc.rpt -verbose 1
set marker_count [check_routes]

# Route the nets at the markers again, at most twice
for {set round 1} {$marker_count > 0 && $round <= 2} {incr round} {
  set marked {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $::route_report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set marked $name $net }
  }
  puts "route: $marker_count marker(s) left, round $round unroutes their [dict size $marked] net(s)"
  global_route -start_incremental
  dict for {name net} $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(OUT_DIR)/7_eco.drc.rpt -verbose 1
  set marker_count [check_routes]
}
puts "route: $marker_count router violation(s) after the boundary ECO, listed in $::env(OUT_DIR)/7_eco.check.rpt"

# Save the stage and time its extracted routes
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT_DIR)/7_eco.odb
write_def $::env(OUT_DIR)/7_eco.def
write_verilog $::env(OUT_DIR)/7_eco.v
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/7_eco.spef
read_spef $::env(OUT_DIR)/7_eco.spef

# Report the stage
report_corner_timing "after the boundary ECO"
set limit_misses [report_limit_violations "after the boundary ECO"]
report_worst_paths $::env(OUT_DIR)/7_eco.paths.rpt 10
report_cell_mix
if {$marker_count > 0 || $limit_misses > 0} {
  puts "eco: FAIL, $marker_count router violation(s), $limit_misses slew or load violation(s)"
  exit 1
}
exit
