# Scan ECO edits, run as the edit script of an ECO round on a routed
# database: flip-flops in no chain swapped for their scan twins and stitched
# into chains of their own clock, spare flip-flops swapped with their scan
# pins tied, and spare groups added where the rows lie far from one
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] .. scripts scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_touched [dict create]

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] $net
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Start cells held
set start_places [dict create]
set start_count 0
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr start_count
    }
}

# Chains before the change
set chains [trace_scan_chains]
set chained [dict create]
foreach chain $chains {
    foreach error [dict get $chain errors] {
        error "scan eco: $error"
    }
    foreach element [dict get $chain elements] {
        dict set chained [[lindex $element 0] getName] [dict get $chain index]
    }
}
set lengths_before {}
foreach chain $chains {
    lassign [chain_summary $chain] flops latches domains
    lappend lengths_before $flops
    puts "scan eco: chain [dict get $chain index] before, [join $domains { then }], $flops flip-flops, $latches lockup latches"
}

# Synchronizer stages in the chains
# A first stage must drive its own second stage alone, so a first stage that
# a chain leads on to another flip-flop moves in front of its second stage.
# The link that left it then starts where its input came from.
proc link_head {net target pin} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $target && [[$iterm getMTerm] getName] eq $pin} {
            return $iterm
        }
        set output [chain_repeater_output $inst]
        if {$output ne "" && [[$iterm getMTerm] getName] eq "A"} {
            foreach terminal [chain_terminals [[$inst findITerm $output] getNet]] {
                if {[lindex $terminal 1] eq $target} {
                    return $iterm
                }
            }
        }
    }
    error "scan eco: no chain link from [$net getName] to [$target getName]"
}

proc stitch_before {first second} {
    set input [$second findITerm SCD]
    set net [$input getNet]
    eco_touch $net
    $input disconnect
    [$first findITerm SCD] connect $net
    set output [[$first findITerm Q] getNet]
    $input connect $output
    eco_touch $output
}

set register_insts [dict create]
foreach inst [$block getInsts] {
    if {[chain_is_flop $inst]} {
        dict set register_insts [register_name $inst] $inst
    }
}
set moved_stages {}
foreach chain $chains {
    set elements [dict get $chain elements]
    for {set i 0} {$i < [llength $elements]} {incr i} {
        lassign [lindex $elements $i] first kind
        if {$kind ne "flop" || ![is_sync_first $first]} continue
        set second_name [sync_second_name $first]
        lassign [lindex $elements [expr {$i + 1}]] next next_kind
        if {$next ne "" && [register_name $next] eq $second_name} continue
        if {![dict exists $register_insts $second_name] || ![dict exists $chained [[dict get $register_insts $second_name] getName]]} continue
        set second [dict get $register_insts $second_name]
        if {$next eq ""} {
            error "scan eco: chain [dict get $chain index] ends on the first stage [$first getName]"
        }
        set input [[$first findITerm SCD] getNet]
        set head [link_head [[$first findITerm Q] getNet] $next [expr {$next_kind eq "flop" ? "SCD" : "D"}]]
        eco_touch [$head getNet]
        eco_touch $input
        $head disconnect
        $head connect $input
        [$first findITerm SCD] disconnect
        stitch_before $first $second
        lappend moved_stages [$first getName]
        puts "scan eco: first stage [$first getName] moved in front of its second stage, away from [$next getName]"
    }
}
if {[llength $moved_stages]} {
    set chains [trace_scan_chains]
    foreach chain $chains {
        foreach error [dict get $chain errors] {
            error "scan eco: after moving first stages, $error"
        }
    }
}

