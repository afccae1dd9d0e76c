# Top timing ECO on the routed layout

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/tree_reports.tcl
source $flow_dir/common/clock_schedule.tcl
set_thread_count $::env(THREADS)

# Read the routed top with its extracted parasitics
source $flow_dir/common/kit_corners.tcl
source $flow_dir/top/port_views_corners.tcl
read_db $::env(OUT_DIR)/7_route.odb
define_timing_scenes {func shift}
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $flow_dir/common/timing_setup.tcl
read_spef $::env(OUT_DIR)/7_route.spef
set scheduled_pins [read_scheduled_pins $flow_dir/top/scheduled_skew.csv]
report_corner_timing "before the ECO"

# Delay the scheduled macros that routing took off their plan
# Routing moved the line buffer's offsets about 15 ps further from the
# register mean at SS. A macro more than half the tolerance over its plan on
# the extracted routes gets one more delay buffer ahead of its clock buffer.
set macro_delays 0
set delayed_buffers {}
set arrivals [register_arrivals core_clk func_SS]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set block [ord::get_db_block]
foreach instance_name [lsort -unique [lmap row $scheduled_pins { lindex $row 0 }]] {
  set row [lsearch -inline -index 0 $scheduled_pins $instance_name]
  set offset [expr {$mean - [clock_arrival_at $instance_name/[lindex $row 1] core_clk func_SS]}]
  if {$offset - [lindex $row 2] > $schedule_tolerance / 2.0} {
    set macro_buffer [[[[[$block findInst $instance_name] findITerm [lindex $row 1]] getNet] getFirstOutput] getInst]
    lappend delayed_buffers [$macro_buffer getName]
    incr macro_delays
  }
}

# Note every cell's master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

set before [cell_places]

# Insert the macro delays noted above
foreach buffer_name $delayed_buffers {
  delay_clock_pin $buffer_name/A $clock_delay_buffer
}
puts "eco: $macro_delays scheduled macro(s) delayed by one buffer"

# Strengthen the clock leaves that reach their pins slowly
# The clock pins' slew is bounded at TT, where it reads about 0.9 times that
# at SS. A leaf whose routed wire leaves a pin over the SS threshold gets a
# stronger driver of the same footprint family.
set leaf_master [[ord::get_db] findMaster $leaf_upsize_buffer]
set slow_leaves {}
foreach pin [get_pins -of_objects [get_cells -filter "is_hierarchical == 0" *]] {
  if {![get_property $pin is_clock] || [get_property $pin slew_max] <= $clock_pin_slew_ss} { continue }
  set driver [[[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]] getNet]
  set driver [[$driver getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} { dict set slow_leaves [$driver getName] $driver }
}
dict for {name driver} $slow_leaves {
  if {[[$driver getMaster] getName] ne $leaf_upsize_buffer} { $driver swapMaster $leaf_master }
}
puts "eco: [dict size $slow_leaves] clock leaf driver(s) made $leaf_upsize_buffer"

# Bring the ports' scan_clk registers and the top's together
# scan_clk's distribution is held from the tree on, and only its last nets
# take the delay buffers here.
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wmb_port"} { lappend ports [$inst getName] }
}
set port_latency [read_port_latency $::env(PORT_VIEWS)/wmb_port.latency.csv SS]
set mux_branch [[[[$block findInst u_core_clock_mux.u_select] findITerm B1] getNet] getFirstOutput]
settle_port_clocks scan_clk shift_SS [lmap port [lsort -dictionary $ports] { string cat $port /scan_clk }] \
  [[$mux_branch getInst] getName]/A [dict get $port_latency scan_clk] $clock_delay_buffer
hold_distribution scan_clk

