# Top layout settings

# Floorplan
set core_margin 2.16
set channel_width 6.48
set spine_height 56.16
set host_column_width 60.0
set macro_halo 2.0
set row_piece_floor 14.0
set tap_distance 25.0

# Power grid
set supply_pin_layer M9
set bump_pitch 50.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# Placement
set placement_density 0.60
set placement_seed 1

# Scan
set scan_chain_count 4
set first_scan_chain 32
