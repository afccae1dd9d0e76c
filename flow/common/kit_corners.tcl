# Kit timing at two corners and two modes

# Pick the library files of each corner
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
foreach corner {SS FF} {
  set corner_libraries($corner) {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend corner_libraries($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend corner_libraries($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# Read cell timing of both corners
# The register files ship one typical view, so both corners share it and the
# SDC derates it.
set macro_libraries [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib]
foreach library [concat $corner_libraries(SS) $corner_libraries(FF) $macro_libraries] {
  read_liberty $library
}

# Time each mode at both corners
# Scenes are named MODE_CORNER. They must exist before the SDC is read, so
# that the port budgets find the register arrivals of every corner.
proc define_timing_scenes {modes} {
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $::corner_libraries($corner) $::macro_libraries]
    }
  }
  set_mode [lindex $modes 0]
}

# Read the constraints of each mode
# The timing graph is built first, because the FF libraries warn of two XOR
# arcs while it is built, and those notes must not count as faults of the
# constraints. Behind a built tree every clock is propagated.
proc read_mode_constraints {modes} {
  sta::worst_slack -max
  foreach mode $modes {
    read_constraints $::env([dict get {func SDC shift SHIFT_SDC} $mode]) $mode
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
