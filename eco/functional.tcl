# Functional ECO edits, run as the edit script of an ECO round: the netlist
# patch, the spare cells, and the new cells placed in the holes of the
# placement while every start cell is held where it is

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_touched [dict create]

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] $net
}

proc eco_add_instance {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    if {$x >= 0} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend ::eco_new $inst
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: cannot connect $inst_name/$pin to $net_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_connect_port {port net_name} {
    error "eco: output $port would change, which this patch does not do"
}

proc eco_remove_instance {name} {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            eco_touch $net
        }
    }
    lappend ::eco_removed $name
    odb::dbInst_destroy $inst
}

proc eco_remove_unused_nets {} {
    foreach name [dict keys $::eco_touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco_touched $name
            odb::dbNet_destroy $net
        }
    }
}

# start cells held
set ::eco_new {}
set ::eco_removed {}
set start_count 0
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr start_count
    }
}

# netlist patch
source $::env(ECO_PATCH)

# New cells, registers included, settle at the middle of the cells they
# connect to, in rounds, so that a cone gathers between the start cells it
# joins. Clock and supply nets and nets of many pins do not pull.
set neighbours [dict create]
foreach inst $::eco_new {
    set peers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst} {
                lappend peers $peer
            }
        }
    }
    dict set neighbours $inst $peers
}
foreach inst $::eco_new {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        set core [$block getCoreArea]
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $::eco_new {
        set xs 0
        set ys 0
        set count 0
        foreach peer [dict get $neighbours $inst] {
            lassign [$peer getLocation] x y
            incr xs $x
            incr ys $y
            incr count
        }
        if {$count > 0} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        }
    }
}

# legal places for the new cells alone
detailed_placement
check_placement -verbose

# New registers take the nearest leaf of their own clock tree that has room
# under the fanout limit and lies as deep in the tree as the neighbour's leaf
# that the patch hangs them on, so that they are clocked as late
proc eco_clock_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc eco_clock_depth {net} {
    set depth 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $depth
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $depth
        }
        incr depth
        set net [[$inst findITerm A] getNet]
    }
}

proc eco_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops == 0} continue
    set root [[eco_clock_root $net] getName]
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves $root [list $net $x $y [eco_clock_depth $net]]
}
set moved_clocks 0
foreach inst $::eco_new {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root [[eco_clock_root [$iterm getNet]] getName]
    set depth [eco_clock_depth [$iterm getNet]]
    lassign [$inst getLocation] fx fy
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y leaf_depth
        if {$leaf_depth != $depth || [eco_sinks $net] >= $::fde(max_fanout)} continue
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of [$root] has room for [$inst getName]"
    }
    if {$best ne [$iterm getNet]} {
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $best
        eco_touch $best
        incr moved_clocks
    }
}
puts "eco: $moved_clocks new registers moved to a leaf of their clock tree with room"

# spare cells in the holes that are left
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    source $::env(ECO_SPARES)
}

# every start cell in its place
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "eco: $moved start cells lost their hold"
}

# wires of every net whose pins changed
foreach net [dict values $::eco_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $::eco_new] cells added, [llength $::eco_removed] removed, [dict size $::eco_touched] nets to route, $start_count start cells held"
