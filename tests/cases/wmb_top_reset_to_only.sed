# Put back the reset bound that names only the ports' pins, which the bounds
# from the die pins outrank, so that each port pin is held to a whole period.
/-from \[get_ports core_rst_n\] -to \[get_pins u_port\*\/core_rst_n\]/c\
set_max_delay -ignore_clock_latency 150 -to [get_pins {u_port*/core_rst_n u_port*/ring_rst_n u_port*/ch_rst_n}]
/-from \[get_ports ring_rst_n\] -to \[get_pins u_port\*\/ring_rst_n\]/d
/-to \[get_pins u_port\${channel}\/ch_rst_n\]/d
