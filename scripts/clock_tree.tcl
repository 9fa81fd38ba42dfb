source flow/kit.tcl

set mode $::env(CLOCK_MODE)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 380}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 60}]
set clock [dict get {func core_clk bist core_clk shift scan_clk} $mode]
# The insertion and skew limits are the core clock's, set for balance with the neighbouring
# stages in functional operation. In shift the scan clock's tree is only reported.
set bounded [expr {$mode ne "shift"}]
set corners {SS TT FF}

# LAYOUT AND PARASITICS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $file
    }
}

# A missing SPEF is extracted into its place and read back, so that every corner gets it.
set spef $::env(CLOCK_SPEF)
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
read_spef $spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# SINKS OF THE CORE TREE
# The tree is everything behind the core clock mux, whose test input carries scan_clk
# in shift. Clock gates are sinks and are walked through as well.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
    if {[string match *core_clock_mux*u_mux [$inst getName]]} {
        lappend roots $inst
    }
}
if {[llength $roots] == 0} {
    puts "FAIL clock_tree: no core clock mux in the layout"
    exit 1
}
set registers {}
set gates {}
set memories {}
set others {}
set visited {}
set nets {}
foreach root $roots {
    lappend nets [[$root findITerm Y] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
            lappend memories $pin
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $pin
            lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $pin
            } else {
                lappend others $pin
            }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend others $pin
        }
    }
}
puts "core tree: [llength $registers] register, [llength $gates] clock gate and [llength $memories] memory clock pins"
foreach pin [lrange $others 0 4] {
    puts "  the tree reaches $pin, which is no clock pin"
}
if {[llength $registers] == 0 || [llength $memories] != 34 || [llength $others]} {
    puts "FAIL clock_tree: expected only clock pins, 34 of them on memories"
    exit 1
}

# ARRIVALS
# Each arrival is the middle of the early and late figures, which differ by the derates.
# The memory offset is the register mean less the memory's own arrival, so a memory
# clocked ahead of the registers shows a positive offset.
proc arrival {pin corner} {
    global clock
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [sta::find_pin $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    if {[string is double -strict $rise_early]} {
        return [expr {($rise_early + $rise_late) / 2.0}]
    }
    if {[string is double -strict $fall_early]} {
        return [expr {($fall_early + $fall_late) / 2.0}]
    }
    return ""
}

set failures 0
set unclocked 0
foreach corner $corners {
    # Insertion counts from the clock pin in every mode. In shift scan_clk first runs from
    # the south edge to the core clock mux, which is shown on its own.
    set origin 0.0
    set origin_note ""
    if {$mode eq "shift"} {
        set root_arrival [arrival [[lindex $roots 0] getName]/Y $corner]
        set origin_note [format ", %.1f ps of them from scan_clk to the tree root" $root_arrival]
    }
    set times {}
    set worst_pin ""
    set worst_time -Inf
    foreach kind {registers gates memories} {
        dict set times $kind {}
        foreach pin [set $kind] {
            set time [arrival $pin $corner]
            if {$time eq ""} {
                incr unclocked
                if {$unclocked <= 5} {
                    puts "  $pin has no $clock arrival at $corner"
                }
                continue
            }
            set time [expr {$time - $origin}]
            dict lappend times $kind $time
            if {$time > $worst_time} {
                set worst_time $time
                set worst_pin $pin
            }
        }
    }
    set all [concat {*}[dict values $times]]
    set register_times [dict get $times registers]
    set insertion_min [tcl::mathfunc::min {*}$all]
    set insertion_max [tcl::mathfunc::max {*}$all]
    set insertion_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set register_min [tcl::mathfunc::min {*}$register_times]
    set register_max [tcl::mathfunc::max {*}$register_times]
    set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set skew [expr {$register_max - $register_min}]
    set offsets [lmap time [dict get $times memories] {expr {$register_mean - $time}}]
    puts [format "%s %s: insertion min %.1f max %.1f mean %.1f ps over %d sinks%s, latest %s" $mode $corner \
        $insertion_min $insertion_max $insertion_mean [llength $all] $origin_note $worst_pin]
    puts [format "%s %s: registers %.1f to %.1f ps, mean %.1f, skew %.1f ps" $mode $corner \
        $register_min $register_max $register_mean $skew]
    puts [format "%s %s: memory clock offset ahead of the register mean %.1f to %.1f ps, mean %.1f" $mode $corner \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
    if {$bounded && $insertion_max > $insertion_limit} {
        puts [format "  over the insertion limit: %.1f > %s ps" $insertion_max $insertion_limit]
        incr failures
    }
    if {$bounded && $skew > $skew_limit} {
        puts [format "  over the skew limit: %.1f > %s ps" $skew $skew_limit]
        incr failures
    }
}
if {$unclocked} {
    puts "  $unclocked sink pins without a $clock arrival"
    incr failures
}

if {$failures} {
    puts "FAIL clock_tree $mode: insertion at most $insertion_limit ps and skew at most $skew_limit ps, $failures misses"
    exit 1
}
if {!$bounded} {
    puts "PASS clock_tree $mode: reported at $corners, with no bound in this mode"
    exit 0
}
puts "PASS clock_tree $mode: insertion at most $insertion_limit ps and skew at most $skew_limit ps at $corners"
