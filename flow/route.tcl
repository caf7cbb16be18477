# Routing stage: global route, repair on its parasitics, antennas, fill and detailed route
source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)
foreach {layer adjustment} $::fde(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
file delete -force $::build/congestion.rpt
global_route -verbose -congestion_report_file $::build/congestion.rpt
estimate_parasitics -global_routing
report_clock_slack global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
detailed_placement
global_route -end_incremental

# Antennas
global_route -start_incremental
repair_antennas $::fde(antenna_cell) -ratio_margin $::fde(antenna_margin)
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_clock_slack repaired

# Fill goes in before detailed routing, so that the router sees it
filler_placement $::fde(fill_cells)
global_connect

detailed_route -output_drc $::build/route_drc.rpt -droute_end_iter 64
report_clock_slack route
save_stage 5_route
save_def 5_route
