# Spare cell groups for metal-only fixes, placed before the logic so that the
# dense rows get theirs too

# Group contents, the flip-flop scan-ready with its scan pins tied
set ::spares(cells) {
    flop     sg13g2_sdfrbp_1
    mux      sg13g2_mux2_1
    xor      sg13g2_xor2_1
    and_or   sg13g2_a21o_1
    buffer   sg13g2_buf_2
    nand     sg13g2_nand2_1
    nor      sg13g2_nor2_1
    inverter sg13g2_inv_2
}
set ::spares(high_pins) {sg13g2_sdfrbp_1/RESET_B}

# Rows and their free sites, by their lower edge
proc spare_rows_init {} {
    set ::spare_rows {}
    set ::spare_rows_at {}
    foreach row [[block] getRows] {
        lassign [$row getOrigin] x y
        set index [llength $::spare_rows]
        lappend ::spare_rows [list $x $y [$row getSpacing] [$row getSiteCount] \
                                  [[$row getSite] getHeight] [$row getOrient]]
        dict lappend ::spare_rows_at $y $index
        set taken($index) {}
    }
    set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $::spare_rows_at]]
    set ::spare_row_height [lindex $::spare_rows 0 4]

    set boxes {}
    foreach inst [[block] getInsts] {
        if {[$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach box $boxes {
        set first [expr {int(floor(double([$box yMin] - $::spare_row_base) / $::spare_row_height))}]
        set last [expr {int(ceil(double([$box yMax] - $::spare_row_base) / $::spare_row_height)) - 1}]
        for {set k $first} {$k <= $last} {incr k} {
            set y [expr {$::spare_row_base + $k * $::spare_row_height}]
            if {![dict exists $::spare_rows_at $y]} continue
            foreach index [dict get $::spare_rows_at $y] {
                lassign [lindex $::spare_rows $index] origin - step count
                set start [expr {max(0, int(floor(double([$box xMin] - $origin) / $step)))}]
                set end [expr {min($count, int(ceil(double([$box xMax] - $origin) / $step)))}]
                if {$start < $end} {
                    lappend taken($index) [list $start $end]
                }
            }
        }
    }
    foreach index [array names taken] {
        set free {}
        set next 0
        foreach interval [lsort -integer -index 0 $taken($index)] {
            lassign $interval start end
            if {$start > $next} {
                lappend free $next $start
            }
            set next [expr {max($next, $end)}]
        }
        set count [lindex $::spare_rows $index 3]
        if {$next < $count} {
            lappend free $next $count
        }
        set ::spare_free($index) $free
    }
}

# Nearest free run of sites to a point, searched outward row by row, and taken
proc spare_slot {x y width} {
    set order {}
    set index 0
    foreach row $::spare_rows {
        set centre [expr {[lindex $row 1] + [lindex $row 4] / 2.0}]
        lappend order [list [expr {abs($centre - $y)}] $index]
        incr index
    }
    set best_distance Inf
    set best {}
    foreach item [lsort -real -index 0 $order] {
        lassign $item dy index
        if {$dy >= $best_distance} break
        lassign [lindex $::spare_rows $index] origin - step
        set aim [expr {round(($x - $origin) / double($step) - $width / 2.0)}]
        foreach {start end} $::spare_free($index) {
            if {$end - $start < $width} continue
            set site [expr {max($start, min($aim, $end - $width))}]
            set dx [expr {abs($origin + ($site + $width / 2.0) * $step - $x)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $site $start $end]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free run of $width sites left"
    }
    lassign $best index site start end
    lassign [lindex $::spare_rows $index] origin row_y step - - orient
    set free {}
    foreach {a b} $::spare_free($index) {
        if {$a == $start} {
            if {$site > $start} {
                lappend free $start $site
            }
            if {$site + $width < $end} {
                lappend free [expr {$site + $width}] $end
            }
        } else {
            lappend free $a $b
        }
    }
    set ::spare_free($index) $free
    return [list [expr {$origin + $site * $step}] $row_y $orient]
}

proc spare_place {name master x y} {
    set width [expr {[[[ord::get_db] findMaster $master] getWidth] / [lindex $::spare_rows 0 2]}]
    lassign [spare_slot $x $y $width] left bottom orient
    place_inst -name $name -cell $master -location [list [microns $left] [microns $bottom]] \
        -orientation $orient -status FIRM
    set box [[[block] findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# One group: the flip-flop nearest the point, the others nearest the
# flip-flop, every input tied low but the flip-flop's clear
proc spare_group {group x y} {
    set low_pins {}
    set high_pins {}
    set centres {}
    foreach {kind master} $::spares(cells) {
        set name spare_${group}_$kind
        lappend centres [spare_place $name $master $x $y]
        if {[llength $centres] == 1} {
            lassign [lindex $centres 0] x y
        }
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {"$master/[$mterm getName]" in $::spares(high_pins)} {
                lappend high_pins $name/[$mterm getName]
            } else {
                lappend low_pins $name/[$mterm getName]
            }
        }
    }
    foreach {level master output pins} [list lo sg13g2_tielo L_LO $low_pins hi sg13g2_tiehi L_HI $high_pins] {
        set ties [expr {max(1, int(ceil([llength $pins] / double($::fde(max_fanout)))))}]
        for {set i 0} {$i < $ties} {incr i} {
            set suffix $level[expr {$ties > 1 ? $i + 1 : ""}]
            set name spare_${group}_tie_$suffix
            set net spare_${group}_net_$suffix
            lappend centres [spare_place $name $master $x $y]
            make_net $net
            connect_pin $net $name/$output
            foreach pin [lrange $pins [expr {$i * $::fde(max_fanout)}] [expr {($i + 1) * $::fde(max_fanout) - 1}]] {
                connect_pin $net $pin
            }
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    return [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
}

# Row points about 10 um apart, every third row, and the farthest of them
# from every group
proc spare_row_points {} {
    set step [dbu 10.0]
    set points {}
    set index 0
    foreach row $::spare_rows {
        if {[incr index] % 3} continue
        lassign $row origin y site_step count height
        set centre_y [expr {$y + $height / 2}]
        for {set x [expr {$origin + $step / 2}]} {$x < $origin + $count * $site_step} {incr x $step} {
            lappend points [list $x $centre_y]
        }
    }
    return $points
}

proc spare_farthest {points centres} {
    set worst -1.0
    set where {}
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            set gap [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
            if {$gap < $nearest} {
                set nearest $gap
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where $point
        }
    }
    return [list $worst {*}$where]
}

# Groups on a grid over the L, then more wherever a row point still lies
# farther than the aim from every group
proc place_spares {} {
    spare_rows_init
    set core [[block] getCoreArea]
    lassign [notch_corner] notch_x notch_y
    set notch_x [expr {$notch_x - [dbu $::fde(core_margin_x)]}]
    set notch_y [expr {$notch_y - [dbu $::fde(core_margin_y)]}]
    set parts [list [list [$core xMin] [$core yMin] [$core xMax] $notch_y] \
                    [list [$core xMin] $notch_y $notch_x [$core yMax]]]
    set pitch [dbu $::fde(spare_pitch)]
    set centres {}
    set part_index 0
    foreach part $parts {
        lassign $part x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / double($pitch)))}]
        set grid_rows [expr {max(1, round(($y1 - $y0) / double($pitch)))}]
        for {set row 0} {$row < $grid_rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
                set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $grid_rows}]
                lappend centres [spare_group ${part_index}_${column}_$row $x $y]
            }
        }
        incr part_index
    }
    set grid_groups [llength $centres]

    set points [spare_row_points]
    set aim [dbu $::fde(spare_aim)]
    set added 0
    while {1} {
        lassign [spare_farthest $points $centres] worst x y
        if {$worst <= $aim} break
        incr added
        lappend centres [spare_group add$added $x $y]
    }

    global_connect
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    puts [format "spares: %d groups on a %.0f um grid and %d added, farthest row point %.1f um from a group at (%.0f, %.0f)" \
              $grid_groups $::fde(spare_pitch) $added [microns $worst] [microns $x] [microns $y]]
}
