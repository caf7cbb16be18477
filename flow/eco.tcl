# ECO round on the routed database: the edits in the script named by FLOW_ECO,
# then incremental routing of what they touched
source [file join [file dirname [info script]] setup.tcl]

load_stage 6_final
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::build/6_final.spef

remove_fillers
global_route -start_incremental
source $::env(FLOW_ECO)
detailed_placement
global_route -end_incremental
detailed_route
filler_placement $::fde(fill_cells)
global_connect

report_clock_slack eco
save_stage 6_eco
save_def 6_eco