# Flip-flops in no chain: plain ones are swapped for their scan twins, scan
# flip-flops are stitched as they are, and spare flip-flops that no fix has
# used get their scan pins tied
set design_flops {}
set spare_flops {}
set twin_swaps {}
foreach inst [$block getInsts] {
    if {![chain_is_flop $inst] || [dict exists $chained [$inst getName]]} continue
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" && ![is_scan_cell $inst]} {
        error "scan eco: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
    if {[spare_is_free $inst]} {
        if {$twin ne ""} {
            lappend spare_flops [$inst getName]
        }
        continue
    }
    lappend design_flops [$inst getName]
    if {$twin ne ""} {
        lappend twin_swaps [$inst getName]
    }
}
puts "scan eco: [llength $design_flops] design flip-flops ([llength $twin_swaps] plain) and [llength $spare_flops] plain spare flip-flops in no chain"

# Free room in the rows, as site intervals, with the cells to be swapped
# taken out
set swapped [concat $twin_swaps $spare_flops]
set row_list {}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [llength $row_list]
    lappend row_list [list [$box xMin] [$box yMin] [$row getSpacing] [$row getSiteCount] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows_at]]
set occupied [dict create]
proc occupy {x0 y0 x1 y1 {owner ""}} {
    set bottom [expr {$::row_base + (($y0 - $::row_base) / $::row_height) * $::row_height}]
    for {set ry $bottom} {$ry < $y1} {incr ry $::row_height} {
        if {![dict exists $::rows_at $ry]} continue
        foreach index [dict get $::rows_at $ry] {
            lassign [lindex $::row_list $index] rx - step count
            set first [expr {max(0, ($x0 - $rx) / $step)}]
            set last [expr {min($count, ($x1 - $rx + $step - 1) / $step)}]
            if {$first < $last} {
                dict lappend ::occupied $index [list $first $last $owner]
            }
        }
    }
}

# Sites of some cells given free again
proc vacate {names} {
    dict for {index intervals} $::occupied {
        dict set ::occupied $index [lmap interval $intervals {
            if {[lindex $interval 2] in $names} continue
            set interval
        }]
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst getName] in $swapped} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Nearest free run of sites for a cell of some width to a place, searched
# over the rows within reach above and below
proc find_room {width x y {reach_um 150.0}} {
    set best ""
    set best_cost Inf
    set reach [dbu $reach_um]
    set index 0
    foreach row $::row_list {
        lassign $row rx ry step count
        set dy [expr {abs($ry - $y)}]
        if {$dy > $reach || $dy >= $best_cost} {
            incr index
            continue
        }
        set sites [expr {($width + $step - 1) / $step}]
        set next 0
        set intervals [expr {[dict exists $::occupied $index] ? [dict get $::occupied $index] : {}}]
        foreach interval [concat [lsort -integer -index 0 $intervals] [list [list $count $count]]] {
            lassign $interval start end
            if {$start - $next >= $sites} {
                set aim [expr {round(double($x - $rx) / $step)}]
                set site [expr {max($next, min($aim, $start - $sites))}]
                set cost [expr {abs($rx + $site * $step - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $site $sites]
                }
            }
            set next [expr {max($next, $end)}]
        }
        incr index
    }
    return [list $best_cost $best]
}

# Swap
# odb cannot give a cell a master with more pins, so each flip-flop is
# rebuilt under its own name with its connections, at its own place or in
# the nearest room that is free, every other cell held.
proc swap_for_twin {name} {
    set inst [$::block findInst $name]
    set twin [$::db findMaster [scan_twin [[$inst getMaster] getName]]]
    set pins {}
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
            eco_touch $net
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held $net
            }
        }
    }
    lassign [$inst getLocation] x y
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $::block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    foreach net $held {
        $net setDoNotTouch 1
    }
    set cost [place_in_room $scan $x $y]
    $scan setPlacementStatus PLACED
    $scan setDoNotTouch $touch
    return $cost
}

proc place_in_room {inst x y {reach_um 150.0}} {
    lassign [find_room [[$inst getMaster] getWidth] $x $y $reach_um] cost room
    if {$room eq ""} {
        error "scan eco: no room within reach for [$inst getName]"
    }
    lassign $room index site sites
    lassign [lindex $::row_list $index] rx ry step count orient
    $inst setOrient $orient
    $inst setLocation [expr {$rx + $site * $step}] $ry
    dict lappend ::occupied $index [list $site [expr {$site + $sites}] [$inst getName]]
    return $cost
}

