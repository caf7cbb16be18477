# Hand-off views from the final database: abstract, timing model of each corner, netlist
source [file join [file dirname [info script]] setup.tcl]

file mkdir $::build/views
read_libraries $::env(VIEW_CORNER)
read_db $::build/6_final.odb
write_abstract_lef -bloat_occupied_layers $::build/views/fde.lef
write_verilog $::build/views/fde.v
file copy -force $::build/6_final.spef $::build/views/fde.spef

# The timing model counts the clock ports' driving cell into every arc, so the
# model is written from the constraints without their drivers.
set text [read [open $::env(FLOW_SDC)]]
set model_sdc $::build/views/model.sdc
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
read_spef $::build/6_final.spef
write_timing_model -library_name fde_$::env(VIEW_CORNER) $::build/views/fde_$::env(VIEW_CORNER).lib
