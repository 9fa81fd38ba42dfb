source flow/kit.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
source $rc_tcl

# COLLAR CELLS
# Every memory input passes exactly one collar cell, so repair leaves these cells as they
# are. It once rebuilt two of them into a NOR2 and an AO21, which put two logic levels on
# two write data pins.
set_dont_touch [get_cells -filter "ref_name =~ AO22*" *u_collar*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um_of {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
# Utilization counts cells and macros over the core.
set utilization 0.63
set core_margin 2.16
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
# The outline was fixed at RTL freeze, where 16,938.9 um2 of cells and 48,056 um2 of macros
# at 63% gave 6,651 sites by 1,064 rows (359.15 x 287.28 um, 1.250:1). The utilization that
# the netlist gives on it is reported, and a netlist that no longer fits stops here.
set core_width [expr {6651 * $site_width}]
set core_height [expr {1064 * $row_height}]
set measured_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f %% of the frozen core" [expr {100 * $measured_utilization}]]
if {$measured_utilization > $utilization + 0.01} {
    error "floorplan: the netlist needs more than the frozen core"
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_tcl

# CONTEXT MACROS
# Banks 0 to 3 form the north row and banks 4 to 7 the south row, four ways each, west to
# east. Ways pair up with their pin edges facing a routing channel, and the pairs stand
# back to back. Address and control pins sit at one end of each macro, turned to the band.
set halo 1.5
set back_gap 3.0
set context_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend context_macros $inst
    }
}
set context_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $context_macros]
set context_master [[lindex $context_macros 0] getMaster]
set macro_width [expr {[$context_master getWidth] / double($dbu)}]
set macro_height [expr {[$context_master getHeight] / double($dbu)}]
set pairs_per_row 8
set channel [expr {($core_width - 2 * $pairs_per_row * $macro_width - ($pairs_per_row - 1) * $back_gap) / $pairs_per_row}]
puts [format "floorplan: macro channels %.2f um" $channel]

set channels {}
set index 0
foreach inst $context_macros {
    set name [$inst getName]
    if {![regexp {bank\D*(\d+)} $name -> bank] || ![regexp {way\D*(\d+)} $name -> way]} {
        set bank [expr {$index / 4}]
        set way [expr {$index % 4}]
    }
    incr index
    set column [expr {($bank % 4) * 4 + $way}]
    set pair [expr {$column / 2}]
    set pair_x [expr {$core_x0 + $pair * (2 * $macro_width + $channel + $back_gap)}]
    set right [expr {$column % 2}]
    set x [expr {$pair_x + $right * ($macro_width + $channel)}]
    if {$bank < 4} {
        set y [expr {$core_y1 - $macro_height}]
        set orientation [expr {$right ? "MX" : "R180"}]
    } else {
        set y $core_y0
        set orientation [expr {$right ? "R0" : "MY"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    if {$right} {
        dict set channels $name [list [expr {$pair_x + $macro_width}] $y [expr {$x}] [expr {$y + $macro_height}]]
    }
}

# PARK MACROS
# The two park macros pair up the same way at the east end of the band, under the north
# row, and leave room at the east edge for the output FIFO.
set park_east_margin 30.0
set park_channel 8.0
set park_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend park_macros $inst
    }
}
set park_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $park_macros]
set park_master [[lindex $park_macros 0] getMaster]
set park_width [expr {[$park_master getWidth] / double($dbu)}]
set park_height [expr {[$park_master getHeight] / double($dbu)}]
set park_x [expr {$core_x1 - $park_east_margin - 2 * $park_width - $park_channel}]
set park_y [expr {$core_y1 - $macro_height - $back_gap - $park_height}]
set left_park [lindex $park_macros 0]
set right_park [lindex $park_macros 1]
place_macro -macro_name [$left_park getName] -location [list $park_x $park_y] -orientation R180
place_macro -macro_name [$right_park getName] -orientation MX \
    -location [list [expr {$park_x + $park_width + $park_channel}] $park_y]
dict set channels [$right_park getName] [list [expr {$park_x + $park_width}] $park_y \
    [expr {$park_x + $park_width + $park_channel}] [expr {$park_y + $park_height}]]

