# Synthesis of one level

lassign $argv level build_dir threads
set_thread_count $threads
file mkdir $build_dir

# Standard cells at SS
# LVT comes first because the first library sets the time unit (ps). SLVT is offered beside it
# for the late paths, and RVT only for the clock gate cell that the RTL instantiates.
set cell_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty [glob $cell_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty $cell_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $cell_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Register files last
read_liberty $cell_dir/fakeregfile_64x64.lib
read_liberty $cell_dir/fakeregfile_32x46.lib

# Barred cells
# DFFHQx4 has no scan twin, so the scan swap in layout could not replace it. The fractional
# drives are barred as in the kit's own flow, scan cells come only from the swap, and flip-flops
# and latches of RVT are barred so that RVT serves the instantiated clock gates alone.
set_dont_use {
    DFFHQx4_*
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFF*_ASAP7_75t_R
    DHL*_ASAP7_75t_R
    DLL*_ASAP7_75t_R
}

# Design rules
# Keep every register of the RTL under its own name, and in its own polarity, so that sign-off
# can pair the netlist's flip-flops with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set rtl_files [concat [glob rtl/common/*.v] [glob rtl/port/*.v]]
if {$level eq "wmb_top"} {
    set rtl_files [concat $rtl_files [glob rtl/top/*.v]]
    read_rtl -top wmb_top -blackbox wmb_port [lsort $rtl_files]
} else {
    read_rtl -top wmb_port [lsort $rtl_files]
}

# Constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Build
synthesize -stages $build_dir/stages
report_results
report_cell_usage -flat
report_estimate -path_count 4
report_checks -path_count 20

# Netlist
write_netlist $build_dir/synth.v
