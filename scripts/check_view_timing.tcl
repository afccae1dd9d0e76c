# View timing check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]
source $flow_dir/common/kit_timing.tcl
set side $::env(SIDE)

# Read the block flat, or as its view under a wrapper
if {$side eq "flat"} {
  read_flat_netlists
  define_corner_scenes $corner
  read_parasitics
  check_annotation
} else {
  require_files [list $::env(VIEW) $::env(VIEW_LEF) $::env(WRAPPER)]
  read_liberty $::env(VIEW)
  source $flow_dir/common/kit_abstracts.tcl
  read_lef $::env(VIEW_LEF)
  read_verilog $::env(WRAPPER)
  if {[catch {link_design $::env(DESIGN)} message]} { refuse "the wrapper does not link as $::env(DESIGN): $message" }
  define_corner_scenes $corner
  figure "[file tail $::env(VIEW)] read under $::env(DESIGN) at $corner"
}
read_tree_constraints

# Refuse a timer that does not switch modes
# A mode that can't be selected takes the other mode's constraints, and its
# ports would then show no paths on either side.
foreach mode {func shift} {
  set_mode $mode
  if {[sta::cmd_mode_name] ne $mode} { refuse "the timer stays in mode [sta::cmd_mode_name] when $mode is selected" }
}
set_mode func

# Sort a port into its interface group
proc port_group {name direction} {
  set way [dict get {input inputs output outputs} $direction]
  switch -regexp -matchvar match -- $name {
    {^(core|ring|scan|ch[0-7])_clk$} { return clocks }
    {_rst_n$} { return resets }
    {^scan_} { return "scan $way" }
    {^(ch[0-7])_} { return "[lindex $match 1] $way" }
    {^ring_} { return "ring $way" }
    {^(d2h|h2d)_} { return "host $way" }
  }
  refuse "port $name belongs to no interface group"
}

# Time scan pins in shift mode and the rest in func mode
proc port_mode {name} {
  return [expr {[string match scan_* $name] ? "shift" : "func"}]
}

# Find the worst path of one kind from or to a port
# An input ends no path and an output starts none, so each port is searched
# from one side only. The result is {slack far_end}, or empty without a path.
proc worst_port_path {port direction scene delay} {
  set end [dict get {input -from output -to} $direction]
  set paths [find_timing_paths $end $port -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { refuse "unreadable slack '$slack' at [get_full_name $port]" }
    set far [get_property $path [dict get {input endpoint output startpoint} $direction]]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $far]] }
  }
  return $worst
}

# Measure every port of the block into a table
# The worst path of each group is kept in group_worst.
set columns {port direction group mode setup setup_far hold hold_far}
proc measure_ports {table} {
  global corner columns group_worst
  array unset group_worst
  set out [open $table w]
  puts $out [join $columns \t]
  set count 0
  foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} { refuse "port $name has direction $direction" }
    set group [port_group $name $direction]
    set mode [port_mode $name]
    set row [list $name $direction $group $mode]
    foreach delay {max min} check {setup hold} {
      set worst [worst_port_path $port $direction ${mode}_$corner $delay]
      if {$worst eq ""} {
        lappend row - -
        continue
      }
      lassign $worst slack far
      lappend row [format %.2f $slack] $far
      if {![info exists group_worst($group,$check)] || $slack < [lindex $group_worst($group,$check) 0]} {
        set group_worst($group,$check) [list $slack $name $direction ${mode}_$corner $delay]
      }
    }
    puts $out [join $row \t]
    incr count
  }
  close $out
  return $count
}

if {$side eq "flat"} {
  # Measure with the reconvergence credit, for reference only
  set port_count [measure_ports $::env(CREDIT_PORTS_OUT)]
  figure "$port_count ports measured at $corner with the clock reconvergence credit, in $::env(CREDIT_PORTS_OUT)"

  # Turn the reconvergence credit off for the judged figures
  # A budget's reference register and the boundary register share the block's
  # tree, and the flat session credits that common path. A register outside
  # the block shares no clock path with the block below its pin, so the chip
  # never takes that credit and the view, which can't carry it, leaves it out.
  if {[catch {set ::sta_crpr_enabled 0; sta::crpr_enabled} enabled] || $enabled} {
    refuse "clock reconvergence pessimism removal can't be turned off in this timer"
  }
  figure "clock reconvergence pessimism removal off (sta_crpr_enabled [sta::crpr_enabled])"
}

# Measure the judged figures
set port_count [measure_ports $::env(PORTS_OUT)]
figure "$port_count ports measured at $corner on the $side side, in $::env(PORTS_OUT)"

# Report the worst path of every group
set paths_out $::env(PATHS_OUT)
close [open $paths_out w]
foreach key [lsort -dictionary [array names group_worst]] {
  lassign $group_worst($key) slack name direction scene delay
  set end [dict get {input -from output -to} $direction]
  report_checks $end [get_ports $name] -path_delay $delay -scenes $scene -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 2 >> $paths_out
}
figure "worst path of every group in $paths_out"

if {$side eq "flat"} {
  give_verdict "flat slacks of $port_count ports at $corner, with and without the reconvergence credit"
}

