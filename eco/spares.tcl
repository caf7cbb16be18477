# Spare cell groups for metal-only changes, on a grid over the L-shaped core

# Group contents, largest first, and grid pitch in um. A caller may set any of
# these before sourcing.
if {![info exists ::spares(cells)]} {
    set ::spares(cells) {
        flop     sg13g2_dfrbp_1
        mux      sg13g2_mux2_1
        xor      sg13g2_xor2_1
        and_or   sg13g2_a21o_1
        buffer   sg13g2_buf_2
        nand     sg13g2_nand2_1
        nor      sg13g2_nor2_1
        inverter sg13g2_inv_2
    }
}
if {![info exists ::spares(pitch)]} {
    set ::spares(pitch) 200.0
}
if {![info exists ::spares(report)]} {
    set ::spares(report) $::build/spares.csv
}

# Preconditions
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        error "spares: filler cells still placed, run remove_fillers first"
    }
    if {[string match spare_* [$inst getName]]} {
        error "spares: [$inst getName] already exists"
    }
}
foreach {kind master} $::spares(cells) {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $master]} {
            error "spares: $master is a don't-use cell"
        }
    }
}

# Start placement
set start_places {}
set design_cells 0
foreach inst [[block] getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr design_cells
    }
}

# Rows, by their lower edge
set ::spare_rows {}
set rows_at {}
foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    set index [llength $::spare_rows]
    lappend ::spare_rows [list $x $y [$row getSpacing] [$row getSiteCount] \
                              [[$row getSite] getHeight] [$row getOrient]]
    dict lappend rows_at $y $index
    set taken($index) {}
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows_at]]
set row_height [lindex $::spare_rows 0 4]

# Occupied sites: placed cells and hard blockages
proc spare_take {box} {
    upvar rows_at rows_at row_base row_base row_height row_height taken taken
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(double($y0 - $row_base) / $row_height))}]
    set last [expr {int(ceil(double($y1 - $row_base) / $row_height)) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
        set y [expr {$row_base + $k * $row_height}]
        if {![dict exists $rows_at $y]} continue
        foreach index [dict get $rows_at $y] {
            lassign [lindex $::spare_rows $index] origin - step count
            set start [expr {max(0, int(floor(double($x0 - $origin) / $step)))}]
            set end [expr {min($count, int(ceil(double($x1 - $origin) / $step)))}]
            if {$start < $end} {
                lappend taken($index) [list $start $end]
            }
        }
    }
}
foreach inst [[block] getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        spare_take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        spare_take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free sites of each row, as start and end pairs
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

# Nearest free run of sites to a point, searched outward row by row; the
# chosen sites are taken unless asked not to
proc spare_slot {x y width {take 1}} {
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
    set slot [list [expr {$origin + $site * $step}] $row_y $orient]
    if {!$take} {
        return $slot
    }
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
    return $slot
}

proc spare_place {name master x y} {
    set width [expr {[[[ord::get_db] findMaster $master] getWidth] / [lindex $::spare_rows 0 2]}]
    lassign [spare_slot $x $y $width] left bottom orient
    place_inst -name $name -cell $master -location [list [microns $left] [microns $bottom]] \
        -orientation $orient -status PLACED
    set box [[[block] findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Core outline: the core box, less the die's north-east notch and the core
# margin along its edges. The L is gridded as two rectangles, the south part
# over the full width and the west leg beside the notch, so that grid cells
# meet the notch edges.
set core [[block] getCoreArea]
set die [[block] getDieArea]
set notch {}
foreach point [[[block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lappend notch [expr {$x - ([$core xMin] - [$die xMin])}] [expr {$y - ([$core yMin] - [$die yMin])}]
    }
}
if {[llength $notch] == 0} {
    set notch [list [$core xMax] [$core yMax]]
    set parts [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
} elseif {[llength $notch] == 2} {
    lassign $notch notch_x notch_y
    set parts [list [list [$core xMin] [$core yMin] [$core xMax] $notch_y] \
                    [list [$core xMin] $notch_y $notch_x [$core yMax]]]
} else {
    error "spares: the die is no rectangle or L"
}
proc inside_core {x y} {
    upvar core core notch notch
    lassign $notch notch_x notch_y
    return [expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]
                  && !($x > $notch_x && $y > $notch_y)}]
}

# Grid points, one in the middle of each grid cell
set grid_points {}
set part_index 0
foreach part $parts {
    lassign $part x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / double([dbu $::spares(pitch)])))}]
    set grid_rows [expr {max(1, round(($y1 - $y0) / double([dbu $::spares(pitch)])))}]
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $grid_rows}]
            lappend grid_points [list ${part_index}_${column}_$row $x $y]
        }
    }
    incr part_index
}