set moves {}
foreach name $twin_swaps {
    lappend moves [list [microns [swap_for_twin $name]] $name]
}
if {[llength $moves]} {
    set moves [lsort -real -index 0 $moves]
    puts [format "scan eco: %d design flip-flops swapped for scan twins, moved %.2f um at most (%s), %.2f um at the median, %d in place" \
              [llength $moves] {*}[lindex $moves end] [lindex $moves [expr {[llength $moves] / 2}] 0] \
              [llength [lsearch -all -index 0 -real $moves 0.0]]]
}

# Spare groups: the twin first, nearest the old flip-flop, then the group's
# other cells nearest their old places, and a tie cell of its own for the
# twin's scan data and enable
set spare_members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_.+)_(mux|xor|and_or|buffer|nand|nor|inverter|tie_[a-z0-9]+)$} [$inst getName] - group]} {
        dict lappend spare_members $group $inst
    }
}
set spare_moves {}
set ::group_moved {}
foreach name $spare_flops {
    set group [regsub {_flop$} $name ""]
    set members [expr {[dict exists $spare_members $group] ? [dict get $spare_members $group] : {}}]
    vacate [lmap inst $members {$inst getName}]
    set flop_place [[$block findInst $name] getLocation]
    lassign $flop_place flop_x flop_y
    set flop_move [swap_for_twin $name]
    lappend spare_moves [list [microns $flop_move] $name]
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM

    # Where the twin found no room in its group, the group follows it
    lassign [$inst getLocation] twin_x twin_y
    set shift_x 0
    set shift_y 0
    if {$flop_move > [dbu 20.0]} {
        set shift_x [expr {$twin_x - $flop_x}]
        set shift_y [expr {$twin_y - $flop_y}]
        puts [format "scan eco: %s has no room for its flip-flop's twin, the group moves %.1f um" $group [microns $flop_move]]
    }
    foreach cell $members {
        lassign [$cell getLocation] old_x old_y
        $cell setPlacementStatus PLACED
        place_in_room $cell [expr {$old_x + $shift_x}] [expr {$old_y + $shift_y}]
        $cell setPlacementStatus FIRM
        lassign [$cell getLocation] new_x new_y
        lappend spare_moves [list [microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]] [$cell getName]]
        if {$new_x != $old_x || $new_y != $old_y} {
            lappend ::group_moved [$cell getName]
        }
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${group}_tie_scan]
    place_in_room $tie $twin_x $twin_y
    $tie setPlacementStatus FIRM
    set net [odb::dbNet_create $block ${group}_net_scan]
    [$tie findITerm L_LO] connect $net
    $inst setDoNotTouch 0
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $net
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
}
if {[llength $spare_moves]} {
    set spare_moves [lsort -real -index 0 $spare_moves]
    puts [format "scan eco: %d spare flip-flops swapped, %d other spare cells moved within their groups, %.2f um at most (%s)" \
              [llength $spare_flops] [llength $::group_moved] {*}[lindex $spare_moves end]]
}
check_placement -verbose

# Stitch
# Each new flip-flop, or synchronizer pair, goes between two flip-flops of its
# own clock where it lengthens the chain least, in chains that stay within
# the shortest longest chain that the clock's flip-flops allow. Links that
# cross a lockup latch or leave a synchronizer's first stage are kept.
set register_insts [dict create]
foreach inst [$block getInsts] {
    if {[chain_is_flop $inst]} {
        dict set register_insts [register_name $inst] $inst
    }
}
set units {}
set seconds [dict create]
foreach name $design_flops {
    set inst [$block findInst $name]
    if {[is_sync_first $inst]} {
        dict set seconds [sync_second_name $inst] $name
    }
}
foreach name $design_flops {
    set inst [$block findInst $name]
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "scan eco: no clock port found for $name"
    }
    if {[dict exists $seconds [register_name $inst]]} continue
    if {![is_sync_first $inst]} {
        lappend units [list $domain $inst]
        continue
    }
    set second_name [sync_second_name $inst]
    if {![dict exists $register_insts $second_name]} {
        error "scan eco: no second stage $second_name for $name"
    }
    set second [dict get $register_insts $second_name]
    if {[lsearch -exact $design_flops [$second getName]] >= 0} {
        lappend units [list $domain $inst $second]
    } else {
        stitch_before $inst $second
        puts "scan eco: first stage $name stitched in front of its second stage [$second getName]"
        set chains [trace_scan_chains]
    }
}

