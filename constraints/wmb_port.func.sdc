# Port partition, functional mode

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ch_clk -period 2500 [get_ports ch_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ch_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode selection
# Hold the clock muxes on their functional inputs, because scan_clk is not timed in this mode.
set_case_analysis 0 [get_ports scan_mode]
# Hold the shift enable low, so that the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register files by 10%, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The spine costs up to 150 ps between the top's pins and a port's inner edge: about 330 um of
# repeated M7 (12.5 ohm/um, 0.15 fF/um) at SS. The budgets below are the top's with that wire added.
source /opt/signoff/sdc.tcl

# Line bus and line ready
# The top captures the line bus after four selection stages and up to 330 um of spine, about
# 180 ps, 150 ps and 30 ps of setup at SS. line_ready comes back over the same wire from a
# flip-flop at the spine's east end. Each direction gets 450 ps, which leaves the port 690 ps.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports line_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports line_ready*]
set_output_delay {*}$core_outside -max 450 [get_ports {line_valid line_kind line_addr* line_mask* line_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {line_valid line_kind line_addr* line_mask* line_data*}]

# Channel
# The channel pins sit under the top's chN pins at the die edge, so the top's 1250 ps grows by
# only 50 ps. They count from the clock at the pin, because the channel forwards ch_clk with its data.
set_input_delay -clock ch_clk -max 1300 [get_ports {ch_valid ch_data* ch_be* ch_addr* ch_offset*}]
set_input_delay -clock ch_clk -min 0 [get_ports {ch_valid ch_data* ch_be* ch_addr* ch_offset*}]
set_output_delay -clock ch_clk -max 1300 [get_ports ch_ready]
set_output_delay -clock ch_clk -min 0 [get_ports ch_ready]

# Register ring
# The longest hop between ring nodes, port 3 to port 4, is about 500 um and 300 ps at SS. With
# 6000 ps at each end a node keeps 3700 ps inside and the hop gets 2300 ps, against the top's 5000 ps.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 6000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 6000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan
# Half the core period at the top (588 ps), plus the spine.
set_input_delay {*}$core_outside -max 738 [get_ports {scan_clk scan_in* scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_clk scan_in* scan_en scan_mode}]
set_output_delay {*}$core_outside -max 738 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# Bound each asynchronous reset to one period of its own clock and leave hold out, because each
# goes straight into a two-flop synchronizer. Each starts at the arrival that the top's
# constraints hold at this pin: 400 ps along the spine for core_rst_n and ring_rst_n, and the
# channel budget plus 150 ps for ch_rst_n.
# The input delays also clock each reset input, so that the synchronizer's first stage is a
# constrained endpoint. The maximum delays take the place of these setup checks.
set_input_delay -clock core_clk 400 [get_ports core_rst_n]
set_input_delay -clock ch_clk 1400 [get_ports ch_rst_n]
set_input_delay -clock ring_clk 400 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 2500 -from [get_ports ch_rst_n]
set_false_path -hold -from [get_ports ch_rst_n] -to [get_clocks ch_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk]

# Crossings
# Bound the ingress FIFO's Gray pointers, words and reset handshake to one core period, so that a
# pointer's bits arrive within one period of the faster clock and a word settles before it is read.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]

# Bound the ring node's access handshake and its held address and data to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Bound the scan hops from the channel into the ring node to one channel period.
# No functional path joins ch_clk and ring_clk: the only paths are four scan hops from channel
# flip-flops into the ring node's held fields, which carry data only while scan_en is high. Shift
# mode clocks both ends from scan_clk and times the hops there, with their hold.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks ch_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks ring_clk]
