source flow/kit.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The tree is estimated on M5, whose resistance is well below the platform's average.
set_wire_rc -clock -layer M5

# MEMORY CLOCK OFFSET
# A register and one collar cell reach a memory input in about 52 ps at the fast corner,
# against 55 ps of hold with the derate. The memories' clock pins are therefore built 40 ps
# ahead of the registers, for hold without delay cells. The tree builds the latency set on
# these pins as skew and then removes it from the constraints.
set memory_offset 40
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_latency -$memory_offset $memory_clock_pins

# TREE
# One balanced tree from the root at the northwest corner of the band, with its skew
# bounded so that it is not spent on timing. No gate of the clock network is copied, the
# test clock muxes included: the equivalence check of a tree with 128 copied clock gates
# ended without a verdict, and one without them proves in minutes, for no loss of slack
# after repair. The tree is built of SLVT buffers and the clock muxes are swapped to SLVT,
# since LVT buffers gave 464 ps of insertion at SS against 380 (run k5).
foreach mux [get_cells -hierarchical *_clock_mux.u_mux] {
    replace_cell $mux AO22x2_ASAP7_75t_SL
}
set max_skew 40
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew $max_skew -latency_as_skew -no_gate_clones
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# GATED BRANCHES
# The latest sinks sit three buffer levels below the clock gates of wide registers (output
# FIFO entries, rewrite and park stages) at the east end of the band. The tree builder
# balances there with small buffers that drive long wires, and their slow edges add several
# ps a level, while the insertion limit has only a few ps to spare. Every buffer below a
# clock gate whose output edge is slower than 40 ps at the slow corner therefore takes the
# next larger size, in two rounds, since a faster driver also sharpens the edge at its
# loads. Memory clock pins hang on no clock gate, so their planned offset is kept.
set buffer_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gated_buffers {}
set nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [lsearch -exact $buffer_sizes [[$load getMaster] getName]] < 0} continue
        lappend gated_buffers $load
        lappend nets [[$load findITerm Y] getNet]
    }
}
set slow_edge 40.0
set upsized 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set changes {}
    foreach inst $gated_buffers {
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $buffer_sizes $master]
        if {$size == [llength $buffer_sizes] - 1} continue
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        if {$slew > $slow_edge} {
            lappend changes $inst [lindex $buffer_sizes [expr {$size + 1}]]
        }
    }
    foreach {inst master} $changes {
        replace_cell [get_cells [$inst getName]] $master
        incr upsized
    }
}
puts "cts: [llength $gated_buffers] buffers below clock gates, $upsized upsizes for edges over $slow_edge ps"

# CLOCK TRUNK
# The core clock runs from its root at the northwest corner of the band to the tree's first
# branch point on a trunk of wide, widely spaced wire on M6 and M7, which the router already
# takes for these long nets. The plan's double width, 0.064 um, is not legal on these layers:
# the technology's width table for M6 and M7 lists 0.032, 0.160, 0.288 um and up, and the rule
# deck forbids even multiples of the minimum width (M6.W.3, M7.W.3). The trunk therefore takes
# the next legal width, 0.160 um, and the spacing that the technology asks next to wires that
# wide, 0.072 um, which is more than double the minimum of 0.032 um. Below M6 it keeps the
# tree's own rule, minimum width at double spacing. The trunk is the chain of nets with a
# single load from the clock mux to the first net that branches.
create_ndr -name clock_trunk -width {M6:M7 0.160} -spacing {M1:M5 *2 M6:M7 0.072}
set trunk_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set trunk_nets {}
while {1} {
    set loads {}
    foreach iterm [$trunk_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {![string match BUF* [[$load getMaster] getName]]} break
    lappend trunk_nets $trunk_net
    set trunk_net [[$load findITerm Y] getNet]
}
set core_box [$block getCoreArea]
set band_x [expr {([$core_box xMin] + [$core_box xMax]) / 2000.0}]
set band_y [expr {([$core_box yMin] + [$core_box yMax]) / 2000.0}]
set handle [open $::env(FLOW_DIR)/clock_trunk.txt w]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts $handle [$net getName]
    set driver [[$net getFirstOutput] getInst]
    set load_inst {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set load_inst [$iterm getInst]
        }
    }
    lassign [$driver getLocation] x0 y0
    lassign [$load_inst getLocation] x1 y1
    puts [format "clock trunk: %s from %s (%.1f, %.1f) to %s (%.1f, %.1f) um" [$net getName] \
        [$driver getName] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
        [$load_inst getName] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
}
close $handle

