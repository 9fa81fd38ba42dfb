# Sourced by every layout stage after its constraints.
# Timing, repair and reports aim at the sign-off's reading of the layout. The sign-off times
# without crosstalk, so wires that switch nearby are not taken to hasten early edges or
# delay late ones here either: with the default factor of 2, hold repair added about
# 40,000 buffers and setup read a quarter of the period worse than the sign-off found.
# Late data are read from the tables as they stand, as the sign-off reads them. The default
# share of 0.94 for libraries under 1.2 V, with the stack and port terms, read setup 11 ps
# and the descriptor inputs 10 ps kinder than the sign-off on run k9's layout.
set_signoff_aim -coupling 1 -share 1 -stacks 0 -ports 0

# Every input port keeps a buffer of its own. Repair had moved part of apb_rst_n's loads
# behind a new buffer and left a synchronizer's reset pin on the port itself, which the
# sign-off's electrical check fails.
set_opt_config -keep_port_buffers 1

# Routing stages end with the router's own check for open and unrouted nets.
proc route_checks {} {
    check_wiring
}
