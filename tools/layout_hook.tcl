# Sourced by every layout stage after its constraints.
# Timing, repair and reports aim at the sign-off's reading of the layout.
set_signoff_aim
