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

# Port buffers, then placement with timing. The scan inputs are held by case
# analysis in the functional constraints, which buffer_ports passes over.
buffer_ports -inputs -outputs
foreach port [[block] getBTerms] {
    set name [$port getName]
    if {![string match scan_in* $name]} continue
    set base [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::fde(port_buffer) \
        -buffer_name ${base}_buffer -net_name ${base}_buffered
}
global_placement -density $::fde(place_density) -timing_driven -routability_driven -incremental

# Global placement lets cells drift into the macros' halos; legal rows are cut
# back from every macro by its halo, so legalizing clears them.
detailed_placement

estimate_parasitics -placement
report_clock_slack place
save_stage 3_place
save_def 3_place
check_placed_design
