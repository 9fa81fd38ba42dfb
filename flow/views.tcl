source flow/kit.tcl
set view $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$view ne "abstract"} {
    foreach file [concat [corner_libs $view] $macro_libs] {
        read_liberty $file
    }
}
read_def $::env(FLOW_DIR)/final.def

# ABSTRACT
# Every layer that the block occupies is blocked over the whole die, the grid's M8 and M9
# among them, and the M9 straps become the VDD and VSS pins.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    exit
}

# PARASITICS
# The kit has one set of extraction rules, which serves every corner. The wires are read
# back, since the timing model is written from them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${top}_$view.spef
read_spef $views/${top}_$view.spef

# TIMING MODEL
# One corner a session, since with several loaded the fast view took the slow corner's
# clock-to-output. The constraints leave out the port drivers, which the user of the
# view supplies.
set ::clock_tree_built 1
read_sdc $views/view_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$view $views/${top}_$view.lib
