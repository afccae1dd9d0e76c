# Clock slew check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read the design at one corner in both modes
source $flow_dir/common/kit_timing.tcl
if {[info exists ::env(NETLISTS)]} {
  read_flat_netlists
} else {
  read_level_database [list $corner]
}
define_corner_scenes $corner
read_parasitics
check_annotation
read_tree_constraints
set pin_limit [bar clock_pin_slew]

# Read the slew limits of one scene
# Each row gives a pin over its limit, which is the tighter of Liberty's and
# the SDC's max_transition. Any other line stops the check.
proc slew_limit_violations {scene} {
  with_output_to_variable text [list report_check_types -max_slew -violators -scenes $scene -digits 2]
  set violations {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} { continue }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      refuse "unreadable line in the slew limit report of $scene: $line"
    }
    dict set violations $pin [list $limit $slew]
  }
  return $violations
}

# Measure the clock network of each mode
# A pin is on the network when a clock reaches it as a clock, and is a clock
# pin when it clocks a register, a macro or a clock gate. The limit of the
# clock pins holds at the typical corner, and the slew limits at every corner.
set cell_pins [get_pins -of_objects [get_cells -filter "is_hierarchical == 0" *]]
set worst_clock_pin_slew 0.0
foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
  set_mode $mode
  set scene ${mode}_$corner
  set network {}
  set clock_pins 0
  set worst_pin ""
  set worst_pin_slew 0.0
  set worst_node ""
  set worst_node_slew 0.0
  foreach pin $cell_pins {
    if {[llength [get_property $pin clocks]] == 0} { continue }
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    dict set network $name $slew
    if {$slew > $worst_node_slew} {
      set worst_node_slew $slew
      set worst_node $name
    }
    if {[get_property $pin is_clock]} {
      incr clock_pins
      if {$slew > $worst_pin_slew} {
        set worst_pin_slew $slew
        set worst_pin $name
      }
    }
  }
  if {$clock_pins == 0} { refuse "no clock pin in $mode mode" }
  figure [format "%s: %d clock network pins, %d clock pins, worst clock pin %.1f ps at %s, worst on the network %.1f ps at %s" \
    $scene [dict size $network] $clock_pins $worst_pin_slew $worst_pin $worst_node_slew $worst_node]
  if {$corner eq "TT" && $worst_pin_slew > $pin_limit} {
    miss [format "%s clock pin slew %.1f ps at %s over %s ps" $scene $worst_pin_slew $worst_pin $pin_limit]
  }
  set worst_clock_pin_slew [expr {max($worst_clock_pin_slew, $worst_pin_slew)}]

  # Hold the network to the slew limits
  set source_file [open $sdc]
  set transitions [regexp -all -line {^\s*set_max_transition\M} [read $source_file]]
  close $source_file
  set over 0
  dict for {pin values} [slew_limit_violations $scene] {
    if {![dict exists $network $pin]} { continue }
    lassign $values pin_slew_limit pin_slew
    if {$over < 5} { miss "$scene slew $pin_slew ps at $pin over its limit of $pin_slew_limit ps" }
    incr over
  }
  figure "$scene: $over clock network pin(s) over their slew limit, $transitions max_transition line(s) in [file tail $sdc] beside Liberty's limits"
  if {$over > 5} { miss "$scene: [expr {$over - 5}] more clock network pin(s) over their slew limit" }
}

# Give the verdict
if {$corner eq "TT"} {
  give_verdict [format "worst clock pin slew %.1f ps (limit %s ps at TT), no clock network pin over its slew limit" $worst_clock_pin_slew $pin_limit]
}
give_verdict [format "worst clock pin slew %.1f ps, no clock network pin over its slew limit" $worst_clock_pin_slew]
