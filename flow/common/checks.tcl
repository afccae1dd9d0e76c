# Stage checks

# Read constraints and refuse unmatched objects
# Every warning printed while the SDC is read is taken as a fault, because
# an unmatched get_ports or get_pins only warns and leaves paths untimed.
# The note that a mode has several scenes (STA-1556) passes, because it only
# tells which scene takes the commands that name none. So does the note that
# a block's view has tied pins (STA-3793): the top ties the ports' clocks of
# the other mode on purpose, and a view shows no gates inside the block.
proc read_constraints {path {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $path
  } else {
    read_sdc -mode $mode $path
  }
  set sdc_log [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
  set faults [lsearch -all -inline -not $faults {*STA-1556*}]
  set faults [lsearch -all -inline -not $faults {*STA-3793*}]
  if {[llength $faults] > 0} {
    puts "check constraints: FAIL, [llength $faults] warning(s) while reading $path"
    exit 1
  }
  puts "check constraints: pass, $path read without warnings"
}

# Refuse unconstrained endpoints
# Only the summary lines of check_setup count. Notes on timing models pass.
# The router's timer takes every pin of a hardened block's view as unclocked
# or unconstrained once one of its clock pins is held by case analysis, as the
# top holds the ports' clocks of the other mode. Those block pins are counted
# and left to sign-off's own check, which reads the same views. An input that
# drives nothing, such as the snoop opcode that the top handles alike, ends no
# path and is counted too.
proc check_constrained {} {
  set report $::env(OUT_DIR)/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set report_file [open $report]
  set setup_log [read $report_file]
  close $report_file
  set block [ord::get_db_block]
  set faults {}
  set block_pins 0
  set unloaded_inputs 0
  set heading ""
  set listed 0
  foreach line [concat [split $setup_log \n] {{}}] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)$} $line -> next_heading]} {
      if {$heading ne "" && $listed == 0} { lappend faults $heading }
      set heading $next_heading
      set listed 0
      continue
    }
    if {$heading eq "" || ![regexp {^\s+(\S+)$} $line -> pin_name]} {
      if {$heading ne "" && $listed == 0} { lappend faults $heading }
      set heading ""
      continue
    }
    incr listed
    set instance_name [file dirname $pin_name]
    set inst [expr {$instance_name eq "." ? "NULL" : [$block findInst $instance_name]}]
    set bterm [expr {$instance_name eq "." ? [$block findBTerm $pin_name] : "NULL"}]
    set unloaded_input [expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
      && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)}]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq "wmb_port"} {
      incr block_pins
    } elseif {$unloaded_input} {
      incr unloaded_inputs
    } else {
      lappend faults "$heading $pin_name"
    }
  }
  if {[llength $faults] > 0} {
    puts "check endpoints: FAIL, [llength $faults] fault(s), first [lindex $faults 0] (listed in $report)"
    exit 1
  }
  puts "check endpoints: pass, every endpoint constrained and clocked ($block_pins port partition pins left to sign-off, $unloaded_inputs input(s) driving nothing)"
}

# Refuse illegal macro placement
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} { set grid 1 }
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      puts "check macros: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "check macros: $name lies outside the die"
      incr faults
    }
    foreach coordinate $corners {
      if {$coordinate % $grid != 0} {
        puts "check macros: $name is off the manufacturing grid"
        incr faults
      }
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[lindex $corners 0] < $x1 && $x0 < [lindex $corners 2] && [lindex $corners 1] < $y1 && $y0 < [lindex $corners 3]} {
        puts "check macros: $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name {*}$corners]
  }
  if {$faults > 0} {
    puts "check macros: FAIL, $faults fault(s)"
    exit 1
  }
  puts "check macros: pass, [llength $boxes] macros fixed, inside the die and apart"
}

# Refuse unconnected supply pins
# Before legalization the cells' rails are off the rows, so only the grid's own
# shapes are traced then.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} { continue }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "check supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        incr open
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts "check supplies: FAIL, $net grid: $message"
      exit 1
    }
  }
  if {$open > 0} {
    puts "check supplies: FAIL, $open supply pin(s) unconnected"
    exit 1
  }
  puts "check supplies: pass, every supply pin on VDD or VSS and both grids joined"
}
