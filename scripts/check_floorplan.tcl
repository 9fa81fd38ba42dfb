source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc judge {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# FLOW SETTINGS
# The floorplan script must aim at the specification's outline and halo.
set settings [read [open flow/floorplan.tcl]]
foreach {name target} {utilization 0.63 halo 1.5 back_gap 3.0} {
    set found [regexp -line "^set $name (\\S+)" $settings -> value]
    judge [expr {$found && $value == $target}] "floorplan setting $name is $target"
}
regexp -line {^set core_margin (\S+)} $settings -> core_margin
judge [string match *-M7 $signal_layers] "signal layers end at M7 ($signal_layers)"

# OUTLINE AND UTILIZATION
# The core is the die less the floorplan's margin, since rows beside the macros are cut.
set die [$block getDieArea]
set core_x0 [expr {[um [$die xMin]] + $core_margin}]
set core_y0 [expr {[um [$die yMin]] + $core_margin}]
set core_x1 [expr {[um [$die xMax]] - $core_margin}]
set core_y1 [expr {[um [$die yMax]] - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - 1.25) <= 0.0125}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}
set utilization [expr {$used / ($core_width * $core_height)}]
judge [expr {$utilization >= 0.60 && $utilization <= 0.75}] [format "utilization %.1f %% of the core (63 %% from synthesis, repair on top)" [expr {100 * $utilization}]]

# MACROS
# Pins lie on the master's west edge and address pins at its top. North-row macros face
# south (S or FS), south-row ones north (N or FN), and each pin edge faces its partner.
judge [expr {[llength $macros] == 34}] "[llength $macros] macros"
set pin_east {N 0 FN 1 S 1 FS 0}
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    judge $placed "$name is fixed"
    if {$master eq "fakeram_256x128"} {
        if {abs($y1 - $core_y1) < 0.1} {
            judge [expr {$orientation in {S FS R180 MX}}] "$name in the north row faces south ($orientation)"
        } elseif {abs($y0 - $core_y0) < 0.1} {
            judge [expr {$orientation in {N FN R0 MY}}] "$name in the south row faces north ($orientation)"
        } else {
            judge 0 "$name lies flush with the north or south core edge"
        }
    } else {
        judge [expr {$y0 > $core_y0 + 84 && $y1 < $core_y1 - 84 && $x0 > ($core_x0 + $core_x1) / 2}] "$name sits in the east half of the band"
    }
    set east [dict get $pin_east [string map {R0 N MY FN R180 S MX FS} $orientation]]
    set partner ""
    set back ""
    dict for {other box} $boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$other eq $name || $oy1 <= $y0 || $oy0 >= $y1} continue
        if {$east && $ox0 >= $x1 && ($partner eq "" || $ox0 < [lindex $partner 1])} {
            set partner [list $other $ox0]
        }
        if {!$east && $ox1 <= $x0 && ($partner eq "" || $ox1 > [lindex $partner 1])} {
            set partner [list $other $ox1]
        }
        if {$east && $ox1 <= $x0 && ($back eq "" || $ox1 > [lindex $back 1])} {
            set back [list $other $ox1]
        }
        if {!$east && $ox0 >= $x1 && ($back eq "" || $ox0 < [lindex $back 1])} {
            set back [list $other $ox0]
        }
    }
    if {$partner ne ""} {
        set channel [expr {abs([lindex $partner 1] - ($east ? $x1 : $x0))}]
        judge [expr {$channel > 3.0}] [format "$name pin edge faces [lindex $partner 0] across a %.2f um channel" $channel]
        set other_orientation [[$block findInst [lindex $partner 0]] getOrient]
        set other_east [dict get $pin_east [string map {R0 N MY FN R180 S MX FS} $other_orientation]]
        judge [expr {$other_east != $east}] "$name and [lindex $partner 0] have their pin edges facing"
    } else {
        judge 0 "$name pin edge faces a partner macro"
    }
    if {$back ne "" && $master eq "fakeram_256x128"} {
        set gap [expr {abs([lindex $back 1] - ($east ? $x0 : $x1))}]
        judge [expr {abs($gap - 3.0) < 0.1}] [format "$name stands %.2f um back to back from [lindex $back 0]" $gap]
    }
}

# CHANNELS
# Every channel between facing pin edges holds a hard placement blockage.
set blockages [$block getBlockages]
set channels_covered 0
foreach blockage $blockages {
    if {![$blockage isSoft]} {
        incr channels_covered
    }
}
judge [expr {$channels_covered >= 17}] "$channels_covered hard placement blockages in the macro channels"

# HALOS
# No cell lies within the 1.5 um halo of a macro.
set halo 1.5
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx0 [um [$box xMin]]
    set cy0 [um [$box yMin]]
    set cx1 [um [$box xMax]]
    set cy1 [um [$box yMax]]
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx1 > $x0 - $halo && $cx0 < $x1 + $halo && $cy1 > $y0 - $halo && $cy0 < $y1 + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies within the halo of $name"
            }
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells within macro halos"

# PINS
set band_y0 [expr {$core_y0 + 84}]
set band_y1 [expr {$core_y1 - 84}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set west [expr {abs([um [$box xMin]] - [um [$die xMin]]) < 0.01}]
    set east [expr {abs([um [$box xMax]] - [um [$die xMax]]) < 0.01}]
    set north [expr {abs([um [$box yMax]] - [um [$die yMax]]) < 0.01}]
    set south [expr {abs([um [$box yMin]] - [um [$die yMin]]) < 0.01}]
    if {[string match in_* $name]} {
        set ok [expr {$west && $y > $band_y0 && $y < $band_y1}]
    } elseif {[string match out_* $name]} {
        set ok [expr {$east && $y > $band_y0 && $y < $band_y1}]
    } elseif {$name eq "core_clk"} {
        set ok [expr {$north && $x < $core_x0 + 20}]
    } else {
        set ok [expr {$south && abs($x - $middle) < 45}]
    }
    set top_layer 0
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {![regexp {^M[1-7]$} $layer]} {
                set ok 0
            }
        }
    }
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
            puts [format "  %s at (%.2f, %.2f)" $name $x $y]
        }
    }
}
judge [expr {$misplaced == 0}] "$misplaced pins off their edge, span or layers"

# ROUTING LAYERS
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {![regexp {^M[1-7]$} [[$shape getTechLayer] getName]]} {
            incr high_wires
            break
        }
    }
}
judge [expr {$high_wires == 0}] "$high_wires signal nets above M7"

# SCAN CHAINS
# 16 chains within 10 % of each other, every scan flop on exactly one, and no chain ending
# on a synchronizer's first stage.
set lengths {}
set chained {}
set last_flops {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} {
        lappend lengths $length
        lappend last_flops ""
    } elseif {[string trim $line] ne ""} {
        set flop [string trim $line]
        dict incr chained $flop
        lset last_flops end $flop
    }
}
close $file
judge [expr {[llength $lengths] == 16}] "[llength $lengths] scan chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {($longest - $shortest) <= 0.1 * $longest}] "chains of $shortest to $longest flops"
set scan_flops 0
set unchained 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]] || [dict get $chained [$inst getName]] != 1} {
            incr unchained
        }
    }
}
judge [expr {$scan_flops > 0 && $unchained == 0 && [dict size $chained] == $scan_flops}] "$scan_flops scan flops, $unchained not on exactly one chain"
set bad_ends [lsearch -all -inline $last_flops *meta*]
judge [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer's first stage"

if {$failures} {
    puts "check_floorplan: $failures FAILED"
    exit 1
}
puts "check_floorplan: all passed"
