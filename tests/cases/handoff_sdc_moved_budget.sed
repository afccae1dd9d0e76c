# Move the line_ready setup budget of the port's functional hand-off file from 450 ps to 452 ps
s/^\(set_input_delay -clock core_clk -reference_pin .* -max \)450\( \[get_ports line_ready\*\]\)$/\1452\2/
