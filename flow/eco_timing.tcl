# ECO edits in functional mode: SRAM clock leads, then timing repair
trim_macro_clocks
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
