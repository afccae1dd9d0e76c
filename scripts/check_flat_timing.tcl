# Flat timing check

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# Read every level at one corner in both modes
source $flow_dir/common/kit_timing.tcl
read_flat_netlists
define_corner_scenes $corner
read_parasitics
check_annotation
read_tree_constraints
set floor [bar slack_floor]

# Refuse endpoints without constraints
foreach mode {func shift} {
  set_mode $mode
  check_constrained
}

# List the worst paths of one scene
proc report_scene_paths {scene delay count path} {
  report_checks -path_delay $delay -scenes $scene -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock -fields {slew capacitance} -digits 1 > $path
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach timing_path [lrange $ends 0 [expr {$count - 1}]] {
    figure [format "  %s %8.1f ps  %s -> %s" [dict get {max setup min hold} $delay] [get_property $timing_path slack] \
      [get_full_name [get_property $timing_path startpoint]] [get_full_name [get_property $timing_path endpoint]]]
  }
}

# Time both modes
set worst_setup 1e30
set worst_hold 1e30
foreach mode {func shift} {
  set scene ${mode}_$corner
  set setup [sta::worst_slack -max -scene $scene]
  set hold [sta::worst_slack -min -scene $scene]
  figure [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $scene \
    $setup [sta::total_negative_slack -max -scene $scene] $hold [sta::total_negative_slack -min -scene $scene]]
  foreach delay {max min} {
    report_scene_paths $scene $delay 5 $::env(CHECK_DIR)/flat_${scene}_[dict get {max setup min hold} $delay].rpt
  }
  if {$setup < $floor} { miss [format "%s setup WNS %.1f ps under %s ps" $scene $setup $floor] }
  if {$hold < $floor} { miss [format "%s hold WNS %.1f ps under %s ps" $scene $hold $floor] }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
figure "path reports in $::env(CHECK_DIR)/flat_*_${corner}_*.rpt"
give_verdict [format "setup WNS %.1f ps, hold WNS %.1f ps at %s (floor %s ps)" $worst_setup $worst_hold $corner $floor]
