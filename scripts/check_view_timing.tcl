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

# Read the port delays that the timer holds in one mode
# The timer writes one delay a line, with its clock and any reference pin. The
# result maps {mode direction port clock min|max|both} to {value reference}.
# A delay with a reference pin that does not read stops the check, because
# its budget would stay counted from the wrong clock edge.
proc mode_port_delays {mode} {
  set path [file join [file dirname $::env(PORTS_OUT)] ${::side}_${mode}_$::corner.sdc]
  set_mode $mode
  write_sdc $path
  set_mode func
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set delays {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](?: -(min|max))? -add_delay(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(.+)\}\]$} \
        $line -> direction value clock kind reference port]} {
      if {$kind eq ""} { set kind both }
      dict set delays [list $mode $direction $port $clock $kind] [list $value $reference]
    } elseif {[string match *-reference_pin* $line]} {
      refuse "unreadable delay with a reference pin in $path: $line"
    }
  }
  return $delays
}

# Find the worst path of one kind from or to a port
# An input ends no path and an output starts none, so each port is searched
# from one side only. The result is {slack far_end capture}, or empty without
# a path, where the capture is the clock arrival of an output's external check.
proc worst_port_path {port direction scene delay} {
  set end [dict get {input -from output -to} $direction]
  set paths [find_timing_paths $end $port -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { refuse "unreadable slack '$slack' at [get_full_name $port]" }
    set far [get_property $path [dict get {input endpoint output startpoint} $direction]]
    set capture [expr {$direction eq "output" ? [sta::time_sta_ui [$path target_clk_delay]] : ""}]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $far] $capture] }
  }
  return $worst
}

# Measure every port of the block into a table
# The worst path of each group and the capture arrival of every output are
# kept in group_worst and captures.
set columns {port direction group mode setup setup_far hold hold_far}
proc measure_ports {table} {
  global corner columns group_worst captures
  array unset group_worst
  set captures {}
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
      lassign $worst slack far capture
      lappend row [format %.2f $slack] $far
      if {$capture ne ""} { dict set captures [list $mode $name $delay] $capture }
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

# Give the early and late rising clock arrival at a pin
proc early_late_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    refuse "no rising arrival of $clock at $pin in scene $scene"
  }
  return [list $early $late]
}

