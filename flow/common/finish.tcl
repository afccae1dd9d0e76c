# Fill and final database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$::env(FLOW_LEVEL)/settings.tcl
source $flow_dir/common/checks.tcl
set_thread_count $::env(THREADS)

# Read the routed layout
source $flow_dir/common/kit_abstracts.tcl
read_db $::env(OUT_DIR)/$::env(ROUTED_STAGE).odb

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Count the router's violations again
drt::check_drc -output_file $::env(OUT_DIR)/8_final.drc.rpt
set report_file [open $::env(OUT_DIR)/8_final.drc.rpt]
set marker_count [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file
puts "finish: $marker_count router violation(s) after fill"
if {$marker_count > 0} { error "$marker_count router violation(s) after fill" }

# Save the final stage
write_db $::env(OUT_DIR)/8_final.odb
write_def $::env(OUT_DIR)/8_final.def
write_verilog $::env(OUT_DIR)/8_final.v
exit
