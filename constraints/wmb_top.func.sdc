# Top level, functional mode

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]

foreach channel {0 1 2 3 4 5 6 7} {
    create_clock -name ch${channel}_clk -period 2500 [get_ports ch${channel}_clk]
    set_clock_uncertainty -setup 75 [get_clocks ch${channel}_clk]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# Mode selection
# Hold the clock muxes on their functional inputs, because scan_clk is not timed in this mode.
set_case_analysis 0 [get_ports scan_mode]
# Hold the shift enable low, so that the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_clk low, as it is outside shift. The ports' views carry the arcs of both modes, and
# this silences their shift arcs.
set_case_analysis 0 [get_ports scan_clk]
# Hold the scan inputs low as well. They reach only scan inputs of flip-flops, which take data only
# while scan_en is high, and the longest of them run 330 um from the west edge.
set_case_analysis 0 [get_ports scan_in*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the line buffer's register files by 10%, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Host interface
set core_outside [at_mean_arrival core_clk]
set host_inputs [get_ports {
    d2h_req_credit d2h_data_credit d2h_rsp_credit
    h2d_req_valid h2d_req_opcode* h2d_req_addr* h2d_req_uqid*
    h2d_rsp_valid h2d_rsp_opcode* h2d_rsp_cqid*
    h2d_data_valid h2d_data_cqid* h2d_data_data*
}]
set host_outputs [get_ports {
    d2h_req_valid d2h_req_opcode* d2h_req_addr* d2h_req_cqid*
    d2h_data_valid d2h_data_fwd d2h_data_tag* d2h_data_data*
    d2h_rsp_valid d2h_rsp_opcode* d2h_rsp_uqid* d2h_rsp_void d2h_rsp_cqid*
    h2d_req_credit h2d_rsp_credit h2d_data_credit
}]
set_input_delay {*}$core_outside -max 470 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 470 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Channels
# Channel budgets count from the clock at the pin, because each channel forwards its own clock with its data.
foreach channel {0 1 2 3 4 5 6 7} {
    set channel_inputs [get_ports "ch${channel}_valid ch${channel}_data* ch${channel}_be* ch${channel}_addr* ch${channel}_offset*"]
    set_input_delay -clock ch${channel}_clk -max 1250 $channel_inputs
    set_input_delay -clock ch${channel}_clk -min 0 $channel_inputs
    set_output_delay -clock ch${channel}_clk -max 1250 [get_ports ch${channel}_ready]
    set_output_delay -clock ch${channel}_clk -min 0 [get_ports ch${channel}_ready]
}

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan
set_input_delay {*}$core_outside -max 588 [get_ports {scan_clk scan_in* scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_clk scan_in* scan_en scan_mode}]
set_output_delay {*}$core_outside -max 588 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# Bound each asynchronous reset to one period of its own clock and leave hold out, because each
# goes straight into the two-flop synchronizers of the top and of every port.
# Clock the top's own reset inputs too, so that its synchronizers' first stages are constrained
# endpoints. The maximum delays take the place of these setup checks.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Bound each channel reset to one channel period on its way to its port's synchronizer.
foreach channel {0 1 2 3 4 5 6 7} {
    set_input_delay -clock ch${channel}_clk -max 1250 [get_ports ch${channel}_rst_n]
    set_input_delay -clock ch${channel}_clk -min 0 [get_ports ch${channel}_rst_n]
    set_max_delay -ignore_clock_latency 2500 -from [get_ports ch${channel}_rst_n]
    set_false_path -hold -from [get_ports ch${channel}_rst_n]
}

# Bound each reset's wire from its die pin to the ports' pins by the arrival that each port's
# constraints take as its reset input delay: 400 ps along the spine for core_rst_n and
# ring_rst_n, and the channel budget plus 150 ps for a channel reset. A channel reset's wire is
# short, but it also carries the hold buffers that shift mode needs at the port's pin. Each bound
# names both ends, because a -from exception outranks a -to exception and the whole-period
# bounds above would otherwise hold.
set_max_delay -ignore_clock_latency 400 -from [get_ports core_rst_n] -to [get_pins u_port*/core_rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports ring_rst_n] -to [get_pins u_port*/ring_rst_n]
foreach channel {0 1 2 3 4 5 6 7} {
    set_max_delay -ignore_clock_latency 1400 -from [get_ports ch${channel}_rst_n] -to [get_pins u_port${channel}/ch_rst_n]
}
set_false_path -hold -to [get_pins {u_port*/core_rst_n u_port*/ring_rst_n u_port*/ch_rst_n}]

# Crossings
# Bound the top ring node's access handshake and its held address and data to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
