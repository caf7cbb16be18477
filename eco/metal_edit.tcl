# Metal-only ECO: the gates of METAL_GATES on free spare cells of the nearest
# groups, input pins moved to them, then incremental routing of the nets that
# changed. No cell is added, removed, moved or resized, and the fill stays.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_libraries
read_db $::build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)
foreach {layer adjustment} $::fde(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $::build/$::env(ECO_FROM).spef
set ::extracted 1
report_clock_slack eco_start

set block [block]
set kinds {a21o and_or buf buffer inv inverter mux2 mux nand2 nand nor2 nor xor2 xor}

# Spare groups and their free cells
proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc spare_cell_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [net_name $iterm]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$name ne "" && [llength [[$iterm getNet] getITerms]] > 1} {
                return 0
            }
        } elseif {![string match spare_*_net_* $name]} {
            return 0
        }
    }
    return 1
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_(and_or|buffer|inverter|mux|nand|nor|xor|tie_hi|tie_lo1|tie_lo2|tie_scan)$} [$inst getName] - group role]} {
        continue
    }
    dict set groups $group $role $inst
}
set spare_kind {a21o and_or buf buffer inv inverter mux2 mux nand2 nand nor2 nor xor2 xor}
set free [dict create]
dict for {group members} $groups {
    set xs {}
    set ys {}
    dict for {role inst} $members {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
        if {[string match tie_* $role] || ![spare_cell_free $inst]} {
            continue
        }
        dict set free $group $role $inst
    }
    dict set groups $group center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts "metal eco: [dict size $groups] spare groups"

# The gate list
set gates {}
set moves {}
set reroutes {}
set ::metal_layers $::fde(signal_layers)
set file [open $::env(METAL_GATES)]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        gate {
            lassign $words - name kind
            if {![dict exists $spare_kind $kind]} {
                error "metal eco: no spare cell of kind $kind"
            }
            set pins {}
            foreach word [lrange $words 3 end] {
                regexp {^([A-Z0-9_]+)=(.+)$} $word - pin source
                lappend pins $pin $source
            }
            dict set gates $name [dict create kind $kind pins $pins]
        }
        move {
            lassign $words - target source
            lappend moves [list $target $source]
        }
        loads {
            lassign $words - driver source
            lappend reroutes [list $driver $source]
        }
        layers {
            set ::metal_layers [lindex $words 1]
        }
        default {
            error "metal eco: cannot read '$line'"
        }
    }
}
close $file

proc resolve_pin {spec} {
    if {![regexp {^(.+)/([A-Z0-9_]+)$} $spec - inst_name pin]} {
        error "metal eco: no pin in '$spec'"
    }
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: no pin $spec"
    }
    return $iterm
}

# Where the fixed pins of each gate lie; a gate sits in the group nearest to
# them and to the gates it joins, found again until no gate changes group
proc source_point {source} {
    if {[regexp {^net\((.+)\)$} $source - spec]} {
        return [center [[resolve_pin $spec] getInst]]
    }
    return {}
}

