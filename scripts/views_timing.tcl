source flow/kit.tcl
set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)
set views $::env(VIEW_DIR)
set model $views/${top}_$corner.lib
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

# MODEL ARCS
# Counted in the text, by kind, before the timer reads it.
set file [open $model]
set text [read $file]
close $file
set kinds {}
foreach {- kind} [regexp -all -inline {timing_type\s*:\s*"?(\w+)"?} $text] {
    dict incr kinds $kind
}
puts "VIEW model $model, [string length $text] bytes"
foreach kind [lsort [dict keys $kinds]] {
    puts [format "VIEW   arcs %-16s %6d" $kind [dict get $kinds $kind]]
}
judge [expr {[dict exists $kinds setup_rising] && [dict exists $kinds hold_rising] && [dict exists $kinds rising_edge]}] \
    "model has setup, hold and clock-to-output arcs"

# WRAPPER
# The block is a macro of the abstract and the model, in a wrapper of its own ports.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $views/$top.lef
foreach file [corner_libs $corner] {
    read_liberty $file
}
read_liberty $model
read_verilog $::env(VIEW_WRAPPER)
link_design views_wrapper
set block [get_cells u_block]
judge [expr {[get_property [get_lib_cells -of_objects $block] name] eq $top}] "u_block links to the model's $top"
set master [[ord::get_db] findMaster $top]
judge [expr {$master ne "NULL" && [$master isBlock]}] "u_block is a block of the abstract"
read_sdc $::env(VIEW_WRAPPER_SDC)

# WORST PATHS
foreach {side kind} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 3 -format end -digits 1
    report_checks -path_delay $side -digits 1 -fields {slew cap}
}
report_check_types -violators -max_slew -max_capacitance -max_fanout
puts "VIEW $corner unconstrained endpoints:"
report_checks -unconstrained -path_delay max -group_path_count 1 -format end

foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set slack none
    foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "none" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack ne "none"} {
        set slack [format %.1f $slack]
    }
    puts "VIEW $corner $kind worst slack $slack ps over [llength $ends] endpoints"
    judge [expr {$slack ne "none" && [llength $ends] > 1000}] "$kind is timed through the model at $corner"
}

# PORT FIGURES
# The model's clock-to-output at a few outputs, and the setup slack from a few inputs.
proc arrival {path} {
    get_property [lindex [get_property $path points] end] arrival
}
foreach port {out_valid out_data[0] in_ready apb_prdata[0]} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
        if {$path ne ""} {
            puts [format "VIEW %s %s arrival at %s %.1f ps" $corner $side $port [arrival $path]]
        }
    }
}
foreach port {in_valid in_data[0] ts_now[15] apb_psel} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path ne ""} {
        puts [format "VIEW %s setup slack from %s %.1f ps" $corner $port [get_property $path slack]]
    }
}

if {[llength $misses]} {
    puts "FAIL: views at $corner: [join $misses {, }]"
    exit 1
}
puts "PASS: views at $corner"
