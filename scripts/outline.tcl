source flow/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(OUTLINE_DEF)

set aspect_target 1.25
set aspect_tolerance 0.01
set utilization_limit [expr {[info exists ::env(UTILIZATION_LIMIT_PCT)] ? $::env(UTILIZATION_LIMIT_PCT) : 63}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# CORE
# The core is the box around the rows and the macros, since the macros stand flush with
# its north and south edges and the rows beside them are cut.
set boxes {}
foreach row [$block getRows] {
    lappend boxes [$row getBBox]
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend boxes [$inst getBBox]
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {[llength $boxes] == 0 || $macros != 34} {
    puts "FAIL outline: [llength [$block getRows]] rows and $macros macros in $::env(OUTLINE_DEF), 34 macros expected"
    exit 1
}
set core_x0 Inf
set core_y0 Inf
set core_x1 -Inf
set core_y1 -Inf
foreach box $boxes {
    set core_x0 [expr {min($core_x0, [$box xMin] / $dbu)}]
    set core_y0 [expr {min($core_y0, [$box yMin] / $dbu)}]
    set core_x1 [expr {max($core_x1, [$box xMax] / $dbu)}]
    set core_y1 [expr {max($core_y1, [$box yMax] / $dbu)}]
}
set die [$block getDieArea]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set core_area [expr {$width * $height}]
puts [format "die %.3f x %.3f um, core (%.3f %.3f) to (%.3f %.3f)" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
    $core_x0 $core_y0 $core_x1 $core_y1]

# ASPECT
set aspect [expr {$width / $height}]
set aspect_ok [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}]
puts [format "%s core %.3f x %.3f um, aspect %.4f : 1" [expr {$aspect_ok ? "PASS" : "FAIL"}] $width $height $aspect]
if {!$aspect_ok} {
    incr failures
}

# UTILIZATION
# Standard cells and macros over the core. Taps, fill and decap are physical only.
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %d, %.1f um2; macros %d, %.1f um2; taps %.1f um2; core %.1f um2" \
    $cells $cell_area $macros $macro_area $tap_area $core_area]
# The limit holds for the frozen RTL's netlist at the floorplan. Later stages add the tree
# and repair buffers, and later RTL adds its mends, so their figure is only reported.
if {$::env(OUTLINE_STAGE) eq "floorplan"} {
    set utilization_ok [expr {$utilization <= $utilization_limit}]
    puts [format "%s utilization %.2f %% at the frozen RTL's floorplan, at most %s %%" [expr {$utilization_ok ? "PASS" : "FAIL"}] \
        $utilization $utilization_limit]
    if {!$utilization_ok} {
        incr failures
    }
} else {
    puts [format "utilization %.2f %% at the %s, reported" $utilization $::env(OUTLINE_STAGE)]
}

# FINAL OUTLINE
# A later layout must keep the die of this stage.
if {[info exists ::env(OUTLINE_FINAL_DEF)]} {
    set file [open $::env(OUTLINE_FINAL_DEF)]
    set final_die ""
    while {[gets $file line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set final_die [list $x0 $y0 $x1 $y1]
            break
        }
    }
    close $file
    set same [expr {$final_die eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]
    puts "[expr {$same ? "PASS" : "FAIL"}] die of $::env(OUTLINE_FINAL_DEF) ($final_die) equals this stage's"
    if {!$same} {
        incr failures
    }
}

if {$failures} {
    puts "FAIL outline: $failures misses"
    exit 1
}
puts "PASS outline at the $::env(OUTLINE_STAGE)"
