# Hand-off constraints

set level $::env(LEVEL)
set mode $::env(MODE)
set source_sdc $::env(SDC)
set key "handoff sdc"

proc say {text} {
  puts "$::key: $text"
}

proc refuse {text} {
  puts "$::key: FAIL, $text"
  exit 1
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} { refuse "cannot read $path" }
  }
}

# List the clocks whose budgets count from a reference register
proc reference_clocks {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set clocks [lsort -unique [lmap {match clock} [regexp -all -inline -line {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] { set clock }]]
  if {[llength $clocks] == 0} { refuse "$path counts no budget from a reference register" }
  return $clocks
}

proc middle {early late} {
  return [expr {($early + $late) / 2.0}]
}

# Measure step: the clock arrival of every sink at one corner
# Each corner is timed in a session of its own, as sign-off times it. The
# timer gave FF arrivals several ps off when SS, TT and FF were timed in one session.
proc measure_corner {} {
  global level mode source_sdc
  set corner $::env(CORNER)
  set_thread_count $::env(THREADS)
  require_files [list $::env(NETLIST) $::env(SPEF) $source_sdc]

  # Read the cell libraries and abstracts
  # The abstracts tell the macros apart, which end no branch of a clock tree.
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $kit_dir/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
    read_lef $kit_dir/lef/$macro.lef
  }
  if {$::env(PORT_VIEWS) ne ""} {
    require_files [list $::env(PORT_VIEWS)/wmb_port_$corner.lib $::env(PORT_VIEWS)/wmb_port.lef]
    read_liberty $::env(PORT_VIEWS)/wmb_port_$corner.lib
    read_lef $::env(PORT_VIEWS)/wmb_port.lef
  }

  # Read the routed level
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  say "$level $mode $corner read from [file tail $::env(NETLIST)] and [file tail $::env(SPEF)]"

  # Read the working constraints on the built tree
  # The whole design is timed before and after, because a search that starts
  # from a pin of an untimed graph does not return in this timer.
  set ::clock_tree_built 1
  sta::worst_slack -max
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack -max

  # List the macros
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} { lappend macros [$master getName] }
    }
  }

  # Write the early and late arrival at every sink
  # Sinks are the edge-triggered registers that the rising clock edge reaches
  # upright. Macros, clock gates and dividers end no branch of the tree and
  # are left out.
  set out [open $::env(ARRIVALS_OUT) w]
  puts $out [join {clock pin early late} \t]
  foreach clock [reference_clocks $source_sdc] {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $macros} { continue }
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} { continue }
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { continue }
      puts $out [join [list $clock [get_full_name $pin] $early $late] \t]
      set total [expr {$total + [middle $early $late]}]
      incr count
    }
    if {$count == 0} { refuse "$clock reaches no register in $mode at $corner" }
    say [format "%s %s %s: %s mean arrival %.2f ps over %d registers" $level $mode $corner $clock [expr {$total / $count}] $count]
  }
  close $out
  say "$level $mode $corner arrivals in $::env(ARRIVALS_OUT)"
}

# Read the arrivals of one corner
# The result maps {clock pin} to {early late}.
proc read_arrivals {path} {
  require_files [list $path]
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne [join {clock pin early late} \t]} { refuse "$path is not a table of arrivals" }
  set arrivals {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      refuse "unreadable line in $path: $line"
    }
    lassign $fields clock pin early late
    dict set arrivals [list $clock $pin] [list $early $late]
  }
  return $arrivals
}

# Pick the reference register of one clock
# At each corner alone the working constraints count from the sink nearest
# that corner's mean, and the corners disagree on which. The hand-off names
# one sink for all of them, and moves the budgets that count from it by its
# mean offset from each corner's own nearest sink, the late arrival for the
# maximum delays and the early one for the minimum delays. The sink is the
# one whose offsets spread least over the corners, to 0.1 ps, and then the
# one with the smallest offset.
proc pick_reference {clock corners arrivals} {
  set names {}
  foreach corner $corners {
    set pins [lmap entry [dict keys [dict get $arrivals $corner] [list $clock *]] { lindex $entry 1 }]
    set names [expr {$names eq "" ? $pins : [lmap name $names { if {$name ni $pins} continue; set name }]}]
  }
  set names [lsort $names]
  if {[llength $names] == 0} { refuse "$clock has no sink that every corner reaches" }
  set reference [dict create clock $clock sinks [llength $names]]
  foreach corner $corners {
    set times [dict get $arrivals $corner]
    set total 0.0
    foreach name $names { set total [expr {$total + [middle {*}[dict get $times [list $clock $name]]]}] }
    set mean [expr {$total / [llength $names]}]
    set nearest ""
    foreach name $names {
      set offset [expr {abs([middle {*}[dict get $times [list $clock $name]]] - $mean)}]
      if {$nearest eq "" || $offset < $best} {
        set best $offset
        set nearest $name
      }
    }
    dict set reference mean $corner $mean
    dict set reference nearest $corner $nearest
    dict set reference nearest_times $corner [dict get $times [list $clock $nearest]]
  }
  set chosen ""
  foreach name $names {
    set offsets {}
    set spread 0.0
    foreach index {0 1} {
      set differences [lmap corner $corners {
        expr {[lindex [dict get $arrivals $corner [list $clock $name]] $index] - [lindex [dict get $reference nearest_times $corner] $index]}
      }]
      set low [tcl::mathfunc::min {*}$differences]
      set high [tcl::mathfunc::max {*}$differences]
      lappend offsets [expr {($low + $high) / 2.0}]
      set spread [expr {max($spread, ($high - $low) / 2.0)}]
    }
    set key [list [expr {round($spread * 10.0)}] [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]]
    if {$chosen eq "" || [lindex $key 0] < [lindex $chosen_key 0] ||
        ([lindex $key 0] == [lindex $chosen_key 0] && [lindex $key 1] < [lindex $chosen_key 1])} {
      set chosen $name
      set chosen_key $key
      set chosen_offsets $offsets
      set chosen_spread $spread
    }
  }
  dict set reference pin $chosen
  dict set reference gap $chosen_spread
  dict set reference early_offset [lindex $chosen_offsets 0]
  dict set reference late_offset [lindex $chosen_offsets 1]
  foreach corner $corners {
    dict set reference times $corner [dict get $arrivals $corner [list $clock $chosen]]
  }
  return $reference
}

