$a set_input_transition 20 [get_ports scan_enable]
