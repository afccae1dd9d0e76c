# Top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the cell grid and the upper mesh
# M8 and M9 carry every port's current from the bumps, so they are wide and
# dense. The cut pitches keep the via arrays inside the kit's V6 and V8 spacing.
define_pdn_grid -name cells -pins $supply_pin_layer
add_pdn_stripe -grid cells -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cells -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid cells -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid cells -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 3.0
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}
add_pdn_connect -grid cells -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cells -layers {M7 M8}
add_pdn_connect -grid cells -layers {M8 M9} -cut_pitch 0.114

# Join the ports' M6 supply pins to the M7 straps
define_pdn_grid -name ports -macro -cells wmb_port -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid ports -layers {M6 M7} -cut_pitch 0.078

# Reach the line buffer's M4 bars
define_pdn_grid -name buffers -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# List the bump feed points for the IR check
# Each rail has a bump every 50 um in both directions, VSS offset by half a pitch
# from VDD. A bump's pad covers 16 um of the nearest M9 strap of its net, which
# is fed at five points along it, because M9 is thin enough that one point a
# bump overstates the drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources_file [open $::env(OUT_DIR)/power_sources.toml w]
puts $sources_file "# Bump feed points of the top's grid, written by flow/top/power.tcl from the floorplan"
puts $sources_file "\[power\]"
foreach net_name {VDD VSS} offset {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} { error "no M9 strap on $net_name" }
  set points {}
  set bumps 0
  for {set y [expr {$bump_pitch * (0.5 + $offset)}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch * (0.5 + $offset)}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
      set strap_x [lindex $straps 0 0]
      foreach strap $straps {
        if {abs([lindex $strap 0] - $x) < abs($strap_x - $x)} { set strap_x [lindex $strap 0] }
      }
      # A pad that overhangs a strap's end feeds only the part that it covers.
      set fed 0
      foreach step {-8.0 -4.0 0.0 4.0 8.0} {
        set point_y [expr {$y + $step}]
        foreach strap $straps {
          lassign $strap x_mid bottom top
          if {$x_mid == $strap_x && $point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            incr fed
            break
          }
        }
      }
      if {$fed > 0} { incr bumps }
    }
  }
  puts $sources_file "sources.$net_name = \[[join $points {, }]\]"
  puts "power: $bumps $net_name bumps, [llength $points] feed points on [llength $straps] M9 straps"
}
close $sources_file
