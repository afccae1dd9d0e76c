# Top IR drop check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read the routed top
# The check runs in OpenROAD, whose static IR analysis is the one that
# sign-off runs, so it reads the top as DEF.
require_files [list $::env(DEF) $::env(PORT_LEF) $::env(INSTANCE_POWER) $::env(PORT_POWER) $::env(SOURCES) $::env(KIT_RC)]
source $::flow_dir/common/kit_abstracts.tcl
read_lef $::env(PORT_LEF)
read_def $::env(DEF)
file mkdir $::env(CHECK_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Give every layer its resistance
# The database carries none. The kit's typical resistance per micron of a
# minimum-width wire, times that width, gives ohms per square. The kit leaves
# out M8 and M9, which take M7's sheet resistance.
set rc_file [open $::env(KIT_RC)]
set rc_text [read $rc_file]
close $rc_file
set sheet {}
foreach {-> layer_name kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { refuse "$::env(KIT_RC) names a layer $layer_name that the technology lacks" }
  set ohms [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
  $layer setResistance $ohms
  dict set sheet $layer_name $ohms
}
foreach {-> via_name kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $via_name]
  if {$layer eq "NULL"} { refuse "$::env(KIT_RC) names a via layer $via_name that the technology lacks" }
  $layer setResistance [expr {$kohms * 1000.0}]
  dict set sheet $via_name [expr {$kohms * 1000.0}]
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $sheet $layer_name]} { refuse "$::env(KIT_RC) gives no resistance for $layer_name" }
}
foreach layer_name {M8 M9} {
  [$tech findLayer $layer_name] setResistance [dict get $sheet M7]
}
figure [format "sheet resistance M1 %.3f, M7 %.3f ohm/sq, M8 and M9 as M7" [dict get $sheet M1] [dict get $sheet M7]]

# Read a power table of the sign-off run
# Each line gives an instance, its cell and its internal, switching, leakage
# and total power in watts.
proc read_power_table {path} {
  set table_file [open $path]
  set lines [split [string trim [read $table_file]] \n]
  close $table_file
  if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    refuse "$path does not begin with the power table's heading"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      refuse "unreadable line in $path: $line"
    }
    lappend rows [lindex $fields 0] [lindex $fields 1] [lindex $fields 5]
  }
  if {[llength $rows] == 0} { refuse "$path lists no instance" }
  return $rows
}

# Give each memory its power
# At the specification's power a register file counts at its figure in place
# of its view's. With MEMORY_POWER=added the figure is added to the view's
# power instead, as sign-off's analysis does, to compare the two.
set memory_model specification
if {[info exists ::env(MEMORY_POWER)] && $::env(MEMORY_POWER) ne ""} { set memory_model $::env(MEMORY_POWER) }
if {$memory_model ni {specification added}} { refuse "MEMORY_POWER is $memory_model, not specification or added" }

proc memory_watts {cell watts} {
  if {![info exists ::limit(memory_power,$cell)]} { return "" }
  set figure [expr {$::limit(memory_power,$cell) / 1000.0}]
  if {$::memory_model eq "added"} { return [expr {$watts + $figure}] }
  return $figure
}

# Sum the port's power
set port_watts 0.0
set port_memories 0
foreach {name cell watts} [read_power_table $::env(PORT_POWER)] {
  set memory [memory_watts $cell $watts]
  if {$memory ne ""} {
    set watts $memory
    incr port_memories
  }
  set port_watts [expr {$port_watts + $watts}]
}
if {$port_memories == 0} { refuse "the port's power table lists no memory" }
figure [format "port %.2f mW with %d memories, memory power %s" [expr {$port_watts * 1000}] $port_memories $memory_model]

