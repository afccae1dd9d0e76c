# Hand-off constraints check

set key "handoff sdc"
set side $::env(SIDE)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance 1.0
set label "$level $mode $corner"

proc say {text} {
  puts "$::key: $text"
}

proc refuse {text} {
  puts "$::key: FAIL, $::label $::side, $text"
  exit 1
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} { refuse "cannot read $path" }
  }
}

# Keep the hand-off side away from the sign-off install
# The hand-off constraints must read where only the block's own views exist.
if {$side eq "handoff" && [file exists /opt/signoff/sdc.tcl]} {
  refuse "the sign-off install is visible to the hand-off session"
}
if {$side ni {handoff working}} { refuse "unknown side $side" }

# Read the corner's libraries, the netlist and the parasitics
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib
if {$::env(PORT_VIEWS) ne ""} {
  lappend libraries $::env(PORT_VIEWS)/wmb_port_$corner.lib
}
require_files [concat $libraries [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]]
foreach library $libraries {
  read_liberty $library
}

# Read the abstracts on the working side
# Sign-off's budget script tells the macros, which it leaves out of the mean,
# by their abstracts. Without them the timing views of the ports and register
# files would count as registers and move the mean by up to 1.2 ps.
if {$side eq "working"} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
  set abstracts [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L SL R} {
    lappend abstracts $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend abstracts $kit_dir/lef/fakeregfile_64x64.lef $kit_dir/lef/fakeregfile_32x46.lef
  if {$::env(PORT_VIEWS) ne ""} { lappend abstracts $::env(PORT_VIEWS)/wmb_port.lef }
  require_files $abstracts
  foreach abstract $abstracts {
    read_lef $abstract
  }
}
read_verilog $::env(NETLIST)
if {[catch {link_design $level} message]} { refuse "the netlist does not link as $level: $message" }
read_spef $::env(SPEF)
say "$label $side: [file tail $::env(NETLIST)] and [file tail $::env(SPEF)] read"

# Time the design before the constraints
# The libraries' notes while the graph is built must not count against the
# constraints.
sta::worst_slack -max

# Read the constraints
# The working side counts from the built tree, as sign-off does. On the
# hand-off side every line printed while the file is read fails the check.
if {$side eq "working"} { set ::clock_tree_built 1 }
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set sdc_log [sta::redirect_string_end]
if {$failed} { refuse "[file tail $::env(SDC)] does not read: $message" }
if {$side eq "handoff"} {
  set faults [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
  if {[llength $faults] > 0} { refuse "[llength $faults] warning(s) while reading [file tail $::env(SDC)], first: [lindex $faults 0]" }
  say "$label $side: [file tail $::env(SDC)] read without warnings"
}
set_propagated_clock [all_clocks]

# Time the whole design once
# A search that starts from a pin of an untimed graph does not return in this
# timer, and the port slacks below need the full graph anyway.
sta::worst_slack -max
sta::worst_slack -min

# Name the reference register of each clock
set timed_sdc [file rootname $::env(TABLE_OUT)].sdc
write_sdc $timed_sdc
set file [open $timed_sdc]
set references {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  } elseif {[string match *-reference_pin* $line]} {
    refuse "unreadable delay with a reference pin in $timed_sdc: $line"
  }
}
close $file
dict for {clock pins} $references {
  set arrivals {}
  foreach pin [dict keys $pins] {
    with_output_to_variable text [list report_arrival -digits 2 [get_pins $pin]]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { lappend arrivals "$early to $late ps" }
  }
  set mean [expr {$side eq "working" ? [format ", mean %.2f ps" [mean_clock_arrival $clock]] : ""}]
  say "$label $side: $clock budgets count from [join [dict keys $pins] {, }], clock at [join $arrivals {, }]$mean"
}

# Sort a port into its interface group
proc port_group {name direction} {
  set way [dict get {input inputs output outputs} $direction]
  switch -regexp -matchvar match -- $name {
    {^(core|ring|scan|ch[0-7]?)_clk$} { return clocks }
    {_rst_n$} { return resets }
    {^scan_} { return "scan $way" }
    {^(ch[0-7]?)_} { return "[lindex $match 1] $way" }
    {^ring_} { return "ring $way" }
    {^line_} { return "line $way" }
    {^(d2h|h2d)_} { return "host $way" }
  }
  refuse "port $name belongs to no interface group"
}

proc slack_text {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} { return - }
  return [format %.2f $value]
}

# Note the ports that start or end no path
# A port held by case analysis, or one whose net reaches no cell, has only an
# arrival, and the timer gives the negative of that arrival as its slack.
set idle_ports {}
set top_pins [[sta::top_instance] pin_iterator]
while {[$top_pins has_next]} {
  set pin [$top_pins next]
  set name [get_full_name $pin]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set idle_ports $name held; continue }
  if {[sta::pin_direction $pin] ne "input"} { continue }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {![$edges has_next]} { dict set idle_ports $name unconnected }
  $edges finish
}
$top_pins finish

