# Timing setup for placement

# Estimate wires
# Clock nets are estimated on M5, where the tree will run, instead of the kit's
# average of 51 ohm/um.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Keep cells the kit or the plan rules out
# DFFHQx4 has no scan twin, and the fractional drives congest the rows.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICGx*DC_*}
