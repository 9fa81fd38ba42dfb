source flow/kit.tcl
set top $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir [file dirname $netlist]

set_thread_count $::env(THREADS)

# LIBRARIES
# Cells come first, since the first file sets the units, and the macros' views last.
read_liberty -dont_use $dont_use_cells [corner_libs SS]
read_liberty $macro_libs
read_lef -tech $tech_lef

# REGISTERS
# Every register of the RTL stays under its own name, so that the sign-off's RTL check can
# pair them, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

# SOURCES
set sources {}
foreach line [split [read [open $::env(RTL_FILE_LIST)]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
read_rtl -top $top {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
write_register_record $report_dir/synth_registers.tsv
write_netlist $netlist