# Move one budget by the reference's offset
# An input's maximum delay counts from the late arrival and its minimum from
# the early one, and an output's likewise, with the opposite sign.
proc moved_budget {line reference} {
  if {![regexp {^(\s*set_(input|output)_delay\s+\S+\s+)-(max|min)\s+([-0-9.]+)(\s.*)$} $line -> head direction bound value tail]} {
    refuse "cannot move the budget of: $line"
  }
  set offset [dict get $reference [expr {$bound eq "max" ? "late_offset" : "early_offset"}]]
  set moved [expr {$direction eq "input" ? $value - $offset : $value + $offset}]
  return [format "%s-%s %s%s" $head $bound [string trimright [string trimright [format %.2f $moved] 0] .] $tail]
}

proc join_words {items} {
  if {[llength $items] < 2} { return [join $items] }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

# Write the comment that derives one reference
proc reference_comment {reference corners} {
  set arrivals [lmap corner $corners { format "%.1f to %.1f ps at %s" {*}[dict get $reference times $corner] $corner }]
  set means [lmap corner $corners { format %.1f [dict get $reference mean $corner] }]
  set text "The [dict get $reference clock] budgets count from the clock pin of [file dirname [dict get $reference pin]].\
    Its clock arrives at [join_words $arrivals], against mean arrivals of [join_words $means] ps over [dict get $reference sinks] registers.\
    [expr {[llength [lsort -unique [dict values [dict get $reference nearest]]]] == 1 ?
      "It is the register nearest the mean at every corner." :
      "The register nearest the mean differs from corner to corner. This one keeps the steadiest offset\
      from it, [format %+.2f [dict get $reference late_offset]] ps on the late arrival and\
      [format %+.2f [dict get $reference early_offset]] ps on the early one. Each budget below is therefore\
      the working budget less the offset for an input and plus the offset for an output, by the late offset\
      for a maximum delay and the early one for a minimum, which matches that register's timing within\
      [format %.2f [dict get $reference gap]] ps at every corner."}]"
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# Write step: the hand-off constraints of one mode
# The working file is copied line by line. The sign-off script is no longer
# sourced, each reference search gives way to a comment on the chosen pin, and
# the budgets that used it name that pin.
proc write_handoff {} {
  global level mode source_sdc
  set corners $::env(CORNERS)
  foreach corner $corners {
    dict set arrivals $corner [read_arrivals [format $::env(ARRIVALS) $corner]]
  }
  require_files [list $source_sdc]
  set file [open $source_sdc]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set references {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} { continue }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
      set reference [pick_reference $clock $corners $arrivals]
      set pin [dict get $reference pin]
      dict set references $variable [list $clock $pin $reference]
      foreach comment [reference_comment $reference $corners] { lappend out "$indent$comment" }
      foreach corner $corners {
        say [format "%s %s %s at %s: %s nearest the mean alone, %.2f to %.2f ps, mean %.2f ps" $level $mode $clock $corner \
          [dict get $reference nearest $corner] {*}[dict get $reference nearest_times $corner] [dict get $reference mean $corner]]
      }
      say [format "%s %s %s chosen: %s, offsets %+.2f ps late and %+.2f ps early, within %.2f ps of each corner's nearest register after them" \
        $level $mode $clock $pin [dict get $reference late_offset] [dict get $reference early_offset] [dict get $reference gap]]
      continue
    }
    dict for {variable entry} $references {
      lassign $entry clock pin reference
      if {[string first "{*}\$$variable" $line] < 0} { continue }
      set line [moved_budget $line $reference]
      set line [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} { refuse "$source_sdc has a line left unresolved: $line" }
    lappend out $line
  }
  if {[dict size $references] == 0} { refuse "$source_sdc counts no budget from a reference register" }

  # Put the header above the copy
  set title [lindex $out 0]
  if {[string trim [lindex $out 1]] eq ""} { set out [lreplace $out 1 1] }
  set header [list "$title, hand-off" \
    "# Generated by make handoff from constraints/[file tail $source_sdc] and the routed layout. Do not edit." ""]
  set target $::env(SDC_OUT)
  file mkdir [file dirname $target]
  set file [open $target w]
  puts $file [join [concat $header [lrange $out 1 end]] \n]
  close $file
  say "$level $mode written to $target"
}

if {$::env(STEP) eq "measure"} {
  measure_corner
} else {
  write_handoff
}
