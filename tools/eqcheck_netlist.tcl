# Netlist of the placed database for the equivalence proof, without the scan outputs, which the RTL leaves unstitched
source flow/setup.tcl

# the placed stage, or another that EQ_STAGE names (the ECO's 5_eco)
set stage 3_place
if {[info exists ::env(EQ_STAGE)] && $::env(EQ_STAGE) ne ""} {
    set stage $::env(EQ_STAGE)
}
read_libraries
read_db $::build/$stage.odb
foreach port [[block] getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

# A metal ECO's spare flip-flop takes the name of the RTL register that it
# holds, so that the checker pairs the two (lines "REGISTER INSTANCE")
if {[info exists ::env(EQ_REGISTERS)] && $::env(EQ_REGISTERS) ne ""} {
    set file [open $::env(EQ_REGISTERS)]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line register name
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            error "equivalence: no instance $name for register $register"
        }
        $inst rename $register
        puts "equivalence: $name stands as $register"
    }
    close $file
}
write_verilog $::env(EQ_NETLIST)
