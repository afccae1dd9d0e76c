# Floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit_abstracts.tcl
if {$::env(LEVEL) eq "wmb_top"} {
  read_lef $::env(PORT_LEF)
}
read_def $::env(DEF)
source $::env(SETTINGS)
set level $::env(LEVEL)
set faults 0

# Report one rule
proc rule {passed text} {
  global faults
  if {$passed} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr faults
  }
}

puts "floorplan check: $level, [file tail $::env(DEF)], settings [file tail $::env(SETTINGS)]"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Check the flow settings
set top_layer [expr {$level eq "wmb_port" ? "M6" : "M7"}]
rule [expr {$max_routing_layer eq $top_layer}] "signal routing ends on $top_layer (setting $max_routing_layer)"
rule [expr {$min_routing_layer in {M1 M2}}] "signal routing starts on M1 or M2 (setting $min_routing_layer)"
set supply_layer [expr {$level eq "wmb_port" ? "M6" : "M9"}]
rule [expr {$supply_pin_layer eq $supply_layer}] "supply pins on $supply_layer (setting $supply_pin_layer)"
foreach layer [concat $pin_layers_vertical $pin_layers_horizontal] {
  rule [expr {[string range $layer 1 end] <= [string range $top_layer 1 end]}] "pin layer $layer at or under $top_layer"
}

# Measure utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / $dbu / $dbu)}]

# Check the outline
if {$level eq "wmb_port"} {
  rule [expr {abs($utilization_target - 0.56) < 1e-6}] [format "utilization target is 56 %% (setting %.1f %%)" [expr {100 * $utilization_target}]]
  rule [expr {$utilization >= 55.0 && $utilization <= 60.0}] [format "placed utilization %.2f %% within 55 to 60 %%" $utilization]
  rule [expr {$die_height >= 116.0}] [format "long side %.2f um at least 116 um" $die_height]
  set ratio [expr {$die_height / $die_width}]
  rule [expr {$ratio >= 1.45 && $ratio <= 1.75}] [format "outline ratio 1:%.2f near 1:1.6" $ratio]
} else {
  puts [format "  note  placed utilization %.2f %%, die %.2f x %.2f um" $utilization $die_width $die_height]
}

# Check macro orientation
# The register files have every signal pin on their west edge as drawn, so MY turns
# them east. Column macros face the logic between their columns, tag ways face
# west and the byte-valid macro east, toward the lookup logic on either side.
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set buffer_xs {}
foreach inst $macros {
  if {[string match -nocase *u_buf* [$inst getName]]} { lappend buffer_xs [[$inst getBBox] xMin] }
}
set buffer_middle [expr {[llength $buffer_xs] ? ([tcl::mathfunc::min {*}$buffer_xs] + [tcl::mathfunc::max {*}$buffer_xs]) / 2.0 : 0}]
set orientation_faults 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set x [[$inst getBBox] xMin]
  if {$master eq "fakeregfile_32x46"} {
    set wanted R0
  } elseif {$master eq "wmb_port"} {
    continue
  } elseif {[string match -nocase *valid* $name]} {
    set wanted MY
  } elseif {$level eq "wmb_top"} {
    set wanted [expr {$x < $buffer_middle ? "MY" : "R0"}]
  } else {
    set wanted [expr {$x < $core_middle ? "MY" : "R0"}]
  }
  if {[$inst getOrient] ne $wanted} {
    puts "        $name stands [$inst getOrient], not $wanted"
    incr orientation_faults
  }
}
rule [expr {$orientation_faults == 0}] "every register file turned with its pins toward its logic"

# Check the keep-outs
# No cell may stand within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 5} { puts "        [$inst getName] stands in the keep-out of [$macro getName]" }
      incr intruders
      break
    }
  }
}
rule [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"

# Check macro columns against the core edge
if {$level eq "wmb_port"} {
  set off_edge 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64" || [string match -nocase *valid* [$inst getName]]} { continue }
    set box [$inst getBBox]
    set gap [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax]) / $dbu}]
    if {$gap > 0.1} { incr off_edge }
  }
  rule [expr {$off_edge == 0}] "merge macros flush with the core's long sides"
}

# Check the pin sides
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } elseif {[$box yMin] <= [$die yMin]} { set side south } else { set side north }
  if {$level eq "wmb_port"} {
    set wanted [expr {[string match ch_* $name] ? "south" : "north"}]
  } elseif {[regexp {^ch([0-7])_} $name -> channel]} {
    set wanted [expr {$channel < 4 ? "north" : "south"}]
  } elseif {[regexp {^(d2h_|h2d_|core_)} $name]} {
    set wanted east
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    if {$wrong_side < 5} { puts "        $name lies on the $side edge, not $wanted" }
    incr wrong_side
  }
}
rule [expr {$wrong_side == 0}] "every pin on its edge ($wrong_side misplaced)"

# Check the port rows of the top
if {$level eq "wmb_top"} {
  set rows {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "wmb_port"} { continue }
    set box [$inst getBBox]
    set row [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach row {north south} {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    rule [expr {[llength $members] == 4}] "four ports in the $row row"
    set widest 0.0
    for {set i 1} {$i < [llength $members]} {incr i} {
      set channel [expr {([lindex $members $i 0] - [lindex $members [expr {$i - 1}] 1]) / $dbu}]
      set widest [expr {max($widest, $channel)}]
    }
    rule [expr {$widest <= 12.0}] [format "channels of the $row row at most 12 um (widest %.2f um)" $widest]
  }
}

# Check the scan chains
# Each chain is traced from its scan input through SI and QN to its scan output,
# across the buffers and inverter pairs that repair may have put on the way.
proc next_scan_flop {net} {
  global scan_flops
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [dict exists $scan_flops [$inst getName]]} { return $inst }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return "NULL"
}

proc reaches_port {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[$port getName] eq $name} { return 1 }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return 0
}

set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain_flops }
  if {[string match SDF* $master]} { dict set scan_flops [$inst getName] 0 }
}
rule [expr {$plain_flops == 0}] "every flip-flop is a scan flip-flop ($plain_flops plain, [dict size $scan_flops] scan)"
set first_chain [expr {$level eq "wmb_port" ? 0 : $first_scan_chain}]
for {set chain $first_chain} {$chain < $first_chain + $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set inst [next_scan_flop $net]
    if {$inst eq "NULL"} {
      set ended [reaches_port $net "scan_out\[$chain\]"]
      break
    }
    dict incr scan_flops [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  rule [expr {$ended && $length > 0}] "chain $chain runs from scan_in to scan_out through $length flops"
}
set unchained 0
dict for {name visits} $scan_flops {
  if {$visits != 1} { incr unchained }
}
rule [expr {$unchained == 0}] "every scan flip-flop on exactly one chain ($unchained not)"

# Give the verdict
if {$faults > 0} {
  puts "floorplan check: $level FAIL, $faults rule(s) broken"
  exit 1
}
puts "floorplan check: $level pass"
exit 0
