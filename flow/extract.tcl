# Extraction of a routed stage for the ECO rounds, in a session of its own,
# since extraction drops the router's patches from the database it reads
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(ECO_FROM)
load_stage $stage
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::build/$stage.spef
