# Clock tree stage: design repair, the trees, the SRAM clock pins and the
# other trees built to clk_core, then timing repair against the built trees
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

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
# The SRAM clock pins are taken off before the build, since the builder would
# balance them with the registers, and hung back on early afterwards.
set macro_ports [detach_macro_clocks]
clock_tree_synthesis -root_buf $::fde(cts_root_buffer) -buf_list $::fde(cts_buffers) \
    -sink_clustering_size $::fde(cts_cluster) -sink_clustering_max_diameter $::fde(cts_cluster_diameter) \
    -max_skew $::fde(cts_max_skew)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
buffer_slow_gates $::fde(gate_delay_estimate)
balance_gates clk_core
attach_macro_clocks $macro_ports

# clk_axi is built to the insertion of clk_core, since the two are timed
# together. clk_chip and clk_sym follow as well, because in shift mode clk_scan
# reaches every register through the four trees at once.
foreach clock {clk_axi clk_chip clk_sym} {
    balance_clock $clock clk_core
}
repair_clock_slews $::fde(clock_slew_aim)
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Timing repair at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_slack cts
save_stage 4_1_cts