# Chains as lists of elements, and each clock's length bound
set lengths {}
foreach chain $chains {
    lappend lengths [lindex [chain_summary $chain] 0]
}
set sequence [dict create]
set domain_chains [dict create]
foreach chain $chains {
    set index [dict get $chain index]
    dict set sequence $index [dict get $chain elements]
    set seen {}
    foreach element [dict get $chain elements] {
        lassign $element inst kind domain
        if {$kind eq "flop"} {
            if {$domain ni $seen} {
                lappend seen $domain
                dict lappend domain_chains $domain $index
            }
        }
    }
}
# A clock's chains may grow to the even share of their flip-flops
set new_flops [dict create]
foreach unit $units {
    dict incr new_flops [lindex $unit 0] [expr {[llength $unit] - 1}]
}
set bound [dict create]
dict for {domain indices} $domain_chains {
    set longest 0
    set held [expr {[dict exists $new_flops $domain] ? [dict get $new_flops $domain] : 0}]
    foreach index $indices {
        set longest [expr {max($longest, [lindex $lengths_before $index])}]
        incr held [lindex $lengths $index]
    }
    set even [expr {int(ceil(double($held) / [llength $indices]))}]
    dict set bound $domain [expr {max($longest, $even)}]
    puts "scan eco: $domain in chains [join $indices {, }], $held flip-flops in them after the change, chains held to [dict get $bound $domain]"
}

# Chain elements as points: centre, clock, and whether a unit may follow it
proc element_point {element} {
    lassign $element inst kind domain
    lassign [centre $inst] x y
    set open [expr {$kind eq "flop" && ![is_sync_first $inst]}]
    return [list $x $y $kind $domain $open]
}
foreach index [dict keys $sequence] {
    set points($index) [lmap element [dict get $sequence $index] {element_point $element}]
}

# Cheapest link of one chain for a unit: the added wire, in dbu
proc best_link {index unit} {
    lassign $unit domain
    lassign [centre [lindex $unit 1]] fx fy
    lassign [centre [lindex $unit end]] lx ly
    set best ""
    set best_cost Inf
    set previous ""
    set i -1
    foreach point $::points($index) {
        if {$previous ne ""} {
            lassign $previous bx by bkind bdomain bopen
            lassign $point ax ay akind adomain
            if {$bopen && $akind eq "flop" && $bdomain eq $domain && $adomain eq $domain} {
                set cost [expr {abs($bx - $fx) + abs($by - $fy) + abs($lx - $ax) + abs($ly - $ay)
                                - abs($bx - $ax) - abs($by - $ay)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $i
                }
            }
        }
        set previous $point
        incr i
    }
    return [list $best_cost $best]
}

proc stitch_unit {index position unit} {
    set elements [dict get $::sequence $index]
    set after [lindex $elements [expr {$position + 1}] 0]
    set input [$after findITerm SCD]
    set link [$input getNet]
    eco_touch $link
    $input disconnect
    set previous $link
    foreach inst [lrange $unit 1 end] {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block [$inst getName]_scan_q]
            [$inst findITerm Q] connect $previous
        }
        eco_touch $previous
    }
    $input connect $previous
    set added {}
    foreach inst [lrange $unit 1 end] {
        lappend added [list $inst flop [lindex $unit 0]]
    }
    dict set ::sequence $index [linsert $elements [expr {$position + 1}] {*}$added]
    set ::points($index) [linsert $::points($index) [expr {$position + 1}] {*}[lmap element $added {element_point $element}]]
}

