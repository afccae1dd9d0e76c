# Scan chain stitching

# Stitch the scan flip-flops into chains by clock group and placement
# Flops are ordered by clock, then in horizontal bands swept in alternate
# directions. Each clock group is cut into one slice a chain, and every chain
# takes its slices with the core clock's last, so each scan output comes from a
# core flop and is timed in the clock of its functional budget. A synchronizer's
# first stage never ends a chain, because the crossing check refuses a scan
# output taken from it.
proc stitch_scan_chains {chain_count first_chain band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Group the flops by clock
  set records {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [lsort [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]]
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend records [list $clocks $band $sweep $inst]
  }
  set records [lsort -integer -index 2 $records]
  set records [lsort -integer -index 1 $records]
  set records [lsort -index 0 $records]
  set flop_count [llength $records]

  # Order the clock groups with the core clock last
  set groups {}
  foreach record $records {
    dict lappend groups [lindex $record 0] $record
  }
  set group_names [lsort [dict keys $groups]]
  set core_index [lsearch -exact $group_names core_clk]
  if {$core_index >= 0} {
    set group_names [concat [lreplace $group_names $core_index $core_index] core_clk]
  }
  if {$flop_count < $chain_count} {
    puts "scan: FAIL, $flop_count scan flip-flops for $chain_count chains"
    exit 1
  }

  # Cut the sequence into chains
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set members {}
    foreach name $group_names {
      set group [dict get $groups $name]
      set size [llength $group]
      set first [expr {$index * $size / $chain_count}]
      set last [expr {($index + 1) * $size / $chain_count - 1}]
      foreach record [lrange $group $first $last] { lappend members [lindex $record 3] }
    }

    # Move a synchronizer stage off the chain's end
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
      if {![string match *stage_first* [[lindex $members $position] getName]]} { break }
    }
    set tail [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $tail]]

    # Join scan_in, each flop in turn and scan_out
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block scan_in_net_$chain]
      [$block findBTerm "scan_in\[$chain\]"] connect $input_net
    }
    set previous_net $input_net
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_out]
        $qn connect $net
      }
      set previous_net [$qn getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getType] eq "CORE_TIELOW" || [string match TIELO* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        } else {
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $old_net
    }
    lappend lengths [llength $members]
  }

  puts "scan: $flop_count flip-flops stitched into $chain_count chains of [join $lengths {, }]"
}
