# Top placement with repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
set_thread_count $::env(THREADS)

# Read the global placement
source $flow_dir/common/kit_timing.tcl
source $flow_dir/top/port_views.tcl
read_db $::env(OUT_DIR)/3_global_place.odb
read_constraints $::env(SDC)
source $flow_dir/common/timing_setup.tcl
estimate_parasitics -placement
report_placed_timing "before repair"

# Repair slew, load and fanout
# The functional SDC holds scan_clk low, so its net stays whole for the clock
# tree stage, which buffers it as a clock.
repair_design

# Legalize before timing repair
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100

# Legalize and tidy
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

# Report the placed timing
estimate_parasitics -placement
report_placed_timing "placed"
report_worst_paths $::env(OUT_DIR)/4_place.paths.rpt 20
report_utilization_figures

# Save the stage
write_db $::env(OUT_DIR)/4_place.odb
write_def $::env(OUT_DIR)/4_place.def
write_verilog $::env(OUT_DIR)/4_place.v
exit