# Cheapest unit first, each into the cheapest chain with room; the costs of
# the units left are renewed for the chain that changed
set costs [dict create]
set number 0
foreach unit $units {
    foreach index [dict get $domain_chains [lindex $unit 0]] {
        dict set costs $number $index [best_link $index $unit]
    }
    incr number
}
set stitched 0
set added_wire 0
set left [dict keys $costs]
while {[llength $left]} {
    set choice ""
    set choice_cost Inf
    foreach number $left {
        set unit [lindex $units $number]
        set size [expr {[llength $unit] - 1}]
        dict for {index item} [dict get $costs $number] {
            lassign $item cost position
            if {$position eq ""} continue
            if {[lindex $lengths $index] + $size > [dict get $bound [lindex $unit 0]]} continue
            if {$cost < $choice_cost} {
                set choice_cost $cost
                set choice [list $number $index $position]
            }
        }
    }
    if {$choice eq ""} {
        error "scan eco: no chain has room for [llength $left] units"
    }
    lassign $choice number index position
    set unit [lindex $units $number]
    stitch_unit $index $position $unit
    lset lengths $index [expr {[lindex $lengths $index] + [llength $unit] - 1}]
    incr stitched [expr {[llength $unit] - 1}]
    set added_wire [expr {$added_wire + $choice_cost}]
    puts [format "scan eco: %s into chain %d after %s, %.1f um of chain wire added" \
              [join [lmap inst [lrange $unit 1 end] {$inst getName}] " and "] $index \
              [[lindex [dict get $sequence $index] $position 0] getName] [microns $choice_cost]]
    set left [lsearch -all -inline -not -exact $left $number]
    foreach other $left {
        if {[dict exists $costs $other $index]} {
            dict set costs $other $index [best_link $index [lindex $units $other]]
        }
    }
}
puts [format "scan eco: %d flip-flops stitched, %.0f um of chain wire added" $stitched [microns $added_wire]]

# Scan enable
# Each new scan flip-flop takes the nearest net of the scan-enable tree that
# still has room under the fanout limit. The tree is read from the chained
# flip-flops alone, since the clock gates' test enables come from test_mode.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {![chain_is_flop $inst] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[string match spare_* [$inst getName]] || [$inst getName] in $design_flops} continue
    dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
}
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set enable_moves {}
foreach name $design_flops {
    set inst [$block findInst $name]
    lassign [centre $inst] fx fy
    set best ""
    set best_distance Inf
    dict for {net_name net} $enable_nets {
        if {[sinks $net] >= $::fde(max_fanout)} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] x y
            set gap [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $net
            }
        }
    }
    if {$best eq ""} {
        error "scan eco: no scan-enable net has room for $name"
    }
    [$inst findITerm SCE] connect $best
    eco_touch $best
    lappend enable_moves [microns $best_distance]
}
if {[llength $enable_moves]} {
    set enable_moves [lsort -real $enable_moves]
    puts [format "scan eco: %d scan enables joined to the scan-enable tree, %.1f um from a sink of the net at most" \
              [llength $enable_moves] [lindex $enable_moves end]]
}

# Chains after the change
set index 0
foreach length $lengths before $lengths_before {
    set latches 0
    foreach element [dict get $sequence $index] {
        if {[lindex $element 1] eq "latch"} {
            incr latches
        }
    }
    puts "scan: chain $index $length flip-flops, $latches lockup latches, $before before"
    incr index
}
puts "scan: [llength $lengths] chains stitched"
puts "scan eco: longest chain [tcl::mathfunc::max {*}$lengths_before] flip-flops before, [tcl::mathfunc::max {*}$lengths] after"

# Spare groups where the rows lie far from one
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    source $::env(ECO_SPARES)
}

# Every other start cell in its place
set moved 0
dict for {name place} $start_places {
    if {$name in $swapped || $name in $::group_moved} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "scan eco: start cell $name removed"
        incr moved
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "scan eco: start cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "scan eco: $moved start cells lost their place"
}

# Wires of every net whose pins changed
foreach net [dict values $::eco_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "scan eco: [dict size $::eco_touched] nets to route, $start_count start cells held"
