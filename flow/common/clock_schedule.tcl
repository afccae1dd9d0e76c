# Scheduled macro clocks

# Take the scheduled macro clock pins off their clock nets
# The tree builder would put the macros on a tree of their own and balance it
# against the registers. They are hung early on the register tree instead.
proc take_scheduled_pins_off {rows} {
  set block [ord::get_db_block]
  set macro_clock_pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "wmb_port"} { incr macro_clock_pins 2 }
  }
  if {[llength $rows] != $macro_clock_pins} {
    error "the scheduled list gives [llength $rows] pins for $macro_clock_pins macro clock pins"
  }
  foreach row $rows {
    lassign $row instance_name pin_name
    set inst [$block findInst $instance_name]
    if {$inst eq "NULL"} { error "no instance $instance_name" }
    [$inst findITerm $pin_name] disconnect
  }
  puts "tree: [llength $rows] macro clock pins taken off the clock net"
}

# Hang the scheduled macros early on a register tree
# The register branches below the mux's root buffer get one delay buffer, and
# each macro hangs on the root net ahead of it behind a buffer of its own, so
# that the macros are clocked early by the difference.
proc hang_scheduled_macros {rows mux_name register_delay_buffer macro_clock_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux_net [[[$block findInst $mux_name] findITerm Y] getNet]
  set root_buffers {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend root_buffers [$iterm getInst] }
  }
  if {[llength $root_buffers] != 1} { error "$mux_name drives [llength $root_buffers] cells, expected the root buffer alone" }
  set root_buffer [lindex $root_buffers 0]
  set root_net [[$root_buffer findITerm Y] getNet]

  lassign [$root_buffer getLocation] root_x root_y
  insert_buffer -buffer_cell $register_delay_buffer -net [$root_net getName] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name register_clock -net_name register_clock
  set root_net [[$root_buffer findITerm Y] getNet]
  puts "tree: macro clocks hang on [$root_net getName]"

  foreach instance_name [lsort -unique [lmap row $rows { lindex $row 0 }]] {
    set inst [$block findInst $instance_name]
    set load_pins {}
    foreach row $rows {
      if {[lindex $row 0] ne $instance_name} { continue }
      [$inst findITerm [lindex $row 1]] connect $root_net
      lappend load_pins [get_pins $instance_name/[lindex $row 1]]
    }
    lassign [[$inst findITerm [lindex [lindex $rows 0] 1]] getAvgXY] found x y
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock -net_name macro_clock
  }
}

# Read a port's register latency at one corner
# The list gives each clock's mean register latency from the port's pin, a
# column a corner.
proc read_port_latency {path corner} {
  set latency_file [open $path]
  set header [split [string trim [gets $latency_file]] ,]
  set column [lsearch -exact $header latency_[string tolower $corner]_ps]
  if {[lindex $header 0] ne "clock" || $column < 0} { error "no $corner column in $path" }
  set latency {}
  while {[gets $latency_file line] >= 0} {
    if {[string trim $line] eq ""} { continue }
    set fields [split $line ,]
    set value [lindex $fields $column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $value]} { error "unreadable line in $path: $line" }
    dict set latency [lindex $fields 0] $value
  }
  close $latency_file
  return $latency
}

# Insert one clock delay buffer ahead of a pin
proc delay_clock_pin {pin_name buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} { error "no instance for $pin_name" }
  lassign [[$inst findITerm [file tail $pin_name]] getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_delay -net_name clock_delay
}

