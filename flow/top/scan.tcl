# Top scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/scan_swap.tcl
set_thread_count $::env(THREADS)

# Read the floorplan
source $flow_dir/common/kit_timing.tcl
source $flow_dir/top/port_views.tcl
read_db $::env(OUT_DIR)/1_floorplan.odb

# Swap the flip-flops
swap_scan_flops scan_en
global_connect

# Save the stage
write_db $::env(OUT_DIR)/2_scan.odb
write_def $::env(OUT_DIR)/2_scan.def
write_verilog $::env(OUT_DIR)/2_scan.v
exit
