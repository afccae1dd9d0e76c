# Move the line_ready setup budget of the port's functional hand-off file by about 2 ps, to 452 ps
s/^\(set_input_delay -clock core_clk -reference_pin .* -max \)[0-9.]*\( \[get_ports line_ready\*\]\)$/\1452\2/
