create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 550 -clock clk [get_ports no_such_port]
