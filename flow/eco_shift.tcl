# ECO edits in shift mode: the test mux inputs balanced again on the extracted
# wires, hold of the chains, and removal at the clears that por_n reaches
balance_scan_muxes
repair_clock_slews $::fde(clock_slew_aim)
repair_shift_hold
