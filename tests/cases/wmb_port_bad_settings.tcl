# Port settings that break the floorplan rules

# Floorplan
set utilization_target 0.62
set aspect_ratio 1.6
set long_side_floor 116.0
set core_margin 1.08
set macro_halo 2.0
set row_piece_floor 14.0
set tap_distance 25.0

# Power grid
set supply_pin_layer M7
set strap_pitch 5.4

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layers_vertical {M7}
set pin_layers_horizontal {M4}

# Placement
set placement_density 0.68
set placement_seed 1

# Scan
set scan_chain_count 4
