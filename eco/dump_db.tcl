# Connectivity of a database for the netlist patch: instances, pins, ports
source [file join [file dirname [info script]] .. flow setup.tcl]

read_libraries {slow}
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach inst [$block getInsts] {
    set loc [$inst getLocation]
    puts $out [join [list I [$inst getName] [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] \
        [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $out [join [list C [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$net getSigType]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list P [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $out
