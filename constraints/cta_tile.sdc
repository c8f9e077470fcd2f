source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "cta_tile.sdc: no mode $mode"
}

# CLOCK
create_clock -name clk -period [dict get {func 1000 shift 10000} $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flow leaves scan_en free (scan_enable_free) so that shift paths get hold repair
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # scan_en selects every flop's scan input and every clock gate's test enable: low in func, high in shift
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS
# The abstract's timing views are written with TILE_ABSTRACT=1, without drivers or loads. write_timing_model would
# count the drivers into the input arcs and the clock's insertion delay, and the load into every output arc, and
# the top adds its own again.
if {![info exists ::env(TILE_ABSTRACT)] || $::env(TILE_ABSTRACT) ne "1"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 10 [all_outputs]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# CLK PORTS
set outside [at_mean_arrival clk]
set budget [dict get {func 550 shift 4000} $mode]

proc port_budget {direction ports} {
    global outside budget
    set_${direction}_delay {*}$outside -max $budget [get_ports $ports]
    set_${direction}_delay {*}$outside -min 0 [get_ports $ports]
}

# Reset
port_budget input rst_n

# Command
port_budget input {cmd_valid cmd_act_addr[*] cmd_wgt_addr[*] cmd_first cmd_last}
port_budget output cmd_ready

# Fill
port_budget input {fill_valid fill_store fill_addr[*] fill_data[*]}
port_budget output fill_ready

# Drain
port_budget input drain_ready
port_budget output {drain_valid drain_beat drain_data[*]}

# Status
port_budget output busy

# Scan
port_budget input {scan_en scan_in[*]}
port_budget output {scan_out[*]}