# Give every top instance its power
# The table writes names without the escapes that the database keeps.
set plain_names {}
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
set total_watts 0.0
set top_memories 0
set ports 0
set unmatched 0
foreach {name cell watts} [read_power_table $::env(INSTANCE_POWER)] {
  if {![dict exists $plain_names $name]} {
    incr unmatched
    if {$unmatched <= 5} { figure "power table names $name, which the layout lacks" }
    continue
  }
  set memory [memory_watts $cell $watts]
  if {$cell eq "wmb_port"} {
    set watts $port_watts
    incr ports
  } elseif {$memory ne ""} {
    set watts $memory
    incr top_memories
  }
  if {$watts > 0} {
    psm::set_inst_power [dict get $plain_names $name] [sta::cmd_scene] $watts
  }
  set total_watts [expr {$total_watts + $watts}]
}
if {$unmatched > 0} { refuse "$unmatched instance(s) of the power table are not in the layout" }
if {$ports != 8} { refuse "$ports port partitions in the power table, not 8" }
figure [format "top %.2f mW, %d ports and %d top memories" [expr {$total_watts * 1000}] $ports $top_memories]

# Draw the bump pads' feed areas as the rails' pins
# Each feed point stands on an M9 strap of its net, and feeds a square as wide
# as that strap. The top's own supply pins become plain wires, so that the
# analysis feeds each rail at its bumps alone.
set sources_file [open $::env(SOURCES)]
set sources_text [read $sources_file]
close $sources_file
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = (.*)\$" $sources_text -> points]} {
    refuse "$::env(SOURCES) gives no sources for $net_name"
  }
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set pin_wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_bumps] }
  set feed [odb::dbBPin_create $port]
  set count 0
  foreach {-> layer_name x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    if {$layer_name ne "M9"} { refuse "feed point of $net_name on $layer_name, not M9" }
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set under ""
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$point_x >= $left && $point_x <= $right && $point_y >= $bottom && $point_y <= $top} {
        set under $strap
        break
      }
    }
    if {$under eq ""} { refuse "feed point of $net_name at ($x, $y) lies on no M9 strap of the net" }
    set half [expr {([lindex $under 2] - [lindex $under 0]) / 2}]
    odb::dbBox_create $feed $m9 [expr {$point_x - $half}] [expr {$point_y - $half}] [expr {$point_x + $half}] [expr {$point_y + $half}]
    incr count
  }
  if {$count == 0} { refuse "no feed point read for $net_name" }
  $feed setPlacementStatus FIRM
  figure "$net_name fed at $count points on M9"
}

# Solve each rail at the typical corner
set limit_pct [bar ir_drop]
set supply [bar typical_supply]
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
}
foreach net_name {VDD VSS} {
  set voltage_path [file join $::env(CHECK_DIR) ir_$net_name.voltage.csv]
  file delete $voltage_path
  utl::teeStringBegin
  analyze_power_grid -net $net_name -voltage_file $voltage_path
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)\s*V} $report -> worst]} {
    refuse "no worst drop in the report of $net_name"
  }
  set pct [expr {100.0 * $worst / $supply}]
  set node ""
  require_files [list $voltage_path]
  set voltage_file [open $voltage_path]
  gets $voltage_file
  set worst_volts [expr {$net_name eq "VDD" ? 1e9 : -1e9}]
  while {[gets $voltage_file line] >= 0} {
    lassign [split $line ,] inst_name - - x y volts
    if {![string is double -strict $volts]} { refuse "unreadable line in $voltage_path: $line" }
    if {($net_name eq "VDD" && $volts < $worst_volts) || ($net_name eq "VSS" && $volts > $worst_volts)} {
      set worst_volts $volts
      set node "$inst_name at ($x, $y)"
    }
  }
  close $voltage_file
  figure [format "%s drop %.2f %% (%.1f mV) at %s" $net_name $pct [expr {$worst * 1000}] $node]
  if {$pct > $limit_pct} { miss [format "%s drop %.2f %% over %s %%" $net_name $pct $limit_pct] }
}
give_verdict [format "drop at most %s %% on each rail at %.1f mW" $limit_pct [expr {$total_watts * 1000}]]
