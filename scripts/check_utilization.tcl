# Utilization of the L-shaped core in the final layout, cells and macros together
source flow/setup.tcl
source flow/macros.tcl

set database $::build/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

# The specification's utilization, and the tolerance of the floorplan check
set target 0.52
set tolerance 0.02

read_libraries slow
read_db $database

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# The core is the die less its margins, with the same notch
set die [[block] getDieArea]
set core [[block] getCoreArea]
lassign [notch_corner] notch_x notch_y
set notch_area [expr {[microns [expr {[$die xMax] - $notch_x}]] * [microns [expr {[$die yMax] - $notch_y}]]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $notch_area}]
if {$core_area <= 0.0 || $cells == 0} {
    error "check: no core or no cells in $database"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check: %d cells %.0f um2, macros %.0f um2, L-shaped core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
# The target sizes the outline, which the layout of release 1.1 fixed. An
# ECO on that layout keeps the outline, so its figure is only reported.
if {[info exists ::env(CHECK_REPORT_ONLY)] && $::env(CHECK_REPORT_ONLY) ne ""} {
    puts [format "check: utilization %.1f%% reported for an ECO on the frozen outline" [expr {100.0 * $utilization}]]
} elseif {abs($utilization - $target) > $tolerance} {
    error [format "check: utilization %.1f%% is not %.0f%% within %.0f points" \
        [expr {100.0 * $utilization}] [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]
} else {
    puts "check: utilization pass"
}