set load_points [dict create]
foreach move $moves {
    lassign $move target source
    if {[regexp {^gate\((.+)\)$} $source - name]} {
        dict lappend load_points $name [center [[resolve_pin $target] getInst]]
    }
}
foreach reroute $reroutes {
    lassign $reroute driver source
    regexp {^gate\((.+)\)$} $source - name
    foreach iterm [[[resolve_pin $driver] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend load_points $name [center [$iterm getInst]]
        }
    }
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    set taken [dict create]
    dict for {name gate} $gates {
        set points [expr {[dict exists $load_points $name] ? [dict get $load_points $name] : {}}]
        dict for {pin source} [dict get $gate pins] {
            set point [source_point $source]
            if {$point ne ""} {
                lappend points $point
            } elseif {[regexp {^gate\((.+)\)$} $source - other] && [dict exists $placed $other]} {
                lappend points [dict get $groups [dict get $placed $other] center]
            }
        }
        dict for {other other_gate} $gates {
            dict for {pin source} [dict get $other_gate pins] {
                if {$source eq "gate($name)" && [dict exists $placed $other]} {
                    lappend points [dict get $groups [dict get $placed $other] center]
                }
            }
        }
        set role [dict get $spare_kind [dict get $gate kind]]
        set best ""
        set best_cost 0
        dict for {group cells} $free {
            if {![dict exists $cells $role] || [dict exists $taken $group,$role]} {
                continue
            }
            set cost 0
            foreach point $points {
                set cost [expr {$cost + [distance [dict get $groups $group center] $point]}]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $group
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "metal eco: no free spare cell of kind [dict get $gate kind] for $name"
        }
        dict set taken $best,$role 1
        if {![dict exists $placed $name] || [dict get $placed $name] ne $best} {
            incr changed
        }
        dict set placed $name $best
    }
    if {$changed == 0} {
        break
    }
}

# Rewiring: tie nets off the inputs that a cell uses, new nets for the gates,
# input pins of the database moved to their new sources
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Spare cells and their tie nets are dont_touch, and stay so once rewired
proc move_pin {iterm net} {
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

set table [open $::build/metal_cells.csv w]
puts $table "gate,kind,cell,group,group_x_um,group_y_um,farthest_pin_um"
dict for {name gate} $gates {
    set group [dict get $placed $name]
    set inst [dict get $free $group [dict get $spare_kind [dict get $gate kind]]]
    dict set gates $name inst $inst
    dict set gates $name net [odb::dbNet_create $block metal_eco_$name]
}
dict for {name gate} $gates {
    set inst [dict get $gate inst]
    set group [dict get $placed $name]
    $inst setDoNotTouch 0
    set farthest 0
    dict for {pin source} [dict get $gate pins] {
        switch -regexp -matchvar match -- $source {
            {^net\((.+)\)$} {
                set iterm [resolve_pin [lindex $match 1]]
                set net [$iterm getNet]
                set farthest [expr {max($farthest, [distance [center $inst] [center [$iterm getInst]]])}]
            }
            {^gate\((.+)\)$} {
                set net [dict get $gates [lindex $match 1] net]
            }
            {^tie_hi$} {
                set net [[[dict get $groups $group tie_hi] findITerm L_HI] getNet]
            }
            {^tie_lo$} {
                set net [[[dict get $groups $group tie_lo1] findITerm L_LO] getNet]
            }
            default {
                error "metal eco: cannot read source $source"
            }
        }
        move_pin [$inst findITerm $pin] $net
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                touch $old
                $old setDoNotTouch 0
                $iterm disconnect
            }
            $iterm connect [dict get $gate net]
            touch [dict get $gate net]
        }
    }
    if {[dict exists $load_points $name]} {
        foreach point [dict get $load_points $name] {
            set farthest [expr {max($farthest, [distance [center $inst] $point])}]
        }
    }
    lassign [dict get $groups $group center] x y
    puts $table [format "%s,%s,%s,%s,%.1f,%.1f,%.1f" $name [dict get $gate kind] [$inst getName] $group \
                     [microns $x] [microns $y] [microns $farthest]]
    puts [format "metal eco: %s on %s (%s), farthest pin %.1f um" $name [$inst getName] [dict get $gate kind] [microns $farthest]]
}
foreach move $moves {
    lassign $move target source
    set iterm [resolve_pin $target]
    if {[regexp {^gate\((.+)\)$} $source - name]} {
        set net [dict get $gates $name net]
    } elseif {$source eq "tie_lo"} {
        set point [center [$iterm getInst]]
        set best ""
        dict for {group members} $groups {
            if {![dict exists $members tie_lo1]} {
                continue
            }
            set cost [distance [dict get $members center] $point]
            if {$best eq "" || $cost < $best_cost} {
                set best $group
                set best_cost $cost
            }
        }
        set net [[[dict get $groups $best tie_lo1] findITerm L_LO] getNet]
        puts $table [format "%s,tie_lo,%s,%s,,,%.1f" $target [[dict get $groups $best tie_lo1] getName] $best [microns $best_cost]]
    } else {
        error "metal eco: cannot move $target to $source"
    }
    move_pin $iterm $net
    puts "metal eco: $target to [$net getName]"
}
foreach reroute $reroutes {
    lassign $reroute driver source
    regexp {^gate\((.+)\)$} $source - name
    set net [dict get $gates $name net]
    set own {}
    dict for {other gate} $gates {
        lappend own [[dict get $gate inst] getName]
    }
    set count 0
    foreach iterm [[[resolve_pin $driver] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $own} {
            move_pin $iterm $net
            incr count
        }
    }
    puts "metal eco: $count loads of $driver to [$net getName]"
}
close $table

# Nets that the edit left without pins, such as a spare cell's unused output
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# Routing of the nets whose pins changed. Every other net's wiring is held as
# special wiring meanwhile, which the router neither moves nor crosses, and
# the changed nets stay off the layers that the ECO keeps.
set names [lsort [dict keys $touched]]
set file [open $::build/metal_nets.txt w]
puts $file [join $names \n]
close $file
puts "metal eco: [llength $names] nets to route: [join $names {, }]"

foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set held [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special]
}
puts "metal eco: [dict size $held] nets held"

set ::metal_nets $names
run_hook metal_route
global_route
detailed_route -output_drc $::build/eco_drc.rpt -droute_end_iter 64
set file [open $::build/eco_drc.rpt]
set left [regexp -all {violation type:} [read $file]]
close $file
if {$left > 0} {
    error "metal eco: $left routing violations left (eco_drc.rpt)"
}

dict for {name entry} $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}
check_placement -verbose

save_stage $::env(ECO_TO)
