# Parasitics and timing model of the final database at one corner
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::build/6_final.odb
file mkdir $::build/views

# Parasitics from the kit's nominal rules with the vias of the technology LEF,
# capacitance 12% up at the slow corner and 12% down at the fast one, as
# sign-off scales its own extraction. The extractor is the router's, whose
# capacitance runs about 3% above sign-off's. The scale goes into the unit
# line, as sign-off writes it.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set raw $::build/views/fde_$corner.spef.raw
set spef $::build/views/fde_$corner.spef
write_spef $raw

set in [open $raw]
set out [open $spef w]
while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT 1 PF} $line]} {
        puts $out "*C_UNIT $capacitance_scale PF"
        break
    }
    puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $raw

# The timing model counts the clock ports' driving cell into every arc, so the
# model is written from the constraints without their drivers.
set text [read [open $::env(FLOW_SDC)]]
set model_sdc $::build/model_$corner.sdc
set out [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $out $line
    }
}
close $out
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name fde_$corner $::build/views/fde_$corner.lib
