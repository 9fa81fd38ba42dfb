source flow/kit.tcl
load_stage cts 1
set_routing_layers -signal $signal_layers -clock $tree_layers

# CLOCK TRUNK
# The wide trunk needs five M6 or M7 tracks side by side. Routed with the signal nets, it
# lost them where signal wires crowd the band centre: the global router took it down to M4
# for 24 um (run t9), and the detailed router, given guides lifted back to M6 and M7, put
# 12.5 um of its M7 run on M5 (run t11). So the trunk is routed first and alone, global and
# detailed, with every other signal net held back as special for these two calls. The
# other nets are then routed around its wires, which the detailed router loads as they are.
set block [ord::get_db_block]
set trunk_names {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_names [$net getName]
    }
}
if {[llength $trunk_names] == 0} {
    error "route: no net has the clock_trunk rule"
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $trunk_names} {
        $net setSpecial
        lappend held $net
    }
}
puts "clock trunk: [llength $trunk_names] nets routed first, [llength $held] nets held back"
# The scan clock's route takes the same rule and is no clock to the router, so M6 and M7
# are its signal layers for this call.
set_routing_layers -signal $tree_layers -clock $tree_layers
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
foreach net $held {
    $net clearSpecial
}
set_routing_layers -signal $signal_layers -clock $tree_layers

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
