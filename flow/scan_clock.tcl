# Scan clock stage, in shift mode: clk_scan buffered to the four test muxes,
# each mux input delayed to the latest tree, and hold repair of the chains.
# The tree builder may have copied a mux, so each copy is delayed on its own.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

read_libraries
read_db $::build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)

# Wire from the port to the muxes
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Test muxes that clk_scan reaches on A1, with registers behind them
set muxes {}
set nets [list [[[block] findBTerm clk_scan] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "A1" && [llength [tree_sinks [[$inst findITerm X] getNet]]]} {
                lappend muxes $inst
            }
        } elseif {[is_buffer $inst]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
if {[llength $muxes] < 4} {
    error "scan clock: clk_scan reaches [llength $muxes] test muxes, fewer than 4"
}

# Every mux input is delayed to the latest tree
set goal 0.0
set trees {}
foreach mux $muxes {
    set sinks [tree_sinks [[$mux findITerm X] getNet]]
    dict set trees [$mux getName] $sinks
    set goal [expr {max($goal, [mean_arrival $sinks])}]
}
foreach mux $muxes {
    set sinks [dict get $trees [$mux getName]]
    set added [delay_clock_pin $mux A1 $sinks $goal]
    puts [format "scan clock: %s, %d sinks, mean insertion %.3f ns against %.3f ns, %d delay cells" \
        [$mux getName] [llength $sinks] [mean_arrival $sinks] $goal $added]
}
detailed_placement

# Hold of the chains, which the functional constraints do not time
estimate_parasitics -placement
repair_timing -hold -hold_margin $::fde(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack scan_clock
save_stage 4_cts
save_def 4_cts
