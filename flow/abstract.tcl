# Abstract and netlist of the final database
source [file join [file dirname [info script]] setup.tcl]

read_libraries slow
read_db $::build/6_final.odb
file mkdir $::build/views $::build/abstract
write_verilog $::build/views/fde.v

# The writer blocks each layer over the whole bounding box, the notch and
# TopMetal2 included, and cannot draw an L. Its pins and layers are kept, and
# flow/abstract_outline.py redraws the outline and obstructions from the
# figures below.
write_abstract_lef -bloat_occupied_layers $::build/abstract/fde_raw.lef

# Outline of the database
proc points {polygon} {
    set pairs {}
    foreach point [$polygon getPoints] {
        lappend pairs "\[[microns [lindex $point 0]], [microns [lindex $point 1]]\]"
    }
    return "\[[join $pairs {, }]\]"
}

# Highest layer of the block's own metal: its supply wires and pins
set top_level 0
foreach net [[block] getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer [$layer getName]
            }
        }
    }
}

# Spacing of each routing layer, which every pin keeps free around it
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend spacings "\"[$layer getName]\": [microns [$layer getSpacing]]"
    }
}

set out [open $::build/abstract/outline.json w]
puts $out "\{"
puts $out "  \"die\": [points [[block] getDieAreaPolygon]],"
puts $out "  \"top_layer\": \"$top_layer\","
puts $out "  \"spacing\": \{[join $spacings {, }]\}"
puts $out "\}"
close $out
puts "abstract: top layer $top_layer, die [points [[block] getDieAreaPolygon]]"
