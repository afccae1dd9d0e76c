# Top IR drop check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read the routed top
require_files [list $::env(DB) $::env(INSTANCE_POWER) $::env(PORT_POWER) $::env(SOURCES) $::env(KIT_RC)]
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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
  set ohms [expr {$kohms * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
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

# Take each memory at the specification's power
proc memory_watts {cell} {
  if {![info exists ::limit(memory_power,$cell)]} { return "" }
  return [expr {$::limit(memory_power,$cell) / 1000.0}]
}

# Sum the port's power
# The memories count at the specification's figure in place of their views'.
set port_watts 0.0
set port_memories 0
foreach {name cell watts} [read_power_table $::env(PORT_POWER)] {
  set fixed [memory_watts $cell]
  if {$fixed ne ""} {
    set watts $fixed
    incr port_memories
  }
  set port_watts [expr {$port_watts + $watts}]
}
if {$port_memories == 0} { refuse "the port's power table lists no memory" }
figure [format "port %.2f mW with %d memories at the specification's power" [expr {$port_watts * 1000}] $port_memories]

# Give every top instance its power
set total_watts 0.0
set top_memories 0
set ports 0
set unmatched 0
foreach {name cell watts} [read_power_table $::env(INSTANCE_POWER)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr unmatched
    if {$unmatched <= 5} { figure "power table names $name, which the layout lacks" }
    continue
  }
  set fixed [memory_watts $cell]
  if {$cell eq "wmb_port"} {
    set watts $port_watts
    incr ports
  } elseif {$fixed ne ""} {
    set watts $fixed
    incr top_memories
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total_watts [expr {$total_watts + $watts}]
}
if {$unmatched > 0} { refuse "$unmatched instance(s) of the power table are not in the layout" }
if {$ports != 8} { refuse "$ports port partitions in the power table, not 8" }
figure [format "top %.2f mW, %d ports and %d top memories" [expr {$total_watts * 1000}] $ports $top_memories]

# Read the bump feed points
# Each point feeds a square as wide as the M9 strap under it.
set sources_file [open $::env(SOURCES)]
set sources_text [read $sources_file]
close $sources_file
set supply [bar typical_supply]
set source_size 1.6
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  if {![regexp -line "^sources\\.$net_name = (.*)\$" $sources_text -> points]} {
    refuse "$::env(SOURCES) gives no sources for $net_name"
  }
  set vsrc_path [file join $::env(CHECK_DIR) ir_$net_name.vsrc]
  set vsrc_file [open $vsrc_path w]
  set count 0
  foreach {-> layer_name x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    if {$layer_name ne "M9"} { refuse "feed point of $net_name on $layer_name, not M9" }
    puts $vsrc_file "$x, $y, $source_size, $volts"
    incr count
  }
  close $vsrc_file
  if {$count == 0} { refuse "no feed point read for $net_name" }
  set vsrc($net_name) $vsrc_path
  figure "$net_name fed at $count points on M9"
}

# Solve each rail at the typical corner
set limit_pct [bar ir_drop]
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
}
foreach net_name {VDD VSS} {
  set voltage_path [file join $::env(CHECK_DIR) ir_$net_name.voltage.csv]
  with_output_to_variable report {analyze_power_grid -net $net_name -vsrc $vsrc($net_name) -voltage_file $voltage_path}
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
