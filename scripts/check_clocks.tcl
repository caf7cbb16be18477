# Clock trees of the final layout at one corner and mode: skew, insertion,
# SRAM clock lead and clock-path slew
source flow/setup.tcl
source flow/clocks.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set database $::build/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

# Limits of the specification
set max_skew 0.6
set max_insertion 2.7
set insertion_clocks {clk_core clk_axi}
set skew_pairs {{clk_core clk_axi}}
set lead_range {0.2 0.3}

read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc constraints/fde_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::build/6_final.spef
# Arrivals are read without the derates, which belong to path checks, not to the tree
unset_timing_derate

set failures 0
proc fail {text} {
    puts "fail: $text"
    incr ::failures
}

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    return $values
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc sinks {clock} {
    set pins [clock_sinks $clock]
    if {![llength $pins]} {
        error "clocks: $clock reaches no register"
    }
    return $pins
}

# Skew and insertion per clock
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
if {![llength $clocks]} {
    error "clocks: the $mode constraints create no clock"
}
foreach clock $clocks {
    set values [arrivals [sinks $clock]]
    set skew [spread $values]
    set insertion [tcl::mathfunc::max {*}$values]
    puts [format "check: %s %s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $mode $corner $clock \
        [llength $values] [tcl::mathfunc::min {*}$values] $insertion $skew]
    if {$skew > $max_skew} {
        fail [format "%s %s %s: skew %.3f ns over %.1f ns" $mode $corner $clock $skew $max_skew]
    }
    if {$clock in $insertion_clocks && $insertion > $max_insertion} {
        fail [format "%s %s %s: insertion %.3f ns over %.1f ns" $mode $corner $clock $insertion $max_insertion]
    }
}

# Skew between clocks that are timed together
foreach pair $skew_pairs {
    if {![llength [get_clocks -quiet [lindex $pair 0]]]} continue
    set values {}
    foreach clock $pair {
        lappend values {*}[arrivals [sinks $clock]]
    }
    set skew [spread $values]
    puts [format "check: %s %s %s: skew %.3f ns" $mode $corner [join $pair " and "] $skew]
    if {$skew > $max_skew} {
        fail [format "%s %s %s: skew %.3f ns over %.1f ns" $mode $corner [join $pair " and "] $skew $max_skew]
    }
}

# SRAM clock pins lead their own registers; the trees are built for the slow
# corner, where the lead is held to its range, and it is only reported at the others
if {$mode eq "func"} {
    set ports 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            set clock [$inst findITerm ${port}_CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set registers {}
            foreach register [macro_port_registers $inst $port] {
                lappend registers [clock_pin $register CLK]
            }
            if {![llength $registers]} {
                fail "[$inst getName] port $port has no registers"
                continue
            }
            set lead [expr {[mean_arrival $registers] - [mean_arrival [list [clock_pin $inst ${port}_CLK]]]}]
            puts [format "check: %s %s %s port %s: lead %.3f ns on %d registers" $mode $corner \
                [$inst getName] $port $lead [llength $registers]]
            incr ports
            if {$corner eq "slow" && ($lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1])} {
                fail [format "%s %s %s port %s: lead %.3f ns outside %s ns" $mode $corner [$inst getName] $port \
                    $lead [join $lead_range " to "]]
            }
        }
    }
    if {!$ports} {
        fail "no SRAM clock pin found"
    }
}

# Clock-path slew at every pin of the trees, where the constraints limit it
set limit ""
foreach line [split [read [open constraints/fde_$mode.sdc]] \n] {
    if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)([0-9.]+)} $line -> option value]} {
        set limit $value
    }
}
# Pins of the trees, traced from the clock ports through every buffer, gate
# and mux up to the register and SRAM clock pins
set pins {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[[block] findBTerm [get_full_name $source]] getNet]
    }
}
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                lappend nets [$output getNet]
            }
        }
    }
}
set worst 0.0
set worst_pin ""
foreach name $pins {
    set pin [get_pins $name]
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        fail [format "%s %s clock slew %.3f ns at %s over %s ns" $mode $corner $slew [get_full_name $pin] $limit]
    }
}
puts [format "check: %s %s %d pins on the clock trees" $mode $corner [llength $pins]]
if {$limit eq ""} {
    puts [format "check: %s %s worst clock-path slew %.3f ns at %s, no limit in the constraints" $mode $corner $worst $worst_pin]
} else {
    puts [format "check: %s %s worst clock-path slew %.3f ns at %s, limit %s ns" $mode $corner $worst $worst_pin $limit]
}

if {$failures} {
    error "check: $failures clock failures, $mode mode, $corner corner"
}
puts "check: clocks pass, $mode mode, $corner corner"
