# ECO edits: timing repair of the routed design on its extracted parasitics
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
