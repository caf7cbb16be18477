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

balance_scan_muxes
repair_clock_slews $::fde(clock_slew_aim)
detailed_placement

# Hold of the chains, which the functional constraints do not time
estimate_parasitics -placement
repair_shift_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack scan_clock
save_stage 4_cts
save_def 4_cts
