# Synthesis of fde for the slow corner; words: netlist, stages folder, SDC, then source files
lassign $argv netlist stages sdc filelist

set_thread_count $::env(FLOW_THREADS)

# libraries
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}
set_dont_use $::env(DONT_USE)

# registers stay as written, so that the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources
set files {}
foreach line [split [read [open $filelist]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
    lappend files $line
}
read_rtl -top fde {*}$files
link_design fde
read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc

# build
synthesize -effort 2 -goal balanced -stages $stages
report_results
report_cell_usage
write_netlist -flat $netlist
