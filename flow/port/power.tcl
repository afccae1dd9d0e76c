# Port power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the cell grid
# M6 straps become the port's supply pins, where the top's via stacks land.
# The single-cut stacks from the M2 rails to M5 take most of the drop, so M5
# straps, and with them the stacks, are denser than the M6 pins.
define_pdn_grid -name cells -pins $supply_pin_layer
add_pdn_stripe -grid cells -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}

# Lay the macro grids
# The register files carry their supplies as M4 bars across the full width, so
# M5 straps over each macro pick them up and M6 joins them to the cell grid.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