# Repair, place and route one ECO round
# Only cells on failing paths change, so that the rest of the routing stands.
# Routing a crowded spot again can leave a net longer than its driver serves,
# so the slew and load repair runs only where the extracted routes break a
# limit, since it also buffers long wires, and a buffer placed for that can
# land far from its load. As at global route, the scan enables are freed for
# it, so that it does not pass their nets by as constant.
proc repair_round {label before} {
  global block eco_setup_margin eco_hold_margin port_buffer min_routing_layer max_routing_layer marker_reach
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[report_limit_violations $label] > 0} {
    foreach mode {func shift} {
      set_mode $mode
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    repair_design
    read_mode_constraints {func shift}
  }

  # Give every input that reaches logic its buffer back
  # Setup repair takes out a lone buffer behind an input where that pays, and
  # sign-off wants a buffer between each switching port and the logic.
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} { continue }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name port_buffer -net_name port_buffer
    puts "eco: buffer restored behind [$bterm getName]"
  }

  # Legalize only the new and changed cells
  # Every cell that still stands as it stood is locked meanwhile, so that the
  # legalizer moves none of them and their routes stand.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] unchanged cell(s) held in place while the changes were legalized"

  # Unroute the nets of new, resized and moved cells
  set touched_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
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
  puts "eco: [dict size $touched_nets] net(s) of changed cells unrouted"
  global_route -end_incremental
  global_connect

  # Route the changes
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(OUT_DIR)/7_eco.drc.rpt -verbose 1
  set marker_count [check_routes]

  # Route the nets at the markers again
  # The router can settle on a few markers where the changed cells crowd a
  # channel. Their nets are unrouted and routed once more, at most twice. The
  # second time every net with a pin near a marker is unrouted too, because
  # markers that stay in a port's pin field are held there by the routes of
  # the neighbouring pins.
  for {set round 1} {$marker_count > 0 && $round <= 2} {incr round} {
    set marked {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $::route_report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set marked $name $net }
    }
    if {$round == 2} {
      set marked [dict merge $marked [nets_near_markers $::route_report $marker_reach]]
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
  puts "route: $marker_count router violation(s) after the ECO, listed in $::env(OUT_DIR)/7_eco.check.rpt"
  return $marker_count
}

# Save the stage and time its extracted routes
# The database and the DEF are written before extraction, which drops the
# router's patches.
proc save_and_extract {} {
  write_db $::env(OUT_DIR)/7_eco.odb
  write_def $::env(OUT_DIR)/7_eco.def
  write_verilog $::env(OUT_DIR)/7_eco.v
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::env(OUT_DIR)/7_eco.spef
  read_spef $::env(OUT_DIR)/7_eco.spef
}

# List the nets with a pin within reach of a router marker, in um
# A block's pins count one by one, and a cell's pins with the cell.
set marker_reach 3.0

proc nets_near_markers {report reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend boxes [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set items [$inst getITerms]
    } else {
      set items [list $inst]
    }
    foreach item $items {
      set box [$item getBBox]
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} { continue }
        set iterms [expr {$item eq $inst ? [$inst getITerms] : [list $item]}]
        foreach iterm $iterms {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
        break
      }
    }
  }
  return $nets
}

# Count the router's markers
proc check_routes {} {
  drt::check_drc -output_file $::env(OUT_DIR)/7_eco.check.rpt
  set report_file [open $::env(OUT_DIR)/7_eco.check.rpt]
  set ::route_report [read $report_file]
  close $report_file
  return [regexp -all -line {^\s*violation type} $::route_report]
}

# Repair, route and time the first round
# A second round repairs what the first round's routes broke, because the
# changed nets can detour through the spine's crowded channel mouths.
set marker_count [repair_round "before the ECO" $before]
save_and_extract
set limit_misses [report_limit_violations "after the first round"]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$marker_count == 0 && ($limit_misses > 0 || $setup_slack < 0 || $hold_slack < 0)} {
  puts [format "eco: second round for %d slew or load violation(s), setup WNS %.1f ps and hold WNS %.1f ps" \
    $limit_misses $setup_slack $hold_slack]
  set marker_count [repair_round "after the first round" [cell_places]]
  save_and_extract
}

# Report the stage
report_tree_figures core_clk
set offset_misses [report_scheduled_offsets $scheduled_pins core_clk $schedule_tolerance]
report_corner_timing "after the ECO"
set limit_misses [report_limit_violations "after the ECO"]
report_worst_paths $::env(OUT_DIR)/7_eco.paths.rpt 10
report_cell_mix
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$marker_count > 0 || $offset_misses > 0 || $limit_misses > 0 || $setup_slack < 0 || $hold_slack < 0} {
  puts [format "eco: FAIL, %d router violation(s), %d scheduled pin(s) off plan, %d slew or load violation(s), setup WNS %.1f ps, hold WNS %.1f ps" \
    $marker_count $offset_misses $limit_misses $setup_slack $hold_slack]
  exit 1
}
exit
