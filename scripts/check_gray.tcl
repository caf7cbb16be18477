# Spread of the bits of every Gray count at its synchronizer, at one corner
source flow/setup.tcl
source flow/clocks.tcl
source flow/scan.tcl

set corner $::env(CHECK_CORNER)
set database $::build/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

# The specification's bound on one count's bits, and the counts of the
# crossing table: complete groups and write address from the chip domain,
# and the two FIFO pointers
set max_spread 4.0
set expected_counts $::env(GRAY_COUNTS)

read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
read_spef $::build/6_final.spef
unset_timing_derate

# Clock domain of a register. clk_axi runs from the same PLL as clk_core with
# aligned edges, so paths between the two are no crossing.
proc register_clock {inst} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq "clk_axi"} {
        return clk_core
    }
    return $clock
}

# Register that drives a net through buffers, delay cells and inverters alone
proc direct_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {![is_buffer $inst] && ![string match sg13g2_inv* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# First stages: registers whose D comes straight from a register of another
# clock. Bits of one count share their name up to the bit index.
set counts {}
foreach inst [[block] getInsts] {
    if {![is_register $inst]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    set source [direct_source [$d getNet]]
    if {$source eq ""} continue
    set from [register_clock $source]
    set to [register_clock $inst]
    if {$from eq $to || $from eq "" || $to eq ""} continue
    set name [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {}]
    dict lappend counts "$name $from $to" $inst
}

set failures 0
set checked 0
dict for {key bits} $counts {
    if {[llength $bits] < 2} continue
    lassign $key name from to
    set late {}
    set early {}
    foreach inst $bits {
        set pin [clock_pin $inst D]
        lappend late [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
        lappend early [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
    }
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    puts [format "check: %s %s, %s to %s, %d bits, spread %.3f ns" $corner $name $from $to [llength $bits] $spread]
    incr checked
    if {$spread > $max_spread} {
        puts [format "fail: %s %s spread %.3f ns over %.1f ns" $corner $name $spread $max_spread]
        incr failures
    }
}
if {$checked != $expected_counts} {
    puts "fail: $checked Gray counts found at synchronizers, $expected_counts expected"
    incr failures
}
if {$failures} {
    error "check: $failures Gray count failures, $corner corner"
}
puts "check: Gray counts pass, $corner corner"
