# Final stage: extracted timing, the final database, DEF and netlist
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_eco
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
save_def 6_final
write_verilog $::build/6_final.v

check_placement
check_antennas -report_file $::build/antenna.rpt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::build/6_final.spef
report_clock_skew
report_clock_slack final
