# Top timing view from both levels' netlists

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(THREADS)

# Read the top and its ports flat at one corner
# The view is written from the ports' own netlists and extractions, not from
# their Liberty views, so that a path through a port carries no error of the
# port's view into the top's.
source $flow_dir/common/kit_timing.tcl
source $flow_dir/common/kit_abstracts.tcl
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(OUT_DIR)/8_final.v
link_design -hier wmb_top
read_spef $::env(OUT_DIR)/7_eco.spef
set ports [get_cells -filter "is_hierarchical == 1" u_port*]
if {[llength $ports] != 8} { error "expected 8 port instances, found [llength $ports]" }
foreach port $ports {
  read_spef -path [get_full_name $port] $::env(PORT_SPEF)
}

# Read the view constraints that the views session wrote for this corner
read_sdc $::env(OUT_DIR)/views_$corner.sdc
unset_case_analysis [get_ports {scan_mode scan_en scan_clk scan_in*}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name wmb_top_$corner $::env(OUT_DIR)/wmb_top_$corner.lib
puts "views: $::env(OUT_DIR)/wmb_top_$corner.lib from both levels' netlists"
exit
