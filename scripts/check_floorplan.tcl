# Holds the placed design and the flow's settings to the floorplan and scan plan
source flow/setup.tcl
source flow/macros.tcl
source flow/scan.tcl

set database $::build/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_libraries
read_db $database

set failures 0
proc fail {text} {
    puts "fail: $text"
    incr ::failures
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline and utilization of the L-shaped core
set die [[block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
lassign [notch_corner] notch_x notch_y
set notch_x [microns $notch_x]
set notch_y [microns $notch_y]
set ratio [expr {$width / $height}]
if {abs($ratio - $::fde(aspect)) > 0.01} {
    fail "die is [format %.3f $ratio]:1, not $::fde(aspect):1"
}
set notch_width [expr {($width - $notch_x) / $width}]
set notch_height [expr {($height - $notch_y) / $height}]
if {abs($notch_width - $::fde(notch_width)) > 0.01 || abs($notch_height - $::fde(notch_height)) > 0.01} {
    fail "notch is [format %.3f $notch_width] of the width by [format %.3f $notch_height] of the height"
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - ($width - $notch_x) * ($height - $notch_y)}]
# The flow's repair growth counts from the scan netlist, and the placed cells
# already hold the placement's buffers. From placed to routed the cells grew
# by 8.2% in run real-7 (1,132,120 to 1,224,789 um2).
set place_growth 0.082
set expected [expr {$cell_area * (1.0 + $place_growth) + $macro_area}]
set utilization [expr {$expected / $core_area}]
puts [format "check: die %.1f x %.1f um, L-shaped core %.0f um2, cells %.0f um2, macros %.0f um2" \
    $width $height $core_area $cell_area $macro_area]
puts [format "check: utilization %.1f%% expected after repair (%.1f%% placed)" \
    [expr {100.0 * $utilization}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {abs($utilization - $::fde(utilization)) <= 0.02} {
    if {[info exists ::fde(utilization_miss)]} {
        fail "utilization [format %.1f [expr {100.0 * $utilization}]]% meets the target: take the listed miss out of the settings"
    }
} elseif {[info exists ::fde(utilization_miss)] && $utilization > $::fde(utilization) && $utilization <= $::fde(utilization_miss)} {
    puts [format "miss: utilization %.1f%% is not %.0f%% within 2 points, a listed miss up to %.1f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $::fde(utilization)}] [expr {100.0 * $::fde(utilization_miss)}]]
} else {
    fail "utilization [format %.1f [expr {100.0 * $utilization}]]% is not [expr {100.0 * $::fde(utilization)}]% within 2 points"
}

# Keep-outs: no macro in the south band, and no cell within a macro's halo.
# Global placement leaves cells unlegalized, so a cell counts as inside when its
# centre lies within half the halo.
set halo [dbu [expr {$::fde(macro_halo) / 2.0}]]
foreach macro $macros {
    set box [$macro getBBox]
    if {[microns [$box yMin]] < [microns [$core yMin]] + $::fde(south_band)} {
        fail "macro [$macro getName] reaches into the south band"
    }
    set inside 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells inside the halo of [$macro getName]"
    }
}

# Macros face their users: the users' centre lies beyond the pin edge's half
foreach macro $macros {
    set sum_y 0.0
    set users 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
            set sum_y [expr {$sum_y + [lindex [$inst getLocation] 1]}]
            incr users
        }
    }
    if {!$users} {
        fail "macro [$macro getName] has no users"
        continue
    }
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set centre [expr {$sum_y / $users}]
    set facing_south [expr {[$macro getOrient] eq "R0" || [$macro getOrient] eq "MY"}]
    if {$facing_south != ($centre < $middle)} {
        fail "macro [$macro getName] ([$macro getOrient]) turns its pins away from its users"
    }
    puts [format "check: %s %s, users' centre %.0f um from its middle" [$macro getName] [$macro getOrient] \
        [microns [expr {$centre - $middle}]]]
}

# Pin sides
proc on_notch {x y} {
    global notch_x notch_y width height
    return [expr {(abs($y - $notch_y) < 1.0 && $x >= $notch_x && $x <= $width) ||
                  (abs($x - $notch_x) < 1.0 && $y >= $notch_y && $y <= $height)}]
}
foreach port [[block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin $name on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set box [$port getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set west [expr {[microns [$box xMin]] < 1.0}]
    set south [expr {[microns [$box yMin]] < 1.0}]
    set north_half [expr {$y >= $height / 2.0}]
    switch -glob $name {
        chip_* - clk_chip { set good [on_notch $x [microns [$box yMax]]] }
        sym_* - clk_sym { set good [expr {$west && $north_half}] }
        scan_* - test_mode - clk_scan { set good [expr {$west && !$north_half}] }
        default { set good $south }
    }
    if {!$good} {
        fail "pin $name at ([format %.1f $x], [format %.1f $y]) is off its side"
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "pin $name on $layer"
            }
        }
    }
}

# Routing layers of the flow
if {$::fde(signal_layers) ne "Metal1-Metal5" || $::fde(clock_layers) ne "Metal2-Metal5"} {
    fail "signals must route on Metal1 to Metal5 and clocks on Metal2 to Metal5"
}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
            fail "net [$net getName] routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# Scan chains, traced from each scan_in through the buffers and inverter pairs that repair added
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return buffer
    }
    if {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    return ""
}

# Loads of a net past any repeaters, in true polarity: {instance pin} pairs and the ports reached
proc loads_of {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne ""} {
            set out [[$inst findITerm [expr {$kind eq "buffer" && [$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [loads_of $out [expr {$inverted ^ ($kind eq "inverter")}]]]
            }
        } elseif {!$inverted} {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    if {!$inverted} {
        foreach port [$net getBTerms] {
            lappend found [list port [$port getName]]
        }
    }
    return $found
}

set chained {}
set cells 0
foreach inst [[block] getInsts] {
    if {[is_scan_cell $inst] && ![string match spare_* [$inst getName]]} {
        incr cells
    }
}
for {set chain 0} {$chain < $::fde(scan_chains)} {incr chain} {
    set net [[[block] findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set domain ""
    set last ""
    set reaches 0
    while {1} {
        set next ""
        foreach load [loads_of $net] {
            lassign $load inst pin
            if {$inst eq "port"} {
                if {$pin eq "scan_out\[$chain\]"} {
                    set reaches 1
                }
                continue
            }
            if {($pin eq "SCD" && [is_scan_cell $inst]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                set next $inst
            }
        }
        if {$next eq ""} break
        if {[is_scan_cell $next]} {
            set here [clock_source [[$next findITerm CLK] getNet]]
            if {$domain ne "" && $here ne $domain && ![string match scan_lockup_* [$last getName]]} {
                fail "chain $chain passes from $domain to $here without a lockup latch"
            }
            set domain $here
            incr length
            dict set chained [$next getName] $chain
        }
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$reaches} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [is_scan_cell $last] && [is_first_stage $last $domain]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "check: chain $chain $length flip-flops"
}
if {[dict size $chained] != $cells} {
    fail "[expr {$cells - [dict size $chained]}] of $cells scan flip-flops are on no chain"
}

if {$failures} {
    puts "fail: $failures failures"
    exit 1
}
puts "check: floorplan, pins, macros, chains and layers as planned"
