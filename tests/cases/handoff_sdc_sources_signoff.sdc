# Port partition, functional mode, as handed off before the budgets were resolved

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ch_clk -period 2500 [get_ports ch_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode selection
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets
# These still count from the reference register of the sign-off install's script, which an
# integrator without the sign-off install can't find.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports line_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports line_ready*]
set_output_delay {*}$core_outside -max 450 [get_ports {line_valid line_kind line_addr* line_mask* line_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {line_valid line_kind line_addr* line_mask* line_data*}]
