# Synthesis with the units kept

# Build the level exactly as synth.tcl does, with every module kept as a group of its own cells.
# Optimization still runs across the module borders and the cells are only sorted into their
# modules afterwards, so the netlist holds the same cells as the flat one.
lassign $argv level build_dir threads
set_keep_hierarchy -all -across
source [file join [file dirname [file normalize [info script]]] synth.tcl]
