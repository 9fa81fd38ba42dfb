source flow/kit.tcl
set top $::env(VIEW_TOP)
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

# ABSTRACT
read_lef $tech_lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL: $::env(VIEW_LEF) holds no macro $top"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# SIZE
lassign $::env(VIEW_DIE) die_width die_height
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "VIEW abstract %s, %.3f x %.3f um, class %s" $top $width $height [$master getType]]
judge [expr {abs($width - $die_width) < 0.005 && abs($height - $die_height) < 0.005}] \
    [format "size equals the die, %.3f x %.3f um" $die_width $die_height]

# SIGNAL PINS
# The core clock enters at the northwest corner, descriptors on the west and east edges,
# and every other pin, scan_clk among them, on the south edge. Signals stay on M1 to M7.
set lef_pins {}
set supplies {}
set misplaced 0
set by_side {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supplies $name [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
                    [um [$box xMax]] [um [$box yMax]]]
            }
        }
        dict set supply_use $name [$mterm getSigType]
        continue
    }
    lappend lef_pins $name
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        incr misplaced
        puts "  $name has no shape"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 < 0.001} {
        set side west
    } elseif {$x1 > $width - 0.001} {
        set side east
    } elseif {$y0 < 0.001} {
        set side south
    } elseif {$y1 > $height - 0.001} {
        set side north
    } else {
        set side inside
    }
    dict incr by_side "$side $layer"
    if {[string match in_* $name]} {
        set ok [expr {$side eq "west"}]
    } elseif {[string match out_* $name]} {
        set ok [expr {$side eq "east"}]
    } elseif {$name eq "core_clk"} {
        set ok [expr {$side eq "north" && $x1 < 30}]
    } else {
        set ok [expr {$side eq "south"}]
    }
    if {![regexp {^M[1-7]$} $layer]} {
        set ok 0
    }
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
            puts [format "  %s on %s at (%.3f, %.3f)" $name $layer $x0 $y0]
        }
    }
}
puts "VIEW signal pins [llength $lef_pins]"
foreach key [lsort [dict keys $by_side]] {
    puts [format "VIEW   %-6s %-3s %4d" {*}$key [dict get $by_side $key]]
}
judge [expr {$misplaced == 0}] "$misplaced signal pins off their edge or layers"

# NETLIST PORTS
# The abstract must carry exactly the netlist's ports, bit for bit.
set netlist [open $::env(VIEW_NETLIST)]
set text [read $netlist]
close $netlist
set start [string first "module $top " $text]
set header [string range $text $start [string first "endmodule" $text $start]]
set ports {}
foreach {- direction range names} [regexp -all -inline {\n\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $header] {
    foreach name [split [string map {" " ""} $names] ,] {
        if {$range eq ""} {
            lappend ports $name
        } else {
            regexp {\[(\d+):(\d+)\]} $range - msb lsb
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
}
set missing [lmap port $ports { if {$port in $lef_pins} continue; set port }]
set extra [lmap pin $lef_pins { if {$pin in $ports} continue; set pin }]
judge [expr {[llength $ports] > 0 && ![llength $missing] && ![llength $extra]}] \
    "abstract pins match the [llength $ports] netlist ports ([llength $missing] missing, [llength $extra] extra)"

# TIMING MODEL PORTS
read_liberty $::env(VIEW_LIB)
set lib_pins {}
foreach port [get_lib_pins */$top/*] {
    if {[$port is_bus]} continue
    lappend lib_pins [get_name $port]
}
set missing [lmap port $ports { if {$port in $lib_pins} continue; set port }]
set extra [lmap pin $lib_pins { if {$pin in $ports || [dict exists $supplies $pin]} continue; set pin }]
judge [expr {[llength $lib_pins] > 0 && ![llength $missing] && ![llength $extra]}] \
    "timing model pins match the netlist ports ([llength $missing] missing, extra: $extra)"

# SUPPLY PINS
# The M9 straps are the block's supply pins.
foreach {name use} {VDD POWER VSS GROUND} {
    set shapes [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
    set straps [lmap shape $shapes { if {[lindex $shape 0] ne "M9"} continue; set shape }]
    set kind [expr {[info exists supply_use] && [dict exists $supply_use $name] ? [dict get $supply_use $name] : "none"}]
    set span 0
    foreach strap $straps {
        set span [expr {max($span, [lindex $strap 4] - [lindex $strap 2])}]
    }
    puts [format "VIEW supply %s %s, %d shapes, %d on M9, longest %.1f um" $name $kind [llength $shapes] [llength $straps] $span]
    judge [expr {$kind eq $use && [llength $straps] > 0 && $span > 0.9 * $height}] "$name is a $use pin with M9 straps across the block"
}

# OBSTRUCTIONS
# The block routes signals on M1 to M7 and its grid on M8 and M9, so each must be blocked.
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {([um [$box xMax]] - [um [$box xMin]]) * ([um [$box yMax]] - [um [$box yMin]])}]
    dict set obstructed $layer [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] + $area : $area}]
}
puts "VIEW obstructions on [lsort [dict keys $obstructed]]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set covered [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] / ($width * $height) : 0}]
    judge [expr {$covered > 0.99}] [format "obstruction on %s covers %.0f%% of the block" $layer [expr {100 * $covered}]]
}

if {[llength $misses]} {
    puts "FAIL: abstract $::env(VIEW_LEF): [join $misses {, }]"
    exit 1
}
puts "PASS: abstract $::env(VIEW_LEF)"
