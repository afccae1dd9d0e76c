# Top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the cell grid and the upper mesh
# M8 and M9 carry every port's current from the bumps, so they are laid at
# 1.8 um, under the kit's 2 um width limit, and as dense as the 1 um spacing
# of wide metal allows. The cut pitches keep the via arrays inside the kit's
# V6 and V8 spacing.
define_pdn_grid -name cells -pins $supply_pin_layer
add_pdn_stripe -grid cells -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cells -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid cells -layer M8 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid cells -layer M9 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}
add_pdn_connect -grid cells -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cells -layers {M7 M8}
add_pdn_connect -grid cells -layers {M8 M9} -cut_pitch 0.114

# Join the ports' M6 supply pins to dense M7 straps
# A port's current rises from its M6 pins, so every pin is crossed by an M7
# strap of its net every 2.7 um. The top routes no signal over a port.
define_pdn_grid -name ports -macro -cells wmb_port -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid ports -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 1.0
add_pdn_connect -grid ports -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid ports -layers {M7 M8}

# Reach the line buffer's M4 bars
define_pdn_grid -name buffers -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# List the bump feed points for the IR check
# The bumps of each rail stand on a square array, VSS offset by half a pitch
# in both directions from VDD, so that every edge has bumps of both rails. A
# bump's square pad covers a length of each M9 strap of its net under it, and
# each such length is fed as squares of the strap's width, because M9 is thin
# enough that a bump fed at one point overstates the drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_pad [expr {$bump_pad / 2.0}]
set sources_file [open $::env(OUT_DIR)/power_sources.toml w]
puts $sources_file "# Bump feed points of the top's grid, written by flow/top/power.tcl from the floorplan"
puts $sources_file "\[power\]"
set bumps_file [open $::env(OUT_DIR)/power_bumps.csv w]
puts $bumps_file "net,x_um,y_um,pad_um,feed_points"
foreach net_name {VDD VSS} offset {0.5 1.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
      lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} { error "no M9 strap on $net_name" }
  set points {}
  set bumps 0
  for {set y [expr {$bump_pitch * $offset}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch * $offset}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap left right bottom top
        if {$left < $x - $half_pad || $right > $x + $half_pad} { continue }
        set width [expr {$right - $left}]
        set from [expr {max($bottom, $y - $half_pad)}]
        set to [expr {min($top, $y + $half_pad)}]
        for {set point_y [expr {$from + $width / 2.0}]} {$point_y + $width / 2.0 <= $to + 1e-6} {set point_y [expr {$point_y + $width}]} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2.0}] $point_y]
          incr fed
        }
      }
      if {$fed > 0} {
        puts $bumps_file [format "%s,%.3f,%.3f,%.3f,%d" $net_name $x $y $bump_pad $fed]
        incr bumps
      }
    }
  }
  puts $sources_file "sources.$net_name = \[[join $points {, }]\]"
  puts "power: $bumps $net_name bumps, [llength $points] feed points on [llength $straps] M9 straps"
}
close $sources_file
close $bumps_file
