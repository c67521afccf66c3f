# Loosen the setup budget of one symbol input by 10 ps.
/\[get_ports {sym_data\[5\]}\]$/s/^set_input_delay 376\.0000 \(.* -max .*\)$/set_input_delay 366.0000 \1/
