source flow/kit.tcl
load_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# M2 loses half its room to pin access and rails, M3 a quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $::env(FLOW_DIR)/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 5 -max_buffer_percent 50
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
route_checks

# REPORTS
# Slack is read on extracted wires, as sign-off reads it; -for_timing hands them to the timer.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
# The flow leaves the test controls free for repair. Sign-off's functional mode holds them,
# so the endpoints are checked with the constraints as written.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $::env(FLOW_DIR)/route_setup.rpt

save_stage route
