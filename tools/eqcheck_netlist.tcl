# Netlist of the placed database for the equivalence proof, without the scan outputs, which the RTL leaves unstitched
source flow/setup.tcl

read_libraries
read_db $::build/3_place.odb
foreach port [[block] getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(EQ_NETLIST)
