source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "cta.sdc: no mode $mode"
}

# CLOCKS
create_clock -name clk -period [dict get {func 1000 shift 10000} $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period [dict get {func 4000 shift 10000} $mode] [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 120 [get_clocks hclk]

# MODE
# The flow leaves scan_en free (scan_enable_free) so that shift paths get hold repair
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # scan_en selects every flop's scan input, every clock gate's test enable and the reset bypass. It is low in
    # func and high in shift.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, and the tile's views are abstracts that flat timing reads a few ps apart, so
# both take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */cta_tile}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */cta_tile}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the top's own registers. A session that loads the tiles' netlists as
# well (flat timing) would take their registers into the mean, so it names in port_reference_pins the register that
# the top alone chooses, {clock pin} for each clock.
proc port_outside {clock} {
    if {[info exists ::port_reference_pins] && [dict exists $::port_reference_pins $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::port_reference_pins $clock]]]
    }
    return [at_mean_arrival $clock]
}
set core_outside [port_outside clk]
set fabric_outside [port_outside hclk]

proc port_budget {outside direction budget ports {add {}}} {
    set_${direction}_delay {*}$outside -max $budget {*}$add [get_ports $ports]
    set_${direction}_delay {*}$outside -min 0 {*}$add [get_ports $ports]
}

set core_inputs {fill_valid fill_addr[*] fill_data[*] drain_ready}
set core_outputs {fill_ready drain_valid drain_tag[*] drain_data[*]}
set fabric_inputs {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}
set fabric_outputs {hreadyout hresp hrdata[*] irq}
# Chains 0 to 7 shift on clk and chain 8 on hclk
set core_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

if {$mode eq "func"} {
    # Fill and drain
    port_budget $core_outside input 400 $core_inputs
    port_budget $core_outside output 450 $core_outputs

    # AHB-Lite, with hresetn synchronous to hclk
    port_budget $fabric_outside input 2000 $fabric_inputs
    port_budget $fabric_outside output 2000 $fabric_outputs

    # Scan
    port_budget $core_outside input 500 [concat scan_en $core_scan_inputs]
    port_budget $fabric_outside input 500 scan_en -add_delay
    port_budget $fabric_outside input 500 {scan_in[8]}
    port_budget $core_outside output 500 $core_scan_outputs
    port_budget $fabric_outside output 500 {scan_out[8]}
} else {
    # Every port moves at most once in a 10 ns shift cycle. The reset comes from the pin in shift, so rst_n is timed
    # like any other input of its domain.
    port_budget $core_outside input 4000 [concat rst_n scan_en $core_inputs $core_scan_inputs]
    port_budget $fabric_outside input 4000 scan_en -add_delay
    port_budget $fabric_outside input 4000 [concat $fabric_inputs {scan_in[8]}]
    port_budget $core_outside output 4000 [concat $core_outputs $core_scan_outputs]
    port_budget $fabric_outside output 4000 [concat $fabric_outputs {scan_out[8]}]
}

# CROSSINGS
# clk and hclk are asynchronous. Every path between them ends at a two-flop synchronizer, or at configuration
# registers that load only on a synchronized start, so it is held to one core period without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between asynchronous clocks: the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, from the fabric to the core: one core period, without clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks: the synchronizers take any arrival
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# CORE RESET
if {$mode eq "func"} {
    # rst_n is asynchronous at its pin. It clears the two flops of its synchronizer and, through them, gates
    # fill_ready, drain_valid, the fill skid buffer's push and the drain buffer's transfer, so it is held to one
    # core period without clock latency. The kit models the clear to QN as a preset arc, which OpenSTA times only
    # with preset and clear arcs enabled.
    set ::sta_preset_clear_arcs_enabled 1
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    # No hold or removal check on an asynchronous pin
    set_false_path -hold -from [get_ports rst_n]
}
