# Clock tree stage: design repair, legal placement, the trees, then timing repair against the built tree
source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)
foreach {layer adjustment} $::fde(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Trees
# Leaves drive at most 8 sinks, the library's fanout limit, and the skew bound
# keeps the builder from spending skew on timing.
clock_tree_synthesis -root_buf $::fde(cts_root_buffer) -buf_list [list $::fde(cts_buffer) sg13g2_buf_4 sg13g2_buf_2] \
    -sink_clustering_size $::fde(cts_cluster) -sink_clustering_max_diameter 60 -max_skew $::fde(cts_max_skew)
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_slack cts
save_stage 4_cts
