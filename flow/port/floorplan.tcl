# Port floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/port/settings.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)]} { source $::env(SETTINGS_OVERRIDE) }
source $flow_dir/common/checks.tcl
set_thread_count $::env(THREADS)

# Read the design
source $flow_dir/common/kit_abstracts.tcl
source $flow_dir/common/kit_timing.tcl
read_verilog $::env(NETLIST)
link_design wmb_port
read_constraints $::env(SDC)

# Measure cell and macro area
# Flip-flops are counted at the size of their scan twin, which the scan stage swaps in next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d cells, %d flip-flops, cell area %.1f um2 (scan twins counted), macro area %.1f um2" \
  [llength [$block getInsts]] $flop_count $cell_area $macro_area]

# Derive the outline
# Taps and end caps take about 0.5 % of the core, so they are sized in at that share.
set site_width 0.054
set row_height 0.27
set width_step 0.432
set height_step 2.16
set core_area [expr {($cell_area + $macro_area) / ($utilization_target - 0.005)}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]
if {$core_height < $long_side_floor} {
  set core_height $long_side_floor
  set core_width [expr {$core_area / $core_height}]
}
set die_width [expr {$width_step * round(($core_width + 2 * $core_margin) / $width_step)}]
set die_height [expr {$height_step * round(($core_height + 2 * $core_margin) / $height_step)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]

# Hold the outline to the one frozen with the RTL
# After RTL freeze a netlist that moves the outline stops here, because the
# top's floorplan and the hand-off views rest on it.
lassign $frozen_die frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.0005 || abs($die_height - $frozen_height) > 0.0005} {
  puts [format "floorplan: FAIL, the netlist gives a %.3f x %.3f um die, not the frozen %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
  exit 1
}

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Sort the macros by role
set merge_macros {}
set valid_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_32x46"} {
    lappend tag_macros $name
  } elseif {$master eq "fakeregfile_64x64" && [string match -nocase *valid* $name]} {
    lappend valid_macros $name
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend merge_macros $name
  }
}
set merge_macros [lsort -dictionary $merge_macros]
set tag_macros [lsort -dictionary $tag_macros]
if {[llength $merge_macros] != 8 || [llength $valid_macros] != 1 || [llength $tag_macros] != 2} {
  puts "floorplan: FAIL, expected 8 merge, 1 valid and 2 tag macros, found [llength $merge_macros], [llength $valid_macros], [llength $tag_macros]"
  exit 1
}

# Place the merge columns
# Lanes 0 to 3 stand in the west column and 4 to 7 in the east, top down, so each
# lane reads out under its own quarter of the line bus pins. The west column is
# mirrored so that its pins face the logic between the columns.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set merge_width 8.36
set merge_height 28.0
set merge_pitch [expr {$row_height * ceil(($merge_height + 0.3) / $row_height)}]
set east_x [expr {$core_left + $site_width * floor(($core_right - $core_left - $merge_width) / $site_width)}]
set column_top [expr {$core_bottom + $row_height * floor(($core_top - $core_bottom) / $row_height)}]
foreach name $merge_macros lane {0 1 2 3 4 5 6 7} {
  set slot [expr {$lane % 4}]
  set y [expr {$column_top - ($slot + 1) * $merge_pitch}]
  if {$lane < 4} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

# Place the lookup macros
# The two tag ways stack on the west of the middle group and the byte-valid macro
# abuts them on the east, mirrored, so the compare logic lies west of the group
# and the byte-valid update east of it.
set tag_width 6.08
set tag_height 16.8
set group_center_y [expr {($core_bottom + $core_top) / 2.0}]
set tag_x [expr {$core_left + $site_width * round(($core_right - $core_left) / 2.0 / $site_width) - $site_width * ceil($tag_width / $site_width)}]
set valid_x [expr {$tag_x + $site_width * ceil($tag_width / $site_width)}]
set tag_pitch [expr {$row_height * ceil(($tag_height + 0.3) / $row_height)}]
set group_row [expr {$core_bottom + $row_height * round(($group_center_y - $core_bottom) / $row_height)}]
foreach name $tag_macros slot {0 1} {
  set y [expr {$group_row - $slot * $tag_pitch}]
  place_macro -macro_name $name -location [list $tag_x $y] -orientation R0
}
set y [expr {$group_row + $row_height * round(($tag_height - $tag_pitch - $merge_height) / 2.0 / $row_height)}]
place_macro -macro_name [lindex $valid_macros 0] -location [list $valid_x $y] -orientation MY

# Hold the gaps beside the middle group
set west_gap [expr {$tag_x - ($core_left + $merge_width)}]
set east_gap [expr {$east_x - ($valid_x + $merge_width)}]
if {$west_gap < $row_piece_floor + 2 * $macro_halo || $east_gap < $row_piece_floor + 2 * $macro_halo} {
  puts [format "floorplan: FAIL, rows beside the middle group are %.2f and %.2f um wide" $west_gap $east_gap]
  exit 1
}
check_macros

# Place the pins
# Each lane's 64 data bits and 8 mask bits go in order over that lane's eighth of
# the inner edge. The channel takes the outer edge with its clock and reset.
set lane_pitch [expr {$die_width / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} { lappend names "line_data\[$bit\]" }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} { lappend names "line_mask\[$bit\]" }
  set x0 [expr {$lane * $lane_pitch + 0.5}]
  set x1 [expr {($lane + 1) * $lane_pitch - 0.5}]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1 -group -order
}
set channel_pins {}
set inner_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ch_* $name]} {
    lappend channel_pins $name
  } elseif {![string match line_data* $name] && ![string match line_mask* $name]} {
    lappend inner_pins $name
  }
}
set_io_pin_constraint -pin_names $channel_pins -region bottom:*
set_io_pin_constraint -pin_names $inner_pins -region top:*
# Pins go on every M5 track, because the inner edge carries over 740 pins.
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

# Insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_piece_floor

# Build the power grid
source $flow_dir/port/power.tcl

# Report utilization
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: utilization %.2f %% with scan twins and %.1f um2 of taps" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $tap_area]

# Save the stage
write_db $::env(OUT_DIR)/1_floorplan.odb
write_def $::env(OUT_DIR)/1_floorplan.def
write_sdc $::env(OUT_DIR)/1_floorplan.sdc
exit
