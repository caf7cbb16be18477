# End of the ECO: start cells held through the rounds are placed again as
# they were, spare cells stay fixed
source [file join [file dirname [info script]] .. flow setup.tcl]

read_libraries
read_db $::build/$::env(ECO_FROM).odb
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "eco: $released start cells placed again"
save_stage $::env(ECO_TO)
