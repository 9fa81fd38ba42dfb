source flow/kit.tcl
load_stage route 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $::env(FLOW_DIR)/finish.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
write_sdc $::env(FLOW_DIR)/final.sdc
