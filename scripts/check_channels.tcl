# Top channel check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read the placed top
require_files [list $::env(DB)]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the port partitions
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wmb_port"} { continue }
  if {![$inst isPlaced]} { refuse "[$inst getName] is not placed" }
  set box [$inst getBBox]
  lappend ports [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $ports] != 8} { refuse "[llength $ports] port partitions found, not 8" }

# Sort the ports into rows
# Ports whose outlines share a height stand in one row.
set rows {}
foreach port [lsort -integer -index 2 $ports] {
  set joined 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set first [lindex $row 0]
    if {[lindex $port 2] < [lindex $first 4] && [lindex $first 2] < [lindex $port 4]} {
      lset rows $index [linsert $row end $port]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend rows [list $port] }
}

# Measure the channels between neighbours
set channel_limit [bar channel]
set widest 0.0
set channels 0
foreach row $rows {
  set row [lsort -integer -index 1 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}]]
    set east [lindex $row $index]
    set width [expr {([lindex $east 1] - [lindex $west 3]) / $dbu}]
    figure [format "channel %s to %s: %.2f um" [lindex $west 0] [lindex $east 0] $width]
    if {$width < 0} { miss [format "%s overlaps %s by %.2f um" [lindex $west 0] [lindex $east 0] [expr {-$width}]] }
    if {$width > $channel_limit} { miss [format "channel %s to %s %.2f um wide, over %s um" [lindex $west 0] [lindex $east 0] $width $channel_limit] }
    set widest [expr {max($widest, $width)}]
    incr channels
  }
}
if {$channels == 0} { refuse "no two ports stand side by side" }
give_verdict [format "%d channels in %d rows, widest %.2f um (at most %s um)" $channels [llength $rows] $widest $channel_limit]
