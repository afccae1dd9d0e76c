# Top level, functional mode read flat with the ports' insides

# Crossings inside the ports
# Each port bounds its ingress FIFO's Gray pointers, words and reset handshake between ch_clk and
# core_clk to one core period and leaves their hold out. Read flat, the ports' registers take the
# top's clocks, so the same bounds are given for every channel clock. At the top no other path
# joins a channel clock and core_clk.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ch*_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ch*_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ch*_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch*_clk]

# Each port bounds the scan hops from its channel flip-flops into its ring node to one channel
# period and leaves their hold to shift mode, because those hops carry data only while scan_en is
# high. Read flat, the same is given for every channel clock.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks ch*_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ch*_clk] -to [get_clocks ring_clk]