# Read the flat side's figures
proc read_ports {path} {
  require_files [list $path]
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne [join $::columns \t]} { refuse "$path does not begin with the columns of a port table" }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $::columns]} { refuse "unreadable line in $path: $line" }
    foreach column {setup hold} index {4 6} {
      set value [lindex $fields $index]
      if {$value ne "-" && ![string is double -strict $value]} { refuse "unreadable $column slack in $path: $line" }
    }
    dict set rows [lindex $fields 0] $fields
  }
  if {[dict size $rows] == 0} { refuse "$path holds no port" }
  return $rows
}
set rows(flat) [read_ports $::env(FLAT_PORTS)]
set rows(credit) [read_ports $::env(FLAT_CREDIT_PORTS)]
set rows(view) [read_ports $::env(PORTS_OUT)]
figure "flat figures from $::env(FLAT_PORTS), with the credit from $::env(FLAT_CREDIT_PORTS)"

# Refuse ports that one side lacks
foreach {side_rows other label} [list $rows(flat) $rows(view) "the view" $rows(view) $rows(flat) "the flat netlist"] {
  set missing [lmap name [dict keys $side_rows] { if {[dict exists $other $name]} continue; set name }]
  if {[llength $missing] > 0} { miss "[llength $missing] port(s) missing from $label, first [lindex $missing 0]" }
}
if {[lsort [dict keys $rows(credit)]] ne [lsort [dict keys $rows(flat)]]} { refuse "the flat tables with and without the credit list other ports" }

# Order the groups
set tolerance [bar view_timing]
set group_order {"host inputs" "host outputs"}
foreach channel {0 1 2 3 4 5 6 7} {
  lappend group_order "ch$channel inputs" "ch$channel outputs"
}
lappend group_order "ring inputs" "ring outputs" "scan inputs" "scan outputs" resets clocks
dict for {name fields} $rows(flat) {
  dict lappend group_ports [lindex $fields 2] $name
}
foreach group [dict keys $group_ports] {
  if {$group ni $group_order} { refuse "$::env(FLAT_PORTS) names the unknown group $group" }
}
set group_order [lmap group $group_order { if {![dict exists $group_ports $group]} continue; set group }]

# Print a slack, or a dash without a path
proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Write the table as the groups are compared
set table_out [open $::env(TABLE_OUT) w]
set line_format "%-13s %5s %-5s | %9s %9s %9s %7s | %9s %9s %9s %7s | %s"
set heading [format $line_format group ports mode "setup flat" credit view diff "hold flat" credit view diff result]
puts $table_out "Worst slack in ps at the ports of wmb_top, flat netlist against the view, at $corner"
puts $table_out "Flat: $::env(FLAT_PORTS), without clock reconvergence credit"
puts $table_out "Credit: $::env(FLAT_CREDIT_PORTS), with it, for reference"
puts $table_out "View: $::env(VIEW)"
puts $table_out "Tolerance: $tolerance ps on each group's worst setup and hold, flat against view"
puts $table_out ""
puts $table_out $heading
figure $heading
set table_misses {}
foreach group $group_order {
  set names [dict get $group_ports $group]
  set modes [lsort -unique [lmap name $names { lindex [dict get $rows(flat) $name] 3 }]]
  set row [list $group [llength $names] [expr {[llength $modes] == 1 ? $modes : "both"}]]
  set group_misses {}
  foreach check {setup hold} index {4 6} {
    set lowest(flat) ""
    set lowest(credit) ""
    set lowest(view) ""
    set one_sided {}
    foreach name $names {
      if {![dict exists $rows(view) $name]} { continue }
      foreach which {flat credit view} {
        set port_slack($which) [lindex [dict get $rows($which) $name] $index]
        if {$port_slack($which) ne "-" && ($lowest($which) eq "" || $port_slack($which) < $lowest($which))} { set lowest($which) $port_slack($which) }
      }
      if {($port_slack(flat) eq "-") != ($port_slack(view) eq "-")} {
        lappend one_sided "$name ([expr {$port_slack(flat) eq "-" ? "view" : "flat"}] only)"
      }
    }
    set difference ""
    if {$lowest(flat) ne "" && $lowest(view) ne ""} { set difference [expr {$lowest(view) - $lowest(flat)}] }
    lappend row [slack_text $lowest(flat)] [slack_text $lowest(credit)] [slack_text $lowest(view)] \
      [expr {$difference eq "" ? "-" : [format %+.1f $difference]}]
    if {[llength $one_sided] > 0} {
      lappend group_misses "$check paths on one side only at [llength $one_sided] port(s), first [lindex $one_sided 0]"
    }
    if {$difference ne "" && abs($difference) > $tolerance} {
      lappend group_misses [format "%s differs by %.1f ps, over %s ps" $check $difference $tolerance]
    }
  }
  set line [format $line_format {*}$row [expr {[llength $group_misses] ? "FAIL" : "pass"}]]
  puts $table_out $line
  figure $line
  foreach text $group_misses {
    miss "$group $text"
    lappend table_misses "$group $text"
  }
}
puts $table_out ""
foreach text $table_misses {
  puts $table_out "miss: $text"
}
close $table_out
figure "table in $::env(TABLE_OUT)"
give_verdict "[llength $group_order] groups within $tolerance ps of flat timing at $corner"
