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
write_verilog $::env(EQ_NETLIST)
