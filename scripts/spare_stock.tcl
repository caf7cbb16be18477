# Spare cells left on the final layout: free cells of each group, groups near
# the units that metal fixes reach most, and the farthest row point from a
# group whose cells are all free
source [file join [file dirname [info script]] .. flow setup.tcl]

read_libraries {slow}
read_db $::build/6_final.odb
set block [block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A logic cell is free while its inputs sit on the group's tie nets and its
# output drives nothing; a flip-flop while its clock and data are tied
proc cell_free {inst} {
    set flop [string match *_flop [$inst getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$name ne "" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {(!$flop || [$mterm getName] in {CLK D}) && ![string match spare_*_net_* $name]} {
            return 0
        }
    }
    return 1
}

set kinds {flop mux xor and_or buffer nand nor inverter}
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_(flop|mux|xor|and_or|buffer|nand|nor|inverter|tie_[a-z0-9]+)$} [$inst getName] - group kind]} {
        continue
    }
    dict lappend groups $group $inst
}

set table [open $::build/spare_stock.csv w]
puts $table "group,x_um,y_um,free,used,[join $kinds ,]"
set centres [dict create]
set all_free {}
set used_total 0
dict for {group insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set free [dict create]
    set used {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {![regexp {^spare_.+_(flop|mux|xor|and_or|buffer|nand|nor|inverter)$} [$inst getName] - kind]} {
            continue
        }
        if {[cell_free $inst]} {
            dict incr free $kind
        } else {
            lappend used $kind
        }
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    dict set centres $group [list $x $y]
    if {[llength $used] == 0} {
        lappend all_free $group
    }
    incr used_total [llength $used]
    set counts [lmap kind $kinds {expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}}]
    puts $table [format "%s,%.1f,%.1f,%d,%s,%s" $group [microns $x] [microns $y] [tcl::mathop::+ {*}$counts] \
                     [join $used " "] [join $counts ,]]
}
close $table
puts "spare stock: [dict size $groups] groups, [llength $all_free] with every cell free, $used_total cells in use"

# Groups within reach of the units
set reach [dbu 150.0]
foreach unit {u_sched u_clkrst u_regs} {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} {
            lappend points [centre $inst]
        }
    }
    set near {}
    dict for {group centre} $centres {
        lassign $centre gx gy
        foreach point $points {
            if {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy) <= $reach} {
                lappend near [expr {$group in $all_free ? "$group" : "$group (in use)"}]
                break
            }
        }
    }
    puts "spare stock: $unit ([llength $points] cells): [llength $near] groups within 150 um: [join $near {, }]"
}

# Farthest row point from a group with every cell free, on a 10 um grid
set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
set step [dbu 10.0]
set worst -1.0
set where {}
foreach box $rows {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set nearest Inf
        foreach group $all_free {
            lassign [dict get $centres $group] gx gy
            set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where [list $x $y]
        }
    }
}
puts [format "spare stock: farthest row point from a group with every cell free %.1f um at (%.0f, %.0f)" \
          [microns $worst] [microns [lindex $where 0]] [microns [lindex $where 1]]]
if {$worst > $reach} {
    puts [format "fail: a row point lies %.1f um from every group with its cells free, over 150 um" [microns $worst]]
    exit 1
}
puts "check: every row point within 150 um of a spare group with its cells free"
