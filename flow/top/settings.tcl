# Top layout settings

# Floorplan
set core_margin 2.16
set channel_width 6.48
set spine_height 84.24
set edge_strip 5.4
set host_column_width 60.0
set macro_halo 2.0
set row_piece_floor 14.0
set tap_distance 25.0

# Power grid
set supply_pin_layer M9
set bump_pitch 40.0
set bump_pad 16.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set channel_pin_layer M5
set channel_pin_size {0.024 0.084}

# Placement
set placement_density 0.60
set placement_seed 1

# Scan
set scan_chain_count 4
set first_scan_chain 32

# Clock tree
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set register_delay_buffer BUFx6f_ASAP7_75t_L
set schedule_tolerance 20
set hold_margin 10
set scan_root_buffer BUFx12f_ASAP7_75t_L
set scan_branch_buffer BUFx8_ASAP7_75t_L
set scan_wire_length 100
set scan_repeater_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set balance_tolerance 20
set ring_delay_buffer BUFx4f_ASAP7_75t_L

# Global route
set routing_layer_adjustments {M2 0.5 M3 0.4 M4-M7 0.3}

# Timing ECO
set eco_setup_margin 10
set eco_hold_margin 5
set port_buffer BUFx4f_ASAP7_75t_L
set clock_pin_slew_ss 62.0
set leaf_upsize_buffer BUFx16f_ASAP7_75t_L

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
