# Port global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/port/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan_stitch.tcl
set_thread_count $::env(THREADS)

# Read the scan floorplan
source $flow_dir/common/kit_timing.tcl
read_db $::env(OUT_DIR)/2_scan.odb
read_constraints $::env(SDC)
source $flow_dir/common/timing_setup.tcl

# Hold the floorplan to its rules
check_constrained
check_macros
check_supplies 0

# Place for wire length
# This first pass only orders the scan chains, so it leaves the netlist alone.
global_placement -density $placement_density -random_seed $placement_seed

# Stitch the chains by placement
stitch_scan_chains $scan_chain_count 0 10.0

# Place again with timing
global_placement -timing_driven -density $placement_density -random_seed $placement_seed
global_connect
check_constrained
check_macros
check_supplies 0

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Save the stage
write_db $::env(OUT_DIR)/3_global_place.odb
write_def $::env(OUT_DIR)/3_global_place.def
write_verilog $::env(OUT_DIR)/3_global_place.v
exit
