# bc_data[5] with a budget 10 ps above that of its source
/\[get_ports {bc_data\[5\]}\]$/s/^set_input_delay 680\.0000 /set_input_delay 690.0000 /
