# Scan flip-flop swap

# Replace each plain flip-flop by its scan twin
# The twin keeps the flop's name, so equivalence and sign-off still find it.
# SDFHx1 to x3 have the same single QN output as DFFHQNx1 to x3, and no reset.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} {
    puts "scan: FAIL, port $scan_enable_port has no net"
    exit 1
  }

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] && ![string match SDF* $master_name]} { continue }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      if {![string match SDF* $master_name]} { lappend refused "[$inst getName] ($master_name)" }
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan_twin]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name

    # Loop the scan input to the flop's own output until the chains are stitched
    set output [$scan findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_scan_out]
    }
    [$scan findITerm SI] connect [$output getNet]
    incr swapped
  }

  # Refuse flops without a scan twin
  if {[llength $refused] > 0} {
    puts "scan: FAIL, [llength $refused] flip-flop(s) have no scan twin, such as [lindex $refused 0]"
    exit 1
  }
  puts "scan: $swapped flip-flops swapped for scan flip-flops"
  return $swapped
}
