source flow/kit.tcl
load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# test_mode is held by case analysis, which buffer_ports leaves alone.
buffer_ports -inputs -outputs
insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# GLOBAL PLACEMENT
# The band holds all logic at about half density, so cells may spread.
set density 0.6
global_placement -timing_driven -routability_driven -density $density

# REPAIR
# This builds the scan_en tree too, since the flow leaves scan_en free.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage place
