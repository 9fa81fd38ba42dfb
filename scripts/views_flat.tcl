source flow/kit.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set top $::env(VIEW_TOP)
set views $::env(VIEW_DIR)
set misses {}

proc judge {ok text} {
    global misses
    if {$ok} {
        puts "  ok    $text"
    } else {
        puts "  MISS  $text"
        lappend misses $text
    }
}

# NETLIST
foreach file [concat [corner_libs $corner] $macro_libs] {
    read_liberty $file
}
read_verilog $views/$top.v
link_design $top
set nets [llength [get_nets *]]
puts "VIEW netlist $views/$top.v, [llength [get_cells *]] cells, $nets nets, [llength [get_ports *]] ports"

# PARASITICS
# Every routed net must get its wires from the corner's SPEF.
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    set file [open $::env(VIEW_SPEF)]
    set spef_nets 0
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr spef_nets
        }
    }
    close $file
    puts "VIEW SPEF $::env(VIEW_SPEF), $spef_nets nets"
    report_parasitic_annotation -report_unannotated
    judge [expr {$spef_nets > 0.9 * $nets}] "SPEF holds $spef_nets of $nets nets"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $views/sdc/$mode.sdc
set_propagated_clock [all_clocks]
puts "VIEW $mode clocks: [lmap clock [all_clocks] { get_name $clock }]"
report_checks -path_delay max -digits 1 -format end -group_path_count 3
report_checks -path_delay min -digits 1 -format end -group_path_count 3
foreach {side kind} {max setup min hold} {
    set slack none
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack ne "none"} {
        set slack [format %.1f $slack]
    }
    puts "VIEW $mode $corner $kind worst slack $slack ps"
    judge [expr {$slack ne "none"}] "$kind is timed in $mode at $corner"
}

if {[llength $misses]} {
    puts "FAIL: netlist views in $mode at $corner: [join $misses {, }]"
    exit 1
}
puts "PASS: netlist views in $mode at $corner"
