# Mean clock arrival and reference pin of each functional clock at one corner, on the
# hand-off netlist and the corner's SPEF. A reading that judges nothing: the mode files
# count the port budgets from the mean arrival of the block's clock, which the sign-off
# command's SDC helper finds for the layout and names by the register clock pin nearest
# to it. A user without that helper can set these pins.
#
#   VIEW_CORNER=SS VIEW_DIR=build/flow/views sta -no_init -exit scripts/views_reference_pins.tcl
source flow/kit.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach file [concat [corner_libs $corner] $macro_libs] {
    read_liberty $file
}
read_verilog $views/arnstadt_nat.v
link_design arnstadt_nat
read_spef $views/arnstadt_nat_$corner.spef
set ::clock_tree_built 1
read_sdc $views/sdc/func.sdc
set_propagated_clock [all_clocks]
foreach clock {core_clk apb_clk} {
    set edge [at_mean_arrival $clock]
    set index [lsearch $edge -reference_pin]
    if {$index < 0} {
        puts "REFERENCE $corner $clock: no reference pin in '$edge'"
        exit 1
    }
    set pin [get_full_name [lindex $edge [expr {$index + 1}]]]
    puts [format "REFERENCE %s %s: mean arrival %.1f ps, reference pin %s" $corner $clock \
        [mean_clock_arrival $clock] $pin]
}
