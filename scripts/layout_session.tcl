# Layout check sessions

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/tree_reports.tcl
set_thread_count $::env(THREADS)
set check_key $::env(CHECK_KEY)
set scope $::env(SCOPE)
set faults {}

# Print one figure of the check
proc figure {text} {
  puts "$::check_key: $text"
}

# Note a missed bar
proc miss {text} {
  lappend ::faults $text
  puts "$::check_key: miss, $text"
}

# Stop with a verdict
proc refuse {text} {
  puts "$::check_key: FAIL, $text"
  exit 1
}

proc give_verdict {summary} {
  if {[llength $::faults] > 0} {
    refuse "[llength $::faults] bar(s) missed"
  }
  puts "$::check_key: PASS, $summary"
  exit 0
}

# Refuse missing inputs
proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} {
      refuse "cannot read $path"
    }
  }
}

# Read the bars
# A bar that the limits file does not set stops the check.
require_files [list $::env(LIMITS)]
source $::env(LIMITS)

proc bar {name} {
  if {[info exists ::limit($name,$::scope)]} { return $::limit($name,$::scope) }
  if {[info exists ::limit($name)]} { return $::limit($name) }
  refuse "$::env(LIMITS) sets no $name limit for $::scope"
}

# Read a level's final database
# The top's database holds the ports as abstracts, so their timing views for
# each corner are read beside the cell libraries.
proc read_level_database {corners} {
  require_files [list $::env(DB)]
  if {$::scope eq "top"} {
    foreach corner $corners {
      set view [file join $::env(PORT_VIEWS) wmb_port_$corner.lib]
      require_files [list $view]
      read_liberty $view
      lappend ::corner_libraries($corner) $view
    }
  }
  read_db $::env(DB)
}

# Read the netlists of every level and keep their hierarchy
proc read_flat_netlists {} {
  set netlists $::env(NETLISTS)
  require_files $netlists
  source $::flow_dir/common/kit_abstracts.tcl
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {[catch {link_design -hier $::env(DESIGN)} message]} { refuse "the netlists do not link as $::env(DESIGN): $message" }
}

# Give one corner's scenes to both modes
proc define_corner_scenes {corner} {
  set libraries [lmap library [get_libs *] { get_name $library }]
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
  }
  set_mode func
}

# Read the routed parasitics
# Scenes must exist first, because a scene defined later starts without them.
# Each partition instance takes its level's parasitics by its path. The
# instances are found by name, since linking gives every copy of a partition
# a module name of its own.
proc read_parasitics {} {
  set spef_files {}
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    require_files [list $::env(SPEF)]
    read_spef $::env(SPEF)
    lappend spef_files $::env(SPEF)
  }
  if {[info exists ::env(PARTITION_SPEFS)]} {
    foreach entry $::env(PARTITION_SPEFS) {
      lassign [split $entry =] pattern spef
      require_files [list $spef]
      set instances [get_cells -quiet -filter "is_hierarchical == 1" $pattern]
      if {[llength $instances] == 0} { refuse "no partition instance matches $pattern for $spef" }
      foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
      }
      figure "[llength $instances] partition instance(s) read [file tail $spef]: [lmap instance $instances { get_full_name $instance }]"
      lappend spef_files $spef
    }
  }
  if {[llength $spef_files] == 0} { refuse "no parasitics given" }
}

# Refuse nets without parasitics
# A driver that the parasitics miss passes only when its net has no load, as
# the unused carry outputs of the adders have. A partial net, such as a
# partition's pin that no parent parasitics join, always fails.
proc check_annotation {} {
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    set_scene $scene_name
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
      refuse "unreadable parasitic annotation report at $scene_name"
    }
    set loaded 0
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} { continue }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
      if {[llength $pin] == 0} { refuse "annotation report names $name, which is neither pin nor port" }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} { continue }
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      if {$loads > 0} {
        if {$loaded < 5} { figure "no parasitics on [get_full_name $net] at $scene_name, driven by $name" }
        incr loaded
      }
    }
    if {$loaded > 0 || $partial > 0} {
      refuse "$loaded loaded net(s) without parasitics and $partial partial net(s) at $scene_name"
    }
  }
  figure "parasitics on every loaded net ($unannotated drivers without a load)"
}

# Read one mode's constraints and refuse any warning
# The top's constraints end the reset paths at the ports' pins, which are
# module pins once the hierarchy is read flat (STA-3440). The top's bound from
# each reset input then runs on to the port's synchronizer. The notes on
# several scenes and on a view's tied pins pass, as in the flow.
# Under the top's timing view the ports' pins do not exist, so the bounds to
# them find no pins and are dropped. Those warnings pass there alone.
proc read_checked_constraints {path mode} {
  utl::teeStringBegin
  read_sdc -mode $mode $path
  set sdc_log [utl::teeStringEnd]
  set faults {}
  set dropped 0
  set after_reset_pin 0
  foreach line [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log] {
    set reset_pin [expr {$::scope eq "view" && [string match *STA-0363* $line] && [regexp {'u_port[0-7*]/(core|ring|ch)_rst_n'} $line]}]
    set dropped_bound [expr {$after_reset_pin && [regexp {STA-0473\] set_(max_delay|false_path) does nothing} $line]}]
    set after_reset_pin $reset_pin
    if {$reset_pin || $dropped_bound} {
      incr dropped
      continue
    }
    if {[string match *STA-1556* $line] || [string match *STA-3793* $line]} { continue }
    if {[string match *STA-3440* $line] && [regexp {'u_port[0-7]/(core|ring|ch)_rst_n'} $line]} { continue }
    lappend faults $line
  }
  if {[llength $faults] > 0} { refuse "[llength $faults] warning(s) while reading $path: [lindex $faults 0]" }
  if {$dropped > 0} { figure "$dropped warning(s) on the port partitions' reset pins, which the view lacks" }
  figure "$path read for $mode"
}

# Read the constraints of both modes on the built tree
proc read_tree_constraints {} {
  require_files [list $::env(SDC) $::env(SHIFT_SDC)]
  set ::clock_tree_built 1
  sta::worst_slack -max
  foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
    read_checked_constraints $sdc $mode
    if {$mode eq "func" && [info exists ::env(FLAT_SDC)]} {
      require_files [list $::env(FLAT_SDC)]
      read_checked_constraints $::env(FLAT_SDC) $mode
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