# Groups. The first cell goes nearest the free site that lies nearest the
# grid point, and the others nearest the first, which keeps a group together
# where its point lies on a macro. Every input is tied low but the
# flip-flop's reset.
set spare_high_pins {sg13g2_dfrbp_1/RESET_B}
set groups {}
set spare_count 0
set tie_count 0
foreach point $grid_points {
    lassign $point group grid_x grid_y
    lassign [spare_slot $grid_x $grid_y 1 0] x y
    set members {}
    set low_pins {}
    set high_pins {}
    set centres {}
    foreach {kind master} $::spares(cells) {
        set name spare_${group}_$kind
        lappend centres [spare_place $name $master $x $y]
        if {[llength $centres] == 1} {
            lassign [lindex $centres 0] x y
        }
        lappend members $name
        incr spare_count
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {"$master/[$mterm getName]" in $spare_high_pins} {
                lappend high_pins $name/[$mterm getName]
            } else {
                lappend low_pins $name/[$mterm getName]
            }
        }
    }

    # Ties, each within the fanout limit, so the sixteen low inputs of a
    # group share two tie-low cells
    foreach {level master output pins} [list lo sg13g2_tielo L_LO $low_pins hi sg13g2_tiehi L_HI $high_pins] {
        set ties [expr {max(1, int(ceil([llength $pins] / double($::fde(max_fanout)))))}]
        for {set i 0} {$i < $ties} {incr i} {
            set suffix $level[expr {$ties > 1 ? $i + 1 : ""}]
            set name spare_${group}_tie_$suffix
            set net spare_${group}_net_$suffix
            lappend centres [spare_place $name $master $x $y]
            lappend members $name
            incr tie_count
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
    set centre_x [expr {$sum_x / [llength $centres]}]
    set centre_y [expr {$sum_y / [llength $centres]}]
    set spread 0.0
    foreach centre $centres {
        set spread [expr {max($spread, hypot([lindex $centre 0] - $centre_x, [lindex $centre 1] - $centre_y))}]
    }
    lappend groups [list spare_$group $centre_x $centre_y [lindex $point 1] [lindex $point 2] $spread $members]
}

# Supplies and protection. dont_touch keeps the cells from repair and the
# tree builder, but the legalizer still shifted a few by some sites, so they
# are also made FIRM.
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
foreach inst [get_cells spare_*] {
    [[block] findInst [get_full_name $inst]] setPlacementStatus FIRM
}

# Report
set report [open $::spares(report) w]
puts $report "group,x_um,y_um,grid_x_um,grid_y_um,spread_um,cells,instances"
foreach group $groups {
    lassign $group name x y grid_x grid_y spread members
    puts $report [format "%s,%.2f,%.2f,%.2f,%.2f,%.2f,%d,%s" $name [microns $x] [microns $y] \
                      [microns $grid_x] [microns $grid_y] [microns $spread] [llength $members] [join $members " "]]
}
close $report

# Largest distance from a core point to its nearest group, on a 10 um grid,
# over the whole core and over the rows alone. Points on a macro or its halo
# can lie farther from every row than the pitch.
proc inside_row {x y} {
    upvar rows_at rows_at row_base row_base row_height row_height
    set row_y [expr {$row_base + int(floor(double($y - $row_base) / $row_height)) * $row_height}]
    if {![dict exists $rows_at $row_y]} {
        return 0
    }
    foreach index [dict get $rows_at $row_y] {
        lassign [lindex $::spare_rows $index] origin - step count
        if {$x >= $origin && $x < $origin + $count * $step} {
            return 1
        }
    }
    return 0
}
set step [dbu 10.0]
set worst(core) {0.0 {}}
set worst(rows) {0.0 {}}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {![inside_core $x $y]} continue
        set nearest Inf
        foreach group $groups {
            set distance [expr {([lindex $group 1] - $x) ** 2 + ([lindex $group 2] - $y) ** 2}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set areas core
        if {[inside_row $x $y]} {
            lappend areas rows
        }
        foreach area $areas {
            if {$nearest > [lindex $worst($area) 0]} {
                set worst($area) [list $nearest [list $x $y]]
            }
        }
    }
}
foreach area {core rows} {
    lassign $worst($area) distance point
    set farthest($area) [format "%.1f um at (%.0f, %.0f)" [microns [expr {sqrt($distance)}]] \
                             [microns [lindex $point 0]] [microns [lindex $point 1]]]
}
puts [format "spares: %d groups, %d spare cells (%.2f%% of %d design cells) and %d tie cells" \
          [llength $groups] $spare_count [expr {100.0 * $spare_count / $design_cells}] $design_cells $tie_count]
puts "spares: largest distance to a group $farthest(core) in the core, $farthest(rows) in the rows"

# Start cells unmoved
set moved 0
dict for {name place} $start_places {
    set inst [[block] findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "spares: $name moved from $place"
        incr moved
    }
}
if {$moved > 0} {
    error "spares: $moved start cells moved"
}
check_placement -verbose
puts "spares: [dict size $start_places] start cells unmoved, placement legal"