foreach inst [concat $context_macros $park_macros] {
    $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# Channels between pin edges carry only the macros' wires.
dict for {name box} $channels {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# ROWS AND TAPS
# Rows keep the macro halo free, and row pieces too narrow for a tap are dropped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# PINS
# Descriptors enter on the west and leave on the east, centred on the band between the
# macro rows. APB, timestamp, scan, test and resets sit near the middle of the south edge,
# scan_clk at the west end of that span. The core clock enters at the northwest corner and
# runs south over the first macro on M7, between the M7 power straps.
set band_y0 [expr {$core_y0 + $macro_height}]
set band_y1 [expr {$core_y1 - $macro_height}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set band_half [expr {($band_y1 - $band_y0) / 2 - $halo}]
set pin_span [format "%.2f-%.2f" [expr {$band_middle - $band_half}] [expr {$band_middle + $band_half}]]
set south_middle [expr {($core_x0 + $core_x1) / 2}]
set south_span [format "%.2f-%.2f" [expr {$south_middle - 40}] [expr {$south_middle + 40}]]

set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match in_* $name]} {
        lappend west_pins $name
    } elseif {[string match out_* $name]} {
        lappend east_pins $name
    } elseif {$name ni {core_clk scan_clk}} {
        lappend south_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:$pin_span
set_io_pin_constraint -pin_names $east_pins -region right:$pin_span
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_span
set strap_gap_middle [expr {$core_x0 + 1.0 + 0.144 + 1.25}]
place_pin -pin_name core_clk -layer M7 -location [list [expr {$strap_gap_middle + 5.0}] $die_y1] -force_to_die_boundary
set scan_clock_x [expr {$strap_gap_middle + 2.5 * round(($south_middle - 42.5 - $strap_gap_middle) / 2.5)}]
place_pin -pin_name scan_clk -layer M7 -location [list $scan_clock_x 0] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# CLOCK ROOT
# The core clock mux, the root of the tree, sits at the northwest corner of the band, right
# under the clock pins, so that the tree starts where the clock enters. The APB clock mux
# sits beside it, so that scan_clk reaches both trees at the same time in shift.
set root_x [expr {$core_x0 + 2 * $halo}]
set root_y [expr {$band_y1 - 2 * $halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um_of [$box yMin]] <= $root_y && [um_of [$box yMax]] > $root_y && [um_of [$box xMin]] <= $root_x} {
        set root_row $row
    }
}
set row_box [$root_row getBBox]
set x [expr {[$row_box xMin] + 40 * [$site_object getWidth]}]
foreach inst [$block getInsts] {
    if {![string match *_clock_mux* [$inst getName]]} continue
    $inst setOrient [$root_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + [$site_object getWidth]}]
}

# SCAN CLOCK ROUTE
# scan_clk runs from its south pin north over the south macro row on M7 to a port buffer at
# the band's south edge, west along the band on M6 to a second buffer at the band's
# southwest corner, and north on M7 to the test inputs of both clock muxes. Both muxes take
# it from the same net, so the core and APB trees stay matched in shift. The clock tree
# stage gives these nets the trunk's wide rule, and the router lays them on M6 and M7 before
# any other signal net. scan_clk is no clock in functional mode, so repair would resize or
# rebuffer these cells and nets unless they are kept.
proc place_in_row {inst x y} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {round($x * [$block getDbUnitsPerMicron])}]
    set y [expr {round($y * [$block getDbUnitsPerMicron])}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x} {
            set column [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
            set width [[$inst getMaster] getWidth]
            # Step east past taps already in the row.
            set moved 1
            while {$moved} {
                set moved 0
                foreach other [$block getInsts] {
                    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
                    set other_box [$other getBBox]
                    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
                        [$other_box xMin] < $column + $width && [$other_box xMax] > $column} {
                        set column [expr {[$box xMin] + ([$other_box xMax] - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
                        set moved 1
                    }
                }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $column [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "floorplan: no row at ($x, $y) for [$inst getName]"
}
# The inserted buffers and nets get numbers added to their names, so they are renamed.
set scan_clock_net scan_clk
foreach buffer {scan_clock_port_buffer scan_clock_corner_buffer} {
    set inserted [$block findInst [get_full_name [insert_buffer -net $scan_clock_net \
        -buffer_cell BUFx16f_ASAP7_75t_SL -buffer_name scan_clock_buffer -net_name scan_clock_net]]]
    $inserted rename $buffer
    set scan_clock_net [[[$inserted findITerm Y] getNet] getName]
}
[[[$block findInst scan_clock_port_buffer] findITerm Y] getNet] rename scan_clock_band
[[[$block findInst scan_clock_corner_buffer] findITerm Y] getNet] rename scan_clock_roots
place_in_row [$block findInst scan_clock_port_buffer] $scan_clock_x [expr {$band_y0 + 2 * $halo}]
place_in_row [$block findInst scan_clock_corner_buffer] $root_x [expr {$band_y0 + 2 * $halo}]
set_dont_touch [get_cells {scan_clock_port_buffer scan_clock_corner_buffer}]
set_dont_touch [get_nets {scan_clk scan_clock_band scan_clock_roots}]

save_stage floorplan
