# CLOCK
# Clock edits on the routed tile (port registers moved to earlier taps, far clock pins buffered) moved u_drain's
# first_pending 77 ps later on the clock, and hold repair then padded its path to the weight store: setup went from
# -43.9 to -301.8 ps. They stay off until they are judged with the tap's wire.
set eco_clock_edits 0
# Sign-off holds register clock pins to 60 ps at the typical corner, where a wire-bound slew reads about as at SS
set clock_slew_target 50.0
# Port registers must stay within 50 ps of the mean clock arrival at every corner, and the slow one spreads most
set port_skew_target 25.0

# REPAIR
# Repair buffers a net by its own wire estimate, which sees neither the detours nor the M2 and M3 resistance of the
# routed wire, so the slew target stays 20% under the limit. Wires over 120 um are split as well: only the nets that
# repair changes are routed again (at 60 um, with every net routed again, setup lost 250 ps).
set eco_max_wire_length 120
set eco_slew_margin 20
# ps, 20% under the slew limit of 320 ps at SS, and the buffer that such a wire takes halfway
set eco_wire_slew 256.0
set wire_buffer BUFx6f_ASAP7_75t_L

# Hold buffers of the last resort, and their rounds
set hold_buffer BUFx2_ASAP7_75t_L
set hold_passes 3

# Detailed routes of the ECO: each after the first runs with the nets of DRT-1231's pins unrouted
set eco_route_attempts 4

# Percent of nets, the most critical, that global routing routes first and on the layers of least resistance. The
# long nets from the weight registers and activation lanes into the PEs took 50 to 100 ps more or less from one whole
# route to the next; with these a first round on the fifth build's routed tile read -16.3 ps after its route, against
# -62.9 to -111.3 ps without.
set eco_critical_nets 10

# LAST ROUND
# The last round repairs setup and wire length only where they miss on the first round's extracted wires. Hold and
# slew keep margins: the whole route after the round moves hold at FF by up to 13 ps (+1.6 ps on its estimate, -11.6
# ps routed, in the ECO at 258c630 on the sixth clean build's tile) and left 6 pins over the slew limit.
if {$::env(ECO_LAST_ROUND)} {
    set eco_slew_margin 10
    set eco_max_wire_length 0
    set eco_wire_slew 320.0
    set repair_setup_margin 0.0
    set hold_margin 15.0
}
