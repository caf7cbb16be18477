# ECO round on a routed database: the edits in the script named by FLOW_ECO,
# timed on the extracted parasitics in one mode, then incremental routing of
# what they touched
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

read_libraries
read_db $::build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)
foreach {layer adjustment} $::fde(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $::build/$::env(ECO_FROM).spef
set ::extracted 1
report_clock_slack eco_start

remove_fillers
global_route -start_incremental
source $::env(FLOW_ECO)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::build/eco_drc.rpt -droute_end_iter 64
filler_placement $::fde(fill_cells)
global_connect
check_placement -verbose

save_stage $::env(ECO_TO)