# Balance the ports' registers against the top's registers
# A port's registers are clocked at its pin's arrival plus the port's own
# latency. Each port pin is delayed until that meets the mean of the top's
# registers within the tolerance. Where a port comes later, the top's branch
# is delayed instead.
proc balance_port_clocks {clock_name scene port_pins top_pin latency buffer_cell tolerance} {
  set_mode [lindex [split $scene _] 0]
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock_name $scene]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $latency}]
    set pin_arrivals {}
    foreach pin_name $port_pins {
      lappend pin_arrivals [clock_arrival_at $pin_name $clock_name $scene]
    }
    set latest [expr {[tcl::mathfunc::max {*}$pin_arrivals] - $target}]
    puts [format "tree: %s round %d, target %.1f ps, pins %s" $clock_name $round $target \
      [join [lmap arrival $pin_arrivals { format %.1f $arrival }] { }]]
    if {$latest > $tolerance} {
      delay_clock_pin $top_pin $buffer_cell
      continue
    }
    set delayed 0
    foreach pin_name $port_pins arrival $pin_arrivals {
      set buffers [expr {int(($target - $arrival) / (2.0 * $tolerance))}]
      if {$target - $arrival > $tolerance} { set buffers [expr {max($buffers, 1)}] }
      for {set count 0} {$count < $buffers} {incr count} {
        delay_clock_pin $pin_name $buffer_cell
        incr delayed
      }
    }
    if {$delayed == 0} {
      puts [format "tree: %s ports balanced at %s in %d round(s), pins %.1f to %.1f ps against %.1f ps" \
        $clock_name $scene $round [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $target]
      set_mode func
      return
    }
  }
  error "the $clock_name ports are not balanced after 30 rounds"
}

# Delay each scheduled macro back to its planned offset at one corner
# A macro whose branch comes out earlier than planned by more than half the
# tolerance gets one more delay buffer ahead of its clock buffer, until none
# does. Aiming further under the plan cost the routing: the extra setup repair
# crowded the spine at the channels' mouths, and detailed routing kept 33
# violations there.
proc settle_scheduled_offsets {rows clock_name scene column buffer_cell tolerance} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock_name $scene]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set delayed 0
    foreach instance_name [lsort -unique [lmap row $rows { lindex $row 0 }]] {
      set row [lsearch -inline -index 0 $rows $instance_name]
      set pin_name $instance_name/[lindex $row 1]
      set offset [expr {$mean - [clock_arrival_at $pin_name $clock_name $scene]}]
      if {$offset - [lindex $row $column] > $tolerance / 2.0} {
        set macro_buffer [[[[[$block findInst $instance_name] findITerm [lindex $row 1]] getNet] getFirstOutput] getInst]
        delay_clock_pin [$macro_buffer getName]/A $buffer_cell
        incr delayed
      }
    }
    if {$delayed == 0} {
      puts "tree: scheduled macros settled at $scene in $round round(s)"
      return
    }
  }
  error "the scheduled macros are not settled after 20 rounds"
}

