# The flow's exception from rst_n to every output
set_false_path -setup -from [get_ports rst_n] -to [all_outputs]