# The scan clock's route from its south pin to the clock muxes, kept since the floorplan,
# takes the same rule.
set handle [open $::env(FLOW_DIR)/scan_clock_route.txt w]
foreach name {scan_clk scan_clock_band scan_clock_roots} {
    assign_ndr -ndr clock_trunk -net $name
    puts $handle $name
}
close $handle
set branch [[$trunk_net getFirstOutput] getInst]
lassign [$branch getLocation] x1 y1
puts [format "clock trunk: %d nets, first branch at %s (%.1f, %.1f) um, band centre (%.1f, %.1f) um" \
    [llength $trunk_nets] [$branch getName] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] $band_x $band_y]

# APB TREE DELAY
# In shift mode scan_clk drives both trees from their muxes, which stand side by side, and
# APB flops feed core flops and ports there. The shorter APB tree therefore gets buffers at
# its root until its registers are clocked with the core's, counted from each tree's mux.
# In functional mode the two clocks are unrelated, and the APB paths have 10 ns.
proc tree_latency {clock mux} {
    set root [get_property [get_pins $mux/Y] arrival_max_rise]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count - $root}]
}
estimate_parasitics -placement
set core_latency [tree_latency core_clk u_core_clock_mux.u_mux]
set apb_mux [$block findInst u_apb_clock_mux.u_mux]
set apb_delay_buffers 0
while {[set apb_gap [expr {$core_latency - [tree_latency apb_clk u_apb_clock_mux.u_mux]}]] > 10.0 && $apb_delay_buffers < 40} {
    set apb_root [[$apb_mux findITerm Y] getNet]
    insert_buffer -net [$apb_root getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name apb_tree_delay \
        -net_name apb_tree_delay
    incr apb_delay_buffers
    estimate_parasitics -placement
}
set_dont_touch [get_cells apb_tree_delay*]
puts [format "cts: core tree %.1f ps from its mux, %d buffers at the APB root, APB registers %.1f ps before the core's" \
    $core_latency $apb_delay_buffers $apb_gap]

# SCAN ORDER BY CLOCK LEAF
# Flops that share a leaf of the tree see the same clock edge, so a link between them needs
# no hold cells, while links across leaves of gated branches cost thousands of them. Each
# chain keeps its flops, its first and last flop and its lockup latch, and the flops between
# are walked leaf by leaf, the leaves in the order of the first placement.
set chain_file $::env(FLOW_DIR)/scan_chains.txt
set chains {}
set chain_lines {}
set flops {}
foreach line [split [read [set handle [open $chain_file]]] \n] {
    if {[regexp {^chain } $line]} {
        if {[llength $flops] > 0} {
            lappend chains $flops
        }
        lappend chain_lines $line
        set flops {}
    } elseif {[string trim $line] ne ""} {
        lappend flops [$block findInst [string trim $line]]
    }
}
lappend chains $flops
close $handle

proc leaf_order {segment} {
    set leaves [dict create]
    set first_index [dict create]
    set index 0
    foreach inst $segment {
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves $net $inst
        if {![dict exists $first_index $net]} {
            dict set first_index $net $index
        }
        incr index
    }
    set keyed {}
    dict for {net members} $leaves {
        lappend keyed [list [dict get $first_index $net] $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend order {*}[lindex $item 1]
    }
    return $order
}

set relinked 0
set new_chains {}
foreach flops $chains {
    # Segments end at the lockup latch, whose neighbours stay where they are.
    set segments {}
    set segment {}
    foreach inst $flops {
        lappend segment $inst
        set latch_side 0
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
                set latch_side 1
            }
        }
        if {$latch_side} {
            lappend segments $segment
            set segment {}
        }
    }
    lappend segments $segment

    set order {}
    foreach segment $segments {
        if {[llength $segment] > 3} {
            set segment [concat [lrange $segment 0 0] [leaf_order [lrange $segment 1 end-1]] [lrange $segment end end]]
        }
        for {set index 1} {$index < [llength $segment]} {incr index} {
            set si [[lindex $segment $index] findITerm SI]
            set source [[[lindex $segment [expr {$index - 1}]] findITerm QN] getNet]
            if {[$si getNet] ne $source} {
                $si disconnect
                $si connect $source
                incr relinked
            }
        }
        lappend order {*}$segment
    }
    lappend new_chains $order
}
puts "scan: $relinked links moved to follow the clock leaves"

# Buffers that served the old links now drive nothing.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master_name]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "scan: $removed buffers of old links removed"

set handle [open $chain_file w]
foreach line $chain_lines order $new_chains {
    puts $handle $line
    foreach inst $order {
        puts $handle "  [$inst getName]"
    }
}
close $handle

# PORT BUDGETS
# The constraints are read again with the tree built, so that port delays count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_test_controls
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
