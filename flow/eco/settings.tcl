# Boundary ECO settings

# Pins that get a boundary buffer
# Host and ring data pins only: clocks and resets keep their trees and
# synchronizers as the top's flow built them.
set boundary_pin_pattern {^(h2d_|d2h_|ring_in_|ring_out_)}

# Farthest a pin's first or last cell may stand, pin centre to cell centre in um
# The rows begin 2.16 um inside the die, and the 52 ring outputs stand in
# 4 um of the west edge below the first row beside them, whose buffers fill
# the rows above to 8.6 um from their pins. No site lies within 5 um of them.
set boundary_reach 9.0

# Buffer at the pin
set boundary_buffer BUFx4f_ASAP7_75t_L
