# Placement stage: a first global placement for the scan stitch, then global
# placement driven by timing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 2_floorplan

foreach {layer adjustment} $::fde(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)

# First placement, by wire length alone, to give the chains their order
global_placement -density $::fde(place_density)
stitch_scan_chains
global_connect

# The constraints again, for their exception on the new lockup latches
read_sdc $::env(FLOW_SDC)

# Port buffers, then placement with timing
buffer_ports -inputs -outputs
global_placement -density $::fde(place_density) -timing_driven -routability_driven -incremental

# Scan input buffers. The functional constraints hold the scan inputs by case
# analysis, so buffer_ports passes over them, and buffers put in before the
# timing-driven placement were taken out again by it. dont_touch keeps these
# through the later repairs.
foreach port [[block] getBTerms] {
    set name [$port getName]
    if {![string match scan_in* $name]} continue
    set base [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $::fde(port_buffer) \
        -buffer_name ${base}_buffer -net_name ${base}_buffered]
    [[block] findInst [get_full_name $buffer]] setDoNotTouch 1
}

# Synchronizers: each first stage stands beside the register it samples, so
# that the bits of a count leave their domain together. clk_axi and clk_core
# come from one PLL, so registers between them are no synchronizer.
proc clock_domain {inst} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    return [expr {$clock eq "clk_axi" ? "clk_core" : $clock}]
}
set moved 0
foreach inst [[block] getInsts] {
    if {![is_scan_cell $inst]} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[is_scan_cell $source] && [clock_domain $source] ne [clock_domain $inst]} {
            $inst setLocation {*}[$source getLocation]
            incr moved
        }
    }
}
puts "place: $moved synchronizer first stages beside their sources"

# Global placement lets cells drift into the macros' halos; legal rows are cut
# back from every macro by its halo, so legalizing clears them.
detailed_placement

estimate_parasitics -placement
report_clock_slack place
save_stage 3_place
save_def 3_place
check_placed_design
