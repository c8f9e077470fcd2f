# CLOCK
# Sign-off holds register clock pins to 60 ps at the typical corner, where a wire-bound slew reads about as at SS
set clock_slew_target 50.0
# Port registers must stay within 50 ps of the mean clock arrival at every corner, and the slow one spreads most
set port_skew_target 25.0

# REPAIR
# Repair buffers a net by its own wire estimate, which sees neither the detours nor the M2 and M3 resistance of the
# routed wire. Long wires are split regardless, and the slew target stays 20% under the limit.
set eco_max_wire_length 60
set eco_slew_margin 20

# Hold buffers of the last resort, and their rounds
set hold_buffer BUFx2_ASAP7_75t_L
set hold_passes 3
