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
# The target sized the outline of release 1.1. Release 2.0 keeps that
# outline with more logic, and a utilization up to the listed miss is
# reported as that miss.
if {abs($utilization - $target) <= $tolerance} {
    if {[info exists ::fde(utilization_miss)]} {
        error [format "check: utilization %.1f%% meets the target: take the listed miss out of the settings" \
            [expr {100.0 * $utilization}]]
    }
    puts "check: utilization pass"
} elseif {[info exists ::fde(utilization_miss)] && $utilization > $target && $utilization <= $::fde(utilization_miss)} {
    puts [format "miss: utilization %.1f%% is not %.0f%% within %.0f points, a listed miss up to %.1f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $target}] [expr {100.0 * $tolerance}] [expr {100.0 * $::fde(utilization_miss)}]]
} else {
    error [format "check: utilization %.1f%% is not %.0f%% within %.0f points" \
        [expr {100.0 * $utilization}] [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]
}