# Delay a clock's tree to another clock's register mean
# In shift mode scan_clk runs through every tree, so a short tree behind its
# mux would lead the long one by the difference. Buffers at the mux's root
# buffer delay the short tree until it is within the tolerance.
proc delay_tree_to {mux_name clock_name reference_clock scene buffer_cell tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots {}
  foreach iterm [[[[$block findInst $mux_name] findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend roots [$iterm getInst] }
  }
  if {[llength $roots] != 1} { error "$mux_name drives [llength $roots] cells, expected the root buffer alone" }
  set root [lindex $roots 0]
  lassign [$root getLocation] x y
  for {set count 0} {$count <= 16} {incr count} {
    estimate_parasitics -placement
    set reference [register_arrivals $reference_clock $scene]
    set arrivals [register_arrivals $clock_name $scene]
    set lead [expr {[tcl::mathop::+ {*}$reference] / [llength $reference] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$lead <= $tolerance} {
      puts [format "tree: %s tree delayed by %d buffer(s), now %.1f ps ahead of %s at %s" $clock_name $count $lead $reference_clock $scene]
      return
    }
    insert_buffer -buffer_cell $buffer_cell -net [[[$root findITerm Y] getNet] getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ring_delay -net_name ring_delay
  }
  error "the $clock_name tree still leads $reference_clock by more than $tolerance ps after 16 buffers"
}

# List the nets and buffers of a clock distribution below a top pin
# The walk follows buffers down from the pin's net and stops at any other cell.
proc distribution_below {pin_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} { error "no top pin $pin_name" }
  set nets {}
  set buffers {}
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return [list $nets $buffers]
}

# Give a distribution's repeaters one strong buffer cell
# The wire repair picks the smallest buffer that meets the slew limit, which
# spends 60 to 70 ps a stage on a long clock wire.
proc strengthen_repeaters {pin_name name_pattern buffer_cell} {
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { error "no cell $buffer_cell" }
  set count 0
  foreach inst [lindex [distribution_below $pin_name] 1] {
    if {[string match $name_pattern [$inst getName]] && [[$inst getMaster] getName] ne $buffer_cell} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "tree: $count $pin_name repeater(s) made $buffer_cell"
}

# Keep later repairs off a distribution
# In functional mode the top holds scan_clk low, so the repairs after the tree
# take its nets for constant data, and on the routes they strung small slew
# buffers along them, which made the ports' branches about 300 ps late in
# shift. Its nets and buffers are held from the tree on.
proc hold_distribution {pin_name} {
  lassign [distribution_below $pin_name] nets buffers
  foreach net $nets { $net setDoNotTouch 1 }
  foreach inst $buffers { $inst setDoNotTouch 1 }
  puts "tree: $pin_name distribution held, [llength $nets] net(s) and [llength $buffers] buffer(s)"
}

# Delay of one clock delay buffer in a chain at one scene
# The median over every buffer of the cell that drives one more of its kind on
# the clock, so that a stage with a long wire does not set the step.
proc chain_buffer_delay {buffer_cell clock_name scene} {
  set block [ord::get_db_block]
  set delays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_cell} { continue }
    set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    if {[llength $loads] != 1} { continue }
    if {[[[[lindex $loads 0] getInst] getMaster] getName] ne $buffer_cell} { continue }
    set name [$inst getName]
    if {[catch {
      lappend delays [expr {[clock_arrival_at $name/Y $clock_name $scene] - [clock_arrival_at $name/A $clock_name $scene]}]
    }]} { continue }
  }
  if {[llength $delays] == 0} { error "no chain of $buffer_cell on $clock_name to measure" }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

# Bring the ports' registers and the top's together on the extracted routes
# The tree stage balances on placement estimates, and the ports' long branches
# came out up to 50 ps apart once routed. Every port pin and the top's mux
# branch are delayed by whole buffers until its registers meet the latest.
# Only buffers are added, so that routed branches stay as they are.
proc settle_port_clocks {clock_name scene port_pins top_pin latency buffer_cell} {
  set block [ord::get_db_block]
  set_mode [lindex [split $scene _] 0]
  set step [chain_buffer_delay $buffer_cell $clock_name $scene]
  set arrivals [register_arrivals $clock_name $scene]
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set registers {}
  foreach pin_name $port_pins {
    lappend registers [expr {[clock_arrival_at $pin_name $clock_name $scene] + $latency}]
  }
  set latest [tcl::mathfunc::max $top_mean {*}$registers]
  puts [format "eco: %s at %s, top registers %.1f ps, port registers %s ps, one buffer %.1f ps" $clock_name $scene \
    $top_mean [join [lmap arrival $registers { format %.1f $arrival }] { }] $step]
  set added 0
  foreach pin_name [concat $port_pins [list $top_pin]] arrival [concat $registers [list $top_mean]] {
    set buffers [expr {int(($latest - $arrival) / $step + 0.5)}]
    if {$buffers == 0} { continue }
    set inst [$block findInst [file dirname $pin_name]]
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    for {set count 0} {$count < $buffers} {incr count} {
      delay_clock_pin $pin_name $buffer_cell
      [[$inst findITerm [file tail $pin_name]] getNet] setDoNotTouch 0
      incr added
    }
  }
  puts "eco: $added $clock_name delay buffer(s) added"
  set_mode func
}
