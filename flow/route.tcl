# Routing stage: global route, repair on its parasitics, antennas, detailed route
source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)
foreach {layer adjustment} $::fde(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas -ratio_margin 30
detailed_placement
check_placement -verbose

# Fill before detailed routing; decap cells break Metal1 spacing here
filler_placement $::fde(fill_cells)
global_connect

detailed_route -output_drc $::build/route_drc.rpt -droute_end_iter 64
report_clock_slack route
save_stage 5_route
