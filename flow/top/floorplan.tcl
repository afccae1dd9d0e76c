# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/checks.tcl
set_thread_count $::env(THREADS)

# Read the design
source $flow_dir/common/kit_abstracts.tcl
source $flow_dir/common/kit_timing.tcl
source $flow_dir/top/port_views.tcl
read_verilog $::env(NETLIST)
link_design wmb_top
read_constraints $::env(SDC)

# Sort the macros by role
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "wmb_port"} {
    lappend ports [$inst getName]
  } elseif {$master eq "fakeregfile_64x64" && [string match -nocase *u_buf* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set ports [lsort -dictionary $ports]
set buffers [lsort -dictionary $buffers]
if {[llength $ports] != 8 || [llength $buffers] != 8} {
  puts "floorplan: FAIL, expected 8 ports and 8 line buffer macros, found [llength $ports] and [llength $buffers]"
  exit 1
}

# Derive the die from the port outline
# Two rows of four ports face the spine, and the host column closes the east end.
set port_master [[ord::get_db] findMaster wmb_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set width_step 0.432
set height_step 2.16
set row_width [expr {4 * $port_width + 4 * $channel_width + $host_column_width}]
set die_width [expr {$width_step * ceil(($row_width + 2 * $core_margin) / $width_step)}]
set die_height [expr {$height_step * ceil((2 * $port_height + $spine_height + 2 * $edge_strip + 2 * $core_margin) / $height_step)}]
puts [format "floorplan: port %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um" \
  $port_width $port_height $die_width $die_height $spine_height]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the port rows
# Ports 0 to 3 run west to east in the north row, mirrored about x so that
# their channel edge faces the north die edge. Ports 4 to 7 stand as drawn.
# A strip of rows between each row and the die edge holds the channel pins'
# buffers and their hold repair, next to the pins.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set port_pitch [expr {$site_width * ceil(($port_width + $channel_width) / $site_width)}]
set north_y [expr {$core_bottom + $row_height * floor(($core_top - $core_bottom - $port_height - $edge_strip) / $row_height)}]
set south_y [expr {$core_bottom + $row_height * ceil($edge_strip / $row_height)}]
foreach name $ports index {0 1 2 3 4 5 6 7} {
  set x [expr {$core_left + ($index % 4) * $port_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  }
}
set spine_bottom [expr {$south_y + $port_height}]
set spine_top $north_y
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set column_left [expr {$core_left + 4 * $port_pitch}]

# Place the line buffer
# Two columns of four face each other across the tracker and buffer logic,
# centred on the spine. The west column is mirrored to turn its pins east.
set buffer_width 8.36
set buffer_height 28.0
set buffer_pitch [expr {$row_height * ceil(($buffer_height + 0.3) / $row_height)}]
set west_x $column_left
set east_x [expr {$column_left + $site_width * ceil(($buffer_width + $row_piece_floor + 2 * $macro_halo + 4.0) / $site_width)}]
set stack_bottom [expr {$core_bottom + $row_height * round(($spine_middle - 2 * $buffer_pitch - $core_bottom) / $row_height)}]
foreach name $buffers index {0 1 2 3 4 5 6 7} {
  set y [expr {$stack_bottom + (3 - $index % 4) * $buffer_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}
set host_gap [expr {$core_right - ($east_x + $buffer_width)}]
if {$host_gap < $row_piece_floor + 2 * $macro_halo} {
  puts [format "floorplan: FAIL, %.2f um left east of the line buffer for the host pipeline" $host_gap]
  exit 1
}
check_macros

# Place the pins
# Each channel's pins lie on the die edge over its own port. Host, core clock
# and core reset take the east edge, ring and scan the west edge beside the spine.
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^ch([0-7])_} $name -> channel]} {
    dict lappend groups channel$channel $name
  } elseif {[regexp {^(d2h_|h2d_|core_)} $name]} {
    dict lappend groups host $name
  } else {
    dict lappend groups west $name
  }
}
# Each channel pin stands on the die edge straight over its port's pin.
for {set channel 0} {$channel < 8} {incr channel} {
  set edge_y [expr {$channel < 4 ? $die_height : 0.0}]
  foreach name [dict get $groups channel$channel] {
    set port_pin {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "wmb_port"} { set port_pin $iterm }
    }
    if {$port_pin eq ""} { error "channel pin $name reaches no port" }
    lassign [$port_pin getAvgXY] found x y
    place_pin -pin_name $name -layer $channel_pin_layer -location [list [expr {double($x) / $dbu}] $edge_y] \
      -pin_size $channel_pin_size -force_to_die_boundary
  }
}
set_io_pin_constraint -pin_names [dict get $groups host] -region right:*
set_io_pin_constraint -pin_names [dict get $groups west] -region left:[expr {$spine_bottom - 20.0}]-[expr {$spine_top + 20.0}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0

# Insert taps and end caps
# Row pieces in the channels between ports are under the tap floor and are dropped,
# so the channels carry wires only.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_piece_floor

# Build the power grid
source $flow_dir/top/power.tcl

# Save the stage
write_db $::env(OUT_DIR)/1_floorplan.odb
write_def $::env(OUT_DIR)/1_floorplan.def
exit
