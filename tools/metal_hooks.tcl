# Hooks of the metal ECO: the flow's own, and the routing layers of its nets
source [file join [file dirname [info script]] hooks.tcl]

proc hook_metal_route {} {
    foreach name $::metal_nets {
        if {[[ord::get_db_block] findNet $name] ne "NULL"} {
            set_net_routing -layers $::metal_layers [get_nets $name]
        }
    }
}
