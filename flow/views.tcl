# Parasitics and timing model of the final database at one corner
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::build/6_final.odb
file mkdir $::build/views

# Parasitics: sign-off's own extraction of the final layout at this corner,
# so that flat timing of the views at the top reproduces sign-off's
set spef $::build/views/fde_$corner.spef
file copy -force $::env(VIEW_SPEF) $spef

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
