source flow/kit.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The tree is estimated on M5, whose resistance is well below the platform's average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# TREE
# One balanced tree from the root at the northwest corner of the band, with its skew
# bounded so that it is not spent on timing. Clock gates are copied next to their
# registers, since one gate before a whole 512-bit stage adds three levels behind it.
set max_skew 40
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -max_skew $max_skew -clone_clock_gates
set_propagated_clock [all_clocks]

# MEMORY CLOCK OFFSET
# A register and one collar cell reach a memory input in about 52 ps at the fast corner,
# against 55 ps of hold with the derate. Each memory, balanced with the registers by the
# tree, therefore moves up to the input of its own leaf buffer, which sits beside it. That
# clocks it one buffer delay ahead of its request registers, for hold without delay cells.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set leaf ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "" || ![string match BUFx* [[$leaf getMaster] getName]]} continue
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm A] getNet]
}

# PORT BUDGETS
# The constraints are read again with the tree built, so that port delays count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 5 -max_buffer_percent 50
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage cts
