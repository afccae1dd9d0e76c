# Port layout settings

# Floorplan
set utilization_target 0.56
set aspect_ratio 1.6
set long_side_floor 116.0
set frozen_die {80.352 127.440}
set core_margin 1.08
set macro_halo 2.0
set row_piece_floor 14.0
set tap_distance 25.0

# Power grid
set supply_pin_layer M6
set strap_pitch 5.4
set rail_strap_pitch 3.6

# Routing
set min_routing_layer M2
set max_routing_layer M6
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}
set routing_layer_adjustments {M2 0.5 M3 0.4 M4-M6 0.3}

# Placement
set placement_density 0.68
set placement_seed 1

# Scan
set scan_chain_count 4

# Clock tree
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set register_delay_buffer BUFx6f_ASAP7_75t_L
set schedule_tolerance 20
set hold_margin 10
set ring_delay_buffer BUFx4f_ASAP7_75t_L
set ring_balance_tolerance 20

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