# Measure every port
# An input's slack is that of the worst path it starts and an output's that
# of the worst path it ends. An idle port counts as a dash.
set columns {port direction group setup hold}
set out [open $::env(TABLE_OUT) w]
puts $out [join $columns \t]
set count 0
foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction ni {input output}} { refuse "port $name has direction $direction" }
  if {[dict exists $idle_ports $name]} {
    set slacks {- -}
  } else {
    set slacks [list [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  puts $out [join [list $name $direction [port_group $name $direction] {*}$slacks] \t]
  incr count
}
say "$label $side: [dict size $idle_ports] idle port(s), held by case analysis or unconnected, counted as dashes"
close $out
say "$label $side: $count ports measured, in $::env(TABLE_OUT)"

# Read a table of port slacks
# The result maps each group to {setup hold}, the worst of its ports or a dash.
proc read_groups {path} {
  require_files [list $path]
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne [join $::columns \t]} { refuse "$path does not begin with the columns of a port table" }
  set groups {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $::columns]} { refuse "unreadable line in $path: $line" }
    lassign $fields name direction group setup hold
    if {![dict exists $groups $group]} { dict set groups $group {- -} }
    set worst [dict get $groups $group]
    foreach index {0 1} value [list $setup $hold] {
      if {$value eq "-"} { continue }
      if {![string is double -strict $value]} { refuse "unreadable slack in $path: $line" }
      if {[lindex $worst $index] eq "-" || $value < [lindex $worst $index]} { lset worst $index $value }
    }
    dict set groups $group $worst
  }
  if {[dict size $groups] == 0} { refuse "$path holds no port" }
  return $groups
}

if {$side eq "working"} {
  say "PASS, $label working figures written"
  exit 0
}

# Compare each group with the working constraints
set own [read_groups $::env(TABLE_OUT)]
set working [read_groups $::env(WORKING_TABLE)]
set order {"host inputs" "host outputs" "line inputs" "line outputs" "ch inputs" "ch outputs"}
foreach channel {0 1 2 3 4 5 6 7} {
  lappend order "ch$channel inputs" "ch$channel outputs"
}
lappend order "ring inputs" "ring outputs" "scan inputs" "scan outputs" resets clocks
foreach group [concat [dict keys $own] [dict keys $working]] {
  if {$group ni $order} { refuse "unknown group $group" }
}
set faults {}
set table [open $::env(COMPARE_OUT) w]
set line_format "%-13s | %9s %9s %6s | %9s %9s %6s | %s"
puts $table "Worst port slack in ps of $level in $mode at $corner, hand-off against working constraints"
puts $table "Tolerance: $tolerance ps on each group's worst setup and hold"
puts $table ""
puts $table [format $line_format group "setup" working diff "hold" working diff result]
foreach group $order {
  set in_own [dict exists $own $group]
  set in_working [dict exists $working $group]
  if {!$in_own && !$in_working} { continue }
  if {$in_own != $in_working} {
    lappend faults "$group is missing on the [expr {$in_own ? "working" : "hand-off"}] side"
    continue
  }
  set row [list $group]
  set group_faults {}
  foreach check {setup hold} index {0 1} {
    set value [lindex [dict get $own $group] $index]
    set reference [lindex [dict get $working $group] $index]
    if {$value eq "-" && $reference eq "-"} {
      lappend row - - -
      continue
    }
    if {$value eq "-" || $reference eq "-"} {
      lappend row $value $reference -
      lappend group_faults "$group $check has paths on one side only"
      say "$label $group $check $value / $reference ps, paths on one side only"
      continue
    }
    set difference [expr {$value - $reference}]
    lappend row [format %.1f $value] [format %.1f $reference] [format %+.1f $difference]
    say [format "%s %s %s %.1f / %.1f ps" $label $group $check $value $reference]
    if {abs($difference) > $tolerance} {
      lappend group_faults [format "%s %s differs by %+.1f ps, over %s ps" $group $check $difference $tolerance]
    }
  }
  puts $table [format $line_format {*}$row [expr {[llength $group_faults] ? "FAIL" : "pass"}]]
  set faults [concat $faults $group_faults]
}
puts $table ""
foreach fault $faults { puts $table "miss: $fault" }
close $table
foreach fault $faults { say "$label miss, $fault" }
if {[llength $faults] > 0} { refuse "[llength $faults] group(s) off the working constraints, table in $::env(COMPARE_OUT)" }
say "PASS, $label within $tolerance ps of the working constraints in every group, table in $::env(COMPARE_OUT)"
exit 0
