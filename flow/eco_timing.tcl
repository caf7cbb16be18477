# ECO edits in functional mode: SRAM clock leads, then timing repair
# The leads are read as our checks read them, without the derates, and the
# constraints are read again for the repairs
unset_timing_derate
buffer_slow_gates $::fde(gate_delay_limit)
trim_macro_clocks
delay_port_registers
repair_clock_slews $::fde(clock_slew_aim)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Timing repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
