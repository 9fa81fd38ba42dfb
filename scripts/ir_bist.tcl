source flow/kit.tcl

set limit [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3}]
set out $::env(IR_OUT)
file mkdir $out

# LAYOUT AT THE TYPICAL CORNER
# The supply is the typical libraries' nominal 0.7 V, as for sign-off's drop analysis.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IR_DEF)
foreach file [concat [corner_libs TT] $macro_libs] {
    read_liberty $file
}
set supply ""
foreach file [corner_libs TT] {
    if {[file extension $file] ne ".lib"} continue
    set text [read [open $file]]
    if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} break
}
if {$supply eq ""} {
    puts "FAIL ir_bist: no nominal voltage in the typical libraries"
    exit 1
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
}

# GRID RESISTANCE
# The platform's values for M1 to M7 and the vias. It has none for M8 and M9, so they
# get 0.01 kohm/um at minimum width (0.4 ohm a square), the value sign-off uses.
source $rc_tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# FEED POINTS
# The bumps of the sign-off configuration, each point a 1 um square on the M9 straps.
set toml [read [open $::env(IR_SOURCES)]]
if {![regexp {\[power\.sources\](.*)} $toml -> sources_text]} {
    puts "FAIL ir_bist: no \[power.sources\] in $::env(IR_SOURCES)"
    exit 1
}
foreach net {VDD VSS} voltage [list $supply 0.0] {
    if {![regexp "\n$net = \\\[(.*?)\n\\\]" $sources_text -> points]} {
        puts "FAIL ir_bist: no $net sources in $::env(IR_SOURCES)"
        exit 1
    }
    set file [open $out/$net.vsrc w]
    set count 0
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
        puts $file "$x, $y, 1.0, $voltage"
        incr count
    }
    close $file
    puts "$net: $count feed points"
    if {$count == 0} {
        puts "FAIL ir_bist: no $net feed points"
        exit 1
    }
}

# LOGIC POWER
# Vectorless: 0.1 transitions a clock cycle on the inputs, propagated through the logic,
# at the typical corner. The functional constraints serve every case but scan shift.
proc timer_power {} {
    set_power_activity -input -activity 0.1
    with_output_to_variable power_report {report_power -digits 4}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total_power]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> liberty_macro_power]} {
        puts "FAIL ir_bist: no totals in the power report"
        exit 1
    }
    return [list $total_power $liberty_macro_power]
}

lassign [timer_power] total_power liberty_macro_power
set logic_power [expr {$total_power - $liberty_macro_power}]
puts [format "logic power %.2f mW, the timer's total of %.2f mW less %.2f mW that the memories' Liberty gives them" \
    [expr {$logic_power * 1e3}] [expr {$total_power * 1e3}] [expr {$liberty_macro_power * 1e3}]]

# MEMORY GROUPS
# BIST group g is way g of every bank and park macro g. The functional case runs every macro.
# The grid analysis adds a power set here to the timer's own figure, so each memory is set to
# its budget less what its Liberty gives it at the same activity.
set macro_power {fakeram_256x128 3.0e-3 fakeram7_64x256 2.5e-3}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_power $master]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_way\[(\d+)\]} $name -> group] || [regexp {u_park\.u_ram\[(\d+)\]} $name -> group]} {
        set liberty_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
        lappend macros [list $inst $master $group $liberty_power]
    } else {
        puts "FAIL ir_bist: $name belongs to no group"
        exit 1
    }
}
if {[llength $macros] != 34} {
    puts "FAIL ir_bist: [llength $macros] memories, 34 expected"
    exit 1
}

# DROP PER RAIL
# Solves both rails of one case and returns how many are over the limit.
proc solve_rails {case active memory_power} {
    global out supply limit logic_power
    set failures 0
    foreach net {VDD VSS} {
        set voltages $out/${case}_$net.csv
        tee -variable report -quiet [list analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages]
        if {![regexp -line {Percentage drop\s*:\s*(\S+)} $report -> percent]
            || ![regexp -line {Worstcase IR drop\s*:\s*(\S+)} $report -> drop]} {
            puts "FAIL ir_bist: no drop reported for $net in $case"
            puts $report
            exit 1
        }

        # The cell pin that sees the worst drop, as a hint to where the grid is weak.
        set rail [expr {$net eq "VDD" ? $supply : 0.0}]
        set worst_pin ""
        set worst_drop -1
        set file [open $voltages]
        gets $file
        while {[gets $file line] >= 0} {
            lassign [split $line ,] inst pin layer x y voltage
            if {abs($voltage - $rail) > $worst_drop} {
                set worst_drop [expr {abs($voltage - $rail)}]
                set worst_pin "$inst at ($x, $y)"
            }
        }
        close $file

        set ok [expr {$percent <= $limit}]
        puts [format "%s %-6s %s: %2d memories %.1f mW, total %.1f mW, worst drop %.2f mV, %.2f %% of %.2f V, worst cell %.2f mV, %s" \
            [expr {$ok ? "PASS" : "FAIL"}] $case $net $active [expr {$memory_power * 1e3}] \
            [expr {($logic_power + $memory_power) * 1e3}] [expr {$drop * 1e3}] $percent $supply \
            [expr {$worst_drop * 1e3}] $worst_pin]
        if {!$ok} {
            incr failures
        }
    }
    return $failures
}

# DROP PER CASE
set failures 0
foreach case {group0 group1 group2 group3 func} {
    set active 0
    set memory_power 0.0
    foreach macro $macros {
        lassign $macro inst master group liberty_power
        set on [expr {$case eq "func" || $case eq "group$group"}]
        set power [expr {$on ? [dict get $macro_power $master] : 0.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power - $liberty_power}]
        incr active $on
        set memory_power [expr {$memory_power + $power}]
    }
    incr failures [solve_rails $case $active $memory_power]
}

# SCAN SHIFT
# The shift scene takes the place of the functional one. It keeps the parasitics and the
# layer resistance, but the grid analysis holds its supplies per scene, so they are set again.
read_sdc -mode shift constraints/shift.sdc
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift -mode shift -liberty [concat [corner_libs TT] $macro_libs]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

lassign [timer_power] total_power liberty_macro_power
set logic_power [expr {$total_power - $liberty_macro_power}]
puts [format "shift logic power %.2f mW, the timer's total of %.2f mW less %.2f mW that the memories' Liberty gives them" \
    [expr {$logic_power * 1e3}] [expr {$total_power * 1e3}] [expr {$liberty_macro_power * 1e3}]]

# The chip enables are held low while scan_en is high, so each memory is set to draw
# nothing, against what its Liberty gives it at the scan clock.
foreach macro $macros {
    set name [[lindex $macro 0] getName]
    set liberty_power [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst $name -power [expr {-$liberty_power}]
}
incr failures [solve_rails shift 0 0.0]

if {$failures} {
    puts "FAIL ir_bist: $failures rails over $limit %"
    exit 1
}
puts "PASS ir_bist: every rail within $limit % in the four BIST groups, in functional mode and in scan shift"
