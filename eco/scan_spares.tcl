# Spare groups added where a point of the rows lies farther than the aim
# from every group, each in the free room nearest that point, every other
# cell held. Sourced by the scan ECO's edit script, whose room finder it uses.

set aim 150.0
set spare_kinds {
    flop     sg13g2_sdfrbp_1
    mux      sg13g2_mux2_1
    xor      sg13g2_xor2_1
    and_or   sg13g2_a21o_1
    buffer   sg13g2_buf_2
    nand     sg13g2_nand2_1
    nor      sg13g2_nor2_1
    inverter sg13g2_inv_2
}
set kind_pattern {^(spare_.+)_(flop|mux|xor|and_or|buffer|nand|nor|inverter|tie_[a-z0-9]+)$}

# Groups and their centres
proc spare_groups {} {
    set members [dict create]
    foreach inst [[block] getInsts] {
        if {[regexp $::kind_pattern [$inst getName] - group]} {
            dict lappend members $group $inst
        }
    }
    set groups [dict create]
    dict for {group insts} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $insts]}]
        set y [expr {$sum_y / [llength $insts]}]
        set spread 0.0
        foreach inst $insts {
            lassign [centre $inst] cx cy
            set spread [expr {max($spread, hypot($cx - $x, $cy - $y))}]
        }
        dict set groups $group [list $x $y $spread $insts]
    }
    return $groups
}

# Core points on a 10 um grid, in the L of the core, and whether a row holds them
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [$core xMax]
set notch_y [$core yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {$x - ([$core xMin] - [$die xMin])}]
        set notch_y [expr {$y - ([$core yMin] - [$die yMin])}]
    }
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
proc in_row {x y} {
    set bottom [expr {$::row_base + (($y - $::row_base) / $::row_height) * $::row_height}]
    if {![dict exists $::row_spans $bottom]} {
        return 0
    }
    foreach span [dict get $::row_spans $bottom] {
        lassign $span x0 x1
        if {$x >= $x0 && $x < $x1} {
            return 1
        }
    }
    return 0
}
set step [dbu 10.0]
set core_points {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {$x > $notch_x && $y > $notch_y} continue
        lappend core_points [list $x $y [in_row $x $y]]
    }
}

proc nearest_distances {centres} {
    set result {}
    foreach point $::core_points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            set gap [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
            if {$gap < $nearest} {
                set nearest $gap
            }
        }
        lappend result $nearest
    }
    return $result
}

proc farthest {distances {rows_only 0}} {
    set worst -1.0
    set where {}
    foreach point $::core_points gap $distances {
        if {$rows_only && ![lindex $point 2]} continue
        if {$gap > $worst} {
            set worst $gap
            set where $point
        }
    }
    return [format "%.1f um at (%.0f, %.0f)" [microns $worst] [microns [lindex $where 0]] [microns [lindex $where 1]]]
}

set groups [spare_groups]
set centres [lmap item [dict values $groups] {lrange $item 0 1}]
set distances [nearest_distances $centres]
puts "spares: [dict size $groups] groups before, farthest core point [farthest $distances], farthest row point [farthest $distances 1]"

# New groups, farthest row point first, each where its flip-flop finds room
# within 140 um of the point. The other cells go nearest the flip-flop, and the
# low inputs share tie cells within the fanout limit.
set aim_dbu [dbu $aim]
set room_dbu [dbu 140.0]
set added {}
set no_room {}
set candidates {}
set index 0
foreach gap $distances point $core_points {
    if {$gap > $aim_dbu && [lindex $point 2]} {
        lappend candidates [list $gap $index]
    }
    incr index
}
set number 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate gap index
    lassign [lindex $core_points $index] px py
    foreach centre $added {
        set gap [expr {min($gap, hypot([lindex $centre 0] - $px, [lindex $centre 1] - $py))}]
    }
    if {$gap <= $aim_dbu} continue
    set tried 0
    foreach point $no_room {
        if {hypot([lindex $point 0] - $px, [lindex $point 1] - $py) < $room_dbu} {
            set tried 1
            break
        }
    }
    if {$tried} continue
    lassign [find_room [[$db findMaster [dict get $spare_kinds flop]] getWidth] $px $py 140.0] cost room
    if {$room eq "" || $cost > $room_dbu} {
        lappend no_room [list $px $py]
        continue
    }

    incr number
    set group spare_add$number
    set x $px
    set y $py
    set low_pins {}
    set high_pins {}
    foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind]
        $inst setPlacementStatus PLACED
        place_in_room $inst $x $y
        if {$kind eq "flop"} {
            lassign [$inst getLocation] x y
            lappend added [centre $inst]
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "RESET_B"} {
                lappend high_pins [$inst findITerm [$mterm getName]]
            } else {
                lappend low_pins [$inst findITerm [$mterm getName]]
            }
        }
    }
    foreach {level master output pins} [list lo sg13g2_tielo L_LO $low_pins hi sg13g2_tiehi L_HI $high_pins] {
        set ties [expr {int(ceil([llength $pins] / double($::fde(max_fanout))))}]
        for {set i 0} {$i < $ties} {incr i} {
            set suffix $level[expr {$ties > 1 ? $i + 1 : ""}]
            set tie [odb::dbInst_create $block [$db findMaster $master] ${group}_tie_$suffix]
            $tie setPlacementStatus PLACED
            place_in_room $tie $x $y
            set net [odb::dbNet_create $block ${group}_net_$suffix]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins [expr {$i * $::fde(max_fanout)}] [expr {($i + 1) * $::fde(max_fanout) - 1}]] {
                $iterm connect $net
            }
        }
    }
}
global_connect

# Every spare cell fixed and kept from repair
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Report
set groups [spare_groups]
set report [open $::build/spares.csv w]
puts $report "group,x_um,y_um,spread_um,cells,instances"
set added_spread 0.0
dict for {group item} $groups {
    lassign $item x y spread insts
    puts $report [format "%s,%.2f,%.2f,%.2f,%d,%s" $group [microns $x] [microns $y] [microns $spread] \
                      [llength $insts] [join [lsort [lmap inst $insts {$inst getName}]] " "]]
    if {[string match spare_add* $group]} {
        set added_spread [expr {max($added_spread, [microns $spread])}]
    }
}
close $report
set centres [lmap item [dict values $groups] {lrange $item 0 1}]
set distances [nearest_distances $centres]
puts [format "spares: %d groups added, %d in all, farthest cell of an added group %.1f um from its centre" \
          $number [dict size $groups] $added_spread]
puts "spares: [llength $no_room] row points farther than $aim um from a group had no room within 140 um"
puts "spares: farthest core point [farthest $distances], farthest row point [farthest $distances 1]"