# Read a table of the flat side
proc read_table {path header} {
  require_files [list $path]
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne [join $header \t]} { refuse "$path does not begin with the columns $header" }
  set rows [lmap line [lrange $lines 1 end] { split $line \t }]
  foreach row $rows {
    if {[llength $row] != [llength $header]} { refuse "unreadable line in $path: [join $row \t]" }
  }
  if {[llength $rows] == 0} { refuse "$path holds no row" }
  return $rows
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

  # Find the budgets that count from a reference register
  # The constraints count the host, ring and scan budgets from the clock
  # arrival of a register near its clock's mean (at_mean_arrival), and the
  # timer names that register on every such delay.
  set budgets {}
  set references {}
  foreach mode {func shift} {
    dict for {key entry} [mode_port_delays $mode] {
      lassign $entry value reference
      if {$reference eq ""} { continue }
      dict set budgets $key $value
      dict set references [list $mode [lindex $key 3]] $reference 1
    }
  }
  if {[dict size $references] == 0} { refuse "no port delay counts from a reference register" }

  # Record each reference register's clock arrival
  set references_out [open $::env(REFERENCES_OUT) w]
  puts $references_out [join {mode clock reference early late delays} \t]
  dict for {key pins} $references {
    lassign $key mode clock
    if {[dict size $pins] != 1} { refuse "$clock in $mode counts from [dict size $pins] reference registers: [dict keys $pins]" }
    set pin [lindex [dict keys $pins] 0]
    lassign [early_late_arrival $pin $clock ${mode}_$corner] early late
    set count [llength [dict keys $budgets [list $mode * * $clock *]]]
    dict set arrivals $key [list $early $late]
    puts $references_out [join [list $mode $clock $pin $early $late $count] \t]
    figure [format "%s in %s: %d delays count from %s, clock arrival early %.2f ps, late %.2f ps" $clock $mode $count $pin $early $late]
  }
  close $references_out
  set budgets_out [open $::env(BUDGETS_OUT) w]
  puts $budgets_out [join {mode direction port clock delay value} \t]
  dict for {key value} $budgets {
    puts $budgets_out [join [concat $key $value] \t]
  }
  close $budgets_out
  figure "reference arrivals in $::env(REFERENCES_OUT), their [dict size $budgets] delays in $::env(BUDGETS_OUT)"
} else {
  # Read the flat reference arrivals
  foreach row [read_table $::env(FLAT_REFERENCES) {mode clock reference early late delays}] {
    lassign $row mode clock pin early late
    if {![string is double -strict $early] || ![string is double -strict $late]} { refuse "unreadable arrival in $::env(FLAT_REFERENCES): $row" }
    dict set arrivals [list $mode $clock] [list $early $late]
    figure [format "%s in %s counts from the flat reference arrival, early %.2f ps, late %.2f ps (%s)" $clock $mode $early $late $pin]
  }

  # Count each budget from its flat reference arrival
  # Under the view there is no register to refer to, so the constraints count
  # these budgets from the clock's edge at the pin. Each delay moves by the
  # flat reference register's arrival, the late one for an input's max and an
  # output's min delay and the early one for the others, which is where a
  # reference pin places the launch and the capture. The view's own delay
  # must equal the flat one first.
  set budgets [read_table $::env(FLAT_BUDGETS) {mode direction port clock delay value}]
  set moved 0
  foreach mode {func shift} {
    set own [mode_port_delays $mode]
    set_mode $mode
    foreach row $budgets {
      lassign $row row_mode direction port clock kind value
      if {$row_mode ne $mode} { continue }
      if {![dict exists $arrivals [list $mode $clock]]} { refuse "no reference arrival of $clock in $mode for $port" }
      lassign [dict get $arrivals [list $mode $clock]] early late
      set key [list $mode $direction $port $clock $kind]
      if {![dict exists $own $key]} { refuse "the view's constraints give $port no $kind $direction delay on $clock in $mode" }
      lassign [dict get $own $key] own_value own_reference
      if {$own_reference ne "" || abs($own_value - $value) > 0.001} {
        set own_text [expr {$own_reference eq "" ? $own_value : "$own_value from $own_reference"}]
        refuse "the view's $kind $direction delay of $port in $mode is $own_text, the flat one $value"
      }
      foreach delay [expr {$kind eq "both" ? {max min} : $kind}] {
        set arrival [dict get {input,max late input,min early output,max early output,min late} $direction,$delay]
        set sign [dict get {input 1 output -1} $direction]
        set_${direction}_delay -clock $clock -$delay [expr {$value + $sign * [set $arrival]}] [get_ports $port]
        incr moved
      }
    }
    set_mode func

    # Write the constraints as timed
    mode_port_delays $mode
  }
  figure "$moved delays counted from the flat reference arrivals, as timed in [file dirname $::env(PORTS_OUT)]/view_*_$corner.sdc"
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

# Refuse recorded arrivals that the outputs' checks do not take
# An output's setup captures at the reference's early arrival and its hold at
# the late one. Every output timed in a mode where its delays count from a
# reference must show exactly the recorded arrival.
if {$side eq "flat"} {
  set compared 0
  dict for {key value} $budgets {
    lassign $key mode direction port clock kind
    if {$direction ne "output" || $mode ne [port_mode $port]} { continue }
    lassign [dict get $arrivals [list $mode $clock]] early late
    foreach delay {max min} arrival [list $early $late] {
      if {$kind ni [list $delay both] || ![dict exists $captures [list $mode $port $delay]]} { continue }
      set capture [dict get $captures [list $mode $port $delay]]
      if {abs($capture - $arrival) > 0.005} { refuse "the $delay check of $port captures at $capture ps, not at the recorded $arrival ps" }
      incr compared
    }
  }
  if {$compared == 0} { refuse "no output check counts from a recorded reference arrival" }
  figure "$compared output checks capture at their recorded reference arrival"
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

# Leave the resets out of the verdict
# The block bounds each reset input into its synchronizers with a maximum
# delay that ignores clock latency. A Liberty view can't carry that exception,
# and its reset arcs show the capture latency as a negative setup, so the
# figures differ by that latency. At the chip the resets are asynchronous
# inputs, and the block's own flat check bounds them.
set unjudged {resets}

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
dict for {key times} $arrivals {
  puts $table_out [format "Reference arrival of %s in %s: early %.2f ps, late %.2f ps" {*}[lreverse $key] {*}$times]
}
puts $table_out "Tolerance: $tolerance ps on each group's worst setup and hold, flat against view"
puts $table_out ""
puts $table_out $heading
figure $heading
set table_misses {}
set notes {}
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
  set judged [expr {$group ni $unjudged}]
  set result [expr {!$judged ? "not judged" : [llength $group_misses] ? "FAIL" : "pass"}]
  set line [format $line_format {*}$row $result]
  puts $table_out $line
  figure $line
  foreach text $group_misses {
    if {$judged} {
      miss "$group $text"
      lappend table_misses "miss: $group $text"
    } else {
      lappend notes "not judged: $group $text"
    }
  }
}
set note "resets are left out of the verdict, because the block bounds them into their synchronizers with a maximum delay that ignores clock latency, which a Liberty view can't carry, and the chip takes them as asynchronous inputs"
figure "note, $note"
puts $table_out ""
foreach text [concat $table_misses $notes [list "note: $note"]] {
  puts $table_out $text
}
close $table_out
figure "table in $::env(TABLE_OUT)"
set judged_count [llength [lmap group $group_order { if {$group in $unjudged} continue; set group }]]
give_verdict "$judged_count groups within $tolerance ps of flat timing at $corner, resets not judged"
