# Timing of an ECO stage on its extracted parasitics: slack by clock and the
# worst paths
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(ECO_FROM)
read_libraries
read_db $::build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::build/$stage.spef
report_clock_slack $stage
report_checks -path_delay max -group_path_count 3 -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 2 -corner fast -digits 3
