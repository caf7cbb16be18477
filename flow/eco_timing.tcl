# ECO edits in functional mode: SRAM clock leads, then timing repair
# The leads are read as our checks read them, without the derates, and the
# constraints are read again for the repairs
unset_timing_derate
set routed_leads [macro_leads]

# Leads on placement estimates of the same netlist, for each port's offset
unset ::extracted
estimate_parasitics -placement
set ::fde_lead_offsets [lead_offsets $routed_leads [macro_leads]]
read_spef $::build/$::env(ECO_FROM).spef
set ::extracted 1

# Gate buffers on the extracted wires, then the lead edits on estimates that
# include every net the edits make. A new cell stands where legalization puts
# it before it is timed, since in the crowded rows that can be 200 um from
# its driver.
buffer_slow_gates $::fde(gate_delay_limit)
detailed_placement
unset ::extracted
estimate_parasitics -placement
trim_macro_clocks
delay_port_registers
unset ::fde_lead_offsets
read_spef $::build/$::env(ECO_FROM).spef
set ::extracted 1
repair_clock_slews $::fde(clock_slew_aim)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Timing repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::fde(hold_margin)
