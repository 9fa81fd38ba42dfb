source flow/kit.tcl
load_stage route 1
set_routing_layers -signal $signal_layers -clock $tree_layers

# EXTRACTED WIRES
# The routed design is timed as the sign-off times it, on extracted wires. Extraction
# hands them to the timer only with -for_timing: without it, the repair and reports of
# runs up to t5 timed the routed nets on their global-route estimates, which read the two
# hold buffers that the sign-off found over the slew limit (run k7) as within it.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Slew and load limits come first, since the sign-off found ten pins of one net over the
# slew limit at SS after a routed repair without them. Cells that stand are locked, so that
# only new and resized cells move when legalized.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# SHIFT HOLD
# In shift both trees run on scan_clk, so data from the APB registers to the core's, and
# back, must hold there, while the functional constraints leave these crossings out of
# hold. The trees are balanced to about 10 ps, which left 6 ps of hold missing at FF
# (run t1), so repair gives these paths at least 60 ps from register to register.
foreach {from to} {apb_clk core_clk core_clk apb_clk} {
    set_min_delay 60 -reset_path -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_max_delay 678 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 3
# Hold buffers come last, and a weak one on a long wire can break the slew limit (run k7:
# two HB1 cells into memory write data, 0.336 and 0.324 ns at SS against 0.32), so slew
# and load are repaired once more after them, with room for what routing adds.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_DIR)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
route_checks

# REPORTS
# The constraints are read again first, which takes back the shift hold bounds of repair.
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc $::env(FLOW_SDC)
free_test_controls
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
# The report prints nothing when no pin is over, so its end is marked for the CI gate.
puts "limit check ended: slew, capacitance, fanout"
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $::env(FLOW_DIR)/eco_setup.rpt

save_stage eco
