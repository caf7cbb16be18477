# Timing repair after the functional ECO, as the edit script of an ECO round.
# Start cells and spares keep their cells and places, and nets that reach no
# new cell keep their wires, so only the new logic and the nets it joins are
# sized and buffered. Paths of release 1.1 stay as they were signed off.
set block [ord::get_db_block]
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set reaches_new 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "PLACED"} {
            set reaches_new 1
            break
        }
    }
    if {!$reaches_new} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco: [llength $held_cells] start cells and [llength $held_nets] nets held for the repair"

if {$::env(ECO_MODE) eq "func"} {
    repair_design
    repair_timing -setup
}
repair_timing -hold -hold_margin $::fde(hold_margin)

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
