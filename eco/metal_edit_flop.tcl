# Metal-only ECO on spare cells and spare flip-flops, with incremental routing
# of the nets that change. No cell is added, removed, moved or resized.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] .. scripts scan_chains.tcl]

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
    if {![regexp {^(spare_.+)_(and_or|buffer|inverter|mux|nand|nor|xor|flop|tie_hi|tie_lo1|tie_lo2|tie_scan)$} [$inst getName] - group role]} {
        continue
    }
    dict set groups $group $role $inst
}
set spare_kind {a21o and_or buf buffer inv inverter mux2 mux nand2 nand nor2 nor xor2 xor sdfrbp flop}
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
            if {![dict exists $spare_kind $kind] || $kind eq "sdfrbp"} {
                error "metal eco: no spare cell of kind $kind"
            }
            set pins {}
            foreach word [lrange $words 3 end] {
                regexp {^([A-Z0-9_]+)=(.+)$} $word - pin source
                lappend pins $pin $source
            }
            dict set gates $name [dict create kind $kind pins $pins]
        }
        flop {
            lassign $words - name kind
            if {$kind ne "sdfrbp"} {
                error "metal eco: no spare flip-flop of kind $kind"
            }
            set flop [dict create kind $kind pins {} register $name]
            foreach word [lrange $words 3 end] {
                switch -regexp -matchvar match -- $word {
                    {^D=(.+)$} {
                        dict set flop pins [list D [lindex $match 1]]
                    }
                    {^CLK=clock\((.+)\)$} {
                        dict set flop clock [lindex $match 1]
                    }
                    {^RESET_B=reset\((.+)\)$} {
                        dict set flop reset [lindex $match 1]
                    }
                    {^register=(.+)$} {
                        dict set flop register [lindex $match 1]
                    }
                    default {
                        error "metal eco: cannot read '$word' in '$line'"
                    }
                }
            }
            foreach key {pins clock reset} {
                if {![dict exists $flop $key] || [dict get $flop $key] eq ""} {
                    error "metal eco: flip-flop $name lacks its [dict get {pins D clock CLK reset RESET_B} $key]"
                }
            }
            dict set gates $name $flop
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

proc find_instance {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name"
    }
    return $inst
}

proc resolve_pin {spec} {
    if {![regexp {^(.+)/([A-Z0-9_]+)$} $spec - inst_name pin]} {
        error "metal eco: no pin in '$spec'"
    }
    set iterm [[find_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: no pin $spec"
    }
    return $iterm
}

# Where the fixed pins of each gate lie; a gate or flip-flop sits in the group
# nearest to them and to the gates it joins, found again until none changes
# group. A flip-flop's clock, reset and scan pins do not count.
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

        # A gate that joins only gates not yet placed waits for them, since
        # any group would do for it now and a loop of gates, such as a
        # flip-flop and its feedback mux, would hold the first group drawn
        if {[llength $points] == 0 && $pass < 7} {
            incr changed
            continue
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
set ::changed_pins {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Spare cells and their tie nets are dont_touch, and stay so once rewired
proc move_pin {iterm net} {
    lappend ::changed_pins $iterm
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
puts $table "gate,kind,cell,group,group_x_um,group_y_um,farthest_pin_um,net,loads_before,loads_after"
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

    # A flip-flop drives its net from Q, and Q_N stays open
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        if {[dict get $gate kind] eq "sdfrbp" && [[$iterm getMTerm] getName] ne "Q"} {
            continue
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect [dict get $gate net]
        lappend ::changed_pins $iterm
        touch [dict get $gate net]
    }
    if {[dict exists $load_points $name]} {
        foreach point [dict get $load_points $name] {
            set farthest [expr {max($farthest, [distance [center $inst] $point])}]
        }
    }
    lassign [dict get $groups $group center] x y
    puts $table [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%s,," $name [dict get $gate kind] [$inst getName] $group \
                     [microns $x] [microns $y] [microns $farthest] [[dict get $gate net] getName]]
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
        puts $table [format "%s,tie_lo,%s,%s,,,%.1f,%s,," $target [[dict get $groups $best tie_lo1] getName] $best \
                         [microns $best_cost] [$net getName]]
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

# Flip-flops: clock, reset and scan joins
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Root of a net's tree of buffers and inverters, with the number of
# inverters between them taken modulo two
proc tree_root {net} {
    set parity 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list $net $parity]
        }
        set inst [$driver getInst]
        set output [chain_repeater_output $inst]
        if {$output eq "" || [[$driver getMTerm] getName] ne $output} {
            return [list $net $parity]
        }
        if {$output eq "Y"} {
            set parity [expr {1 - $parity}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc tree_nets {root} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        lappend found [list $net $parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            set output [chain_repeater_output [$iterm getInst]]
            if {$output eq ""} {
                continue
            }
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending [list $next [expr {$output eq "Y" ? 1 - $parity : $parity}]]
            }
        }
    }
    return $found
}

proc pin_capacitance {master pin} {
    set capacitance 0.0
    foreach port [get_lib_pins */$master/$pin] {
        set capacitance [expr {max($capacitance, [get_property $port capacitance])}]
    }
    return $capacitance
}

# Room on a net for one more pin: the fanout limit, and the driver's
# capacitance and slew limits with the pin and its wire added. The slew is
# scaled with the load from the start extraction, an estimate that the
# extraction after routing confirms.
proc load_room {net added} {
    set loads [load_count $net]
    if {$loads >= $::fde(max_fanout)} {
        return "$loads loads"
    }
    set report $::build/metal_limits.txt
    report_check_types -max_capacitance -max_slew -net [get_nets [$net getName]] -verbose -digits 4 > $report
    set file [open $report]
    set text [read $file]
    close $file
    file delete $report
    if {![regexp {max capacitance\s+([-0-9.]+)\s+capacitance\s+([-0-9.]+)} $text - cap_limit load]
        || ![regexp {max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $text - slew_limit slew]} {
        error "metal eco: no capacitance or slew limit read for net [$net getName]"
    }
    if {$load + $added > $cap_limit} {
        return [format "%.4f pF over its limit of %.4f pF" [expr {$load + $added}] $cap_limit]
    }
    set capacitance [get_property [get_nets [$net getName]] capacitance]
    if {$capacitance > 0 && $slew * ($capacitance + $added) / $capacitance > $slew_limit} {
        return [format "slew %.3f ns over its limit of %.3f ns" [expr {$slew * ($capacitance + $added) / $capacitance}] $slew_limit]
    }
    return ""
}

# Nearest candidate net with room, from a list of distance, net pairs
proc nearest_with_room {candidates pin_capacitance wire_capacitance what} {
    set passed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate gap net
        set reason [load_room $net [expr {$pin_capacitance + $wire_capacitance * [microns $gap]}]]
        if {$reason eq ""} {
            if {$passed > 0} {
                puts "metal eco: $passed nearer $what nets have no room"
            }
            return $candidate
        }
        if {$passed < 4} {
            puts [format "metal eco: %s net %s, %.1f um, has no room: %s" $what [$net getName] [microns $gap] $reason]
        }
        incr passed
    }
    error "metal eco: no $what net has room, of [llength $candidates]"
}

proc join_row {table pin kind driver net gap before after {label ""}} {
    lassign [center $driver] x y
    puts $table [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%s,%d,%d" $pin $kind [$driver getName] $label \
                     [microns $x] [microns $y] [microns $gap] [$net getName] $before $after]
}

set scene [sta::cmd_scene]
set clock_wire [expr {[est::wire_clk_capacitance $scene max] * 1e6}]
set signal_wire [expr {[est::wire_signal_capacitance $scene max] * 1e6}]
set register_map [open $::build/metal_registers.txt w]
set stitched 0
dict for {name gate} $gates {
    if {[dict get $gate kind] ne "sdfrbp"} {
        continue
    }
    set inst [dict get $gate inst]
    set master [[$inst getMaster] getName]
    set place [center $inst]

    # Clock: the nearest buffer of the tree that clocks the register named,
    # below the same clock gate, that drives register clock pins and has room
    set reference [find_instance [dict get $gate clock]]
    set own [[$reference findITerm CLK] getNet]
    lassign [tree_root $own] root parity
    set candidates {}
    foreach item [tree_nets $root] {
        lassign $item net net_parity
        set driver [net_driver $net]
        if {$net_parity != $parity || $driver eq "" || [chain_repeater_output [$driver getInst]] eq ""} {
            continue
        }
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [chain_is_flop [$iterm getInst]]} {
                set clocks_registers 1
                break
            }
        }
        if {$clocks_registers} {
            lappend candidates [list [distance $place [center [$driver getInst]]] $net]
        }
    }
    puts "metal eco: $name clock tree below [$root getName] ([[[net_driver $root] getInst] getName]), [llength $candidates] leaves, [$own getName] of [dict get $gate clock] has [load_count $own] loads"
    lassign [nearest_with_room $candidates [pin_capacitance $master CLK] $clock_wire clock] gap net
    set driver [[net_driver $net] getInst]
    set before [load_count $net]
    move_pin [$inst findITerm CLK] $net
    join_row $table $name/CLK clock $driver $net $gap $before [load_count $net]
    puts [format "metal eco: %s/CLK on %s (%s, %s), %d loads before, %d after, %.1f um from the flip-flop" \
              $name [$net getName] [$driver getName] [[$driver getMaster] getName] $before [load_count $net] [microns $gap]]

    # Reset: the nearest driver of the reset tree of the register named, of
    # the same polarity, with room
    set reference [find_instance [dict get $gate reset]]
    set own [[$reference findITerm RESET_B] getNet]
    lassign [tree_root $own] root parity
    set candidates {}
    foreach item [tree_nets $root] {
        lassign $item net net_parity
        set driver [net_driver $net]
        if {$net_parity != $parity || $driver eq "" || [chain_repeater_output [$driver getInst]] eq ""} {
            continue
        }
        lappend candidates [list [distance $place [center [$driver getInst]]] $net]
    }
    puts "metal eco: $name reset tree below [$root getName] ([[[net_driver $root] getInst] getName]), [llength $candidates] driven nets, [$own getName] of [dict get $gate reset] has [load_count $own] loads"
    lassign [nearest_with_room $candidates [pin_capacitance $master RESET_B] $signal_wire reset] gap net
    set driver [[net_driver $net] getInst]
    set before [load_count $net]
    move_pin [$inst findITerm RESET_B] $net
    join_row $table $name/RESET_B reset $driver $net $gap $before [load_count $net]
    puts [format "metal eco: %s/RESET_B on %s (%s, %s), %d loads before, %d after, %.1f um from the flip-flop" \
              $name [$net getName] [$driver getName] [[$driver getMaster] getName] $before [load_count $net] [microns $gap]]

    # Scan: between two flip-flops A and B of a chain of the same clock, where
    # the least chain wire is added. The flip-flop takes the net that fed B's
    # scan input, and B takes its Q. A link that leaves a synchronizer's first
    # stage or passes a lockup latch is never split.
    set chains [trace_scan_chains]
    foreach chain $chains {
        foreach problem [dict get $chain errors] {
            error "metal eco: before the stitch, $problem"
        }
    }
    set domain [chain_domain $reference]
    set links {}
    set lengths [dict create]
    foreach chain $chains {
        set index [dict get $chain index]
        dict set lengths $index [lindex [chain_summary $chain] 0]
        set previous ""
        foreach element [dict get $chain elements] {
            lassign $element next kind next_domain
            if {$previous ne ""} {
                lassign $previous first first_kind first_domain
                if {$first_kind eq "flop" && $kind eq "flop" && $first_domain eq $domain && $next_domain eq $domain
                    && ![is_sync_first $first]} {
                    set link [[$next findITerm SCD] getNet]
                    set start [center [[net_driver $link] getInst]]
                    set end [center $next]
                    set added [expr {[distance $start $place] + [distance $place $end] - [distance $start $end]}]
                    lappend links [list $added $link $index $first $next]
                }
            }
            set previous $element
        }
    }
    set longest 0
    dict for {index length} $lengths {
        if {[llength [lsearch -all -index 2 $links $index]]} {
            set longest [expr {max($longest, $length)}]
        }
    }
    set links [lsort -integer -index 0 $links]
    foreach link $links {
        if {[dict get $lengths [lindex $link 2]] < $longest} {
            lassign $link added - index first next
            puts [format "metal eco: %s best link in a chain under the longest of %d: chain %d, %s to %s, %.1f um added" \
                      $name $longest $index [$first getName] [$next getName] [microns $added]]
            break
        }
    }
    set chosen ""
    set passed 0
    foreach link $links {
        lassign $link added net
        set reason [load_room $net [expr {[pin_capacitance $master SCD] + $signal_wire * [microns $added]}]]
        if {$reason eq ""} {
            set chosen $link
            break
        }
        if {$passed < 4} {
            puts "metal eco: $name link [$net getName] has no room: $reason"
        }
        incr passed
    }
    if {$chosen eq ""} {
        error "metal eco: no scan link of $domain has room for $name, of [llength $links]"
    }
    lassign $chosen added link index first next
    set before [load_count $link]
    move_pin [$inst findITerm SCD] $link
    join_row $table $name/SCD chain_from [[net_driver $link] getInst] $link $added $before [load_count $link] "chain $index"
    set output [dict get $gate net]
    set before [load_count $output]
    move_pin [$next findITerm SCD] $output
    join_row $table [$next getName]/SCD chain_to $next $output [distance $place [center $next]] $before [load_count $output] "chain $index"
    puts [format "metal eco: %s into chain %d (%s) between %s and %s, %.1f um of chain wire added, %d flip-flops before" \
              $name $index $domain [$first getName] [$next getName] [microns $added] [dict get $lengths $index]]
    incr stitched

    # Scan enable: the net of the link's flip-flops where it has room, else
    # the nearest net of the scan-enable tree that has. The tree is read from
    # the chained flip-flops, since the clock gates' test enables come from
    # test_mode. The functional constraints hold scan_en constant, which
    # leaves the tree without slews, so scan_en is free meanwhile.
    set enable_nets [dict create]
    foreach chain $chains {
        foreach element [dict get $chain elements] {
            set iterm [[lindex $element 0] findITerm SCE]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    set candidates {}
    set link_candidates {}
    dict for {net_name net} $enable_nets {
        set gap ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            set reach [distance $place [center [$iterm getInst]]]
            if {$gap eq "" || $reach < $gap} {
                set gap $reach
            }
        }
        lappend candidates [list $gap $net]
        if {$net eq [[$first findITerm SCE] getNet] || $net eq [[$next findITerm SCE] getNet]} {
            lappend link_candidates [list $gap $net]
        }
    }
    set sce_master [pin_capacitance $master SCE]
    unset_case_analysis [get_ports scan_en]
    set chosen ""
    foreach candidate [lsort -integer -index 0 $link_candidates] {
        lassign $candidate gap net
        set reason [load_room $net [expr {$sce_master + $signal_wire * [microns $gap]}]]
        if {$reason eq ""} {
            set chosen $candidate
            break
        }
        puts "metal eco: $name scan enable of the link, [$net getName], has no room: $reason"
    }
    if {$chosen eq ""} {
        set chosen [nearest_with_room $candidates $sce_master $signal_wire "scan-enable"]
    }
    set_case_analysis 0 [get_ports scan_en]
    lassign $chosen gap net
    set before [load_count $net]
    move_pin [$inst findITerm SCE] $net
    join_row $table $name/SCE scan_enable [[net_driver $net] getInst] $net $gap $before [load_count $net]
    puts [format "metal eco: %s/SCE on %s, %d loads before, %d after, %.1f um from its nearest pin" \
              $name [$net getName] $before [load_count $net] [microns $gap]]

    # Register map: the RTL register that the flip-flop holds
    puts $register_map [list [dict get $gate register] [$inst getName]]
    puts "metal eco: $name holds register [dict get $gate register]"
}
close $register_map
close $table

# Chains after the change
if {$stitched > 0} {
    foreach chain [trace_scan_chains] {
        foreach problem [dict get $chain errors] {
            error "metal eco: after the stitch, $problem"
        }
        set order [lmap element [dict get $chain elements] {[lindex $element 0] getName}]
        dict for {name gate} $gates {
            set position [lsearch -exact $order [[dict get $gate inst] getName]]
            if {$position < 0} {
                continue
            }
            lassign [chain_summary $chain] flops latches
            puts "metal eco: $name is element $position of chain [dict get $chain index], after [lindex $order [expr {$position - 1}]] and before [lindex $order [expr {$position + 1}]], $flops flip-flops and $latches lockup latches"
        }
    }
}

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
# the changed nets stay off the layers that the ECO keeps. A clock net keeps
# the flow's clock layers.
set names [lsort [dict keys $touched]]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Neighbours on the changed pins
# A spare cell's pins were tied off when its neighbours were routed, so
# their Metal2 may run over the pins. With METAL_REROUTE_NEIGHBOURS=1 every
# net whose Metal1, Metal2 or lowest vias lie within 0.1 um of a changed pin
# is routed again as well, on the ECO's layers.
if {[info exists ::env(METAL_REROUTE_NEIGHBOURS)] && $::env(METAL_REROUTE_NEIGHBOURS) eq "1"} {
    set margin [dbu 0.1]
    set ::pin_boxes {}
    foreach iterm $::changed_pins {
        set box [$iterm getBBox]
        lappend ::pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    proc on_changed_pin {box} {
        foreach pin $::pin_boxes {
            lassign $pin x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                return 1
            }
        }
        return 0
    }
    set neighbours {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || ![on_changed_pin [$wire getBBox]]} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in {Metal1 Metal2} && [on_changed_pin $shape]} {
                lappend neighbours [$net getName]
                odb::dbWire_destroy $wire
                break
            }
        }
    }
    puts "metal eco: [llength $neighbours] neighbours on the changed pins routed again: [join $neighbours {, }]"
    set names [lsort [concat $names $neighbours]]
}

set file [open $::build/metal_nets.txt w]
puts $file [join $names \n]
close $file
puts "metal eco: [llength $names] nets to route: [join $names {, }]"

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

set ::metal_nets {}
foreach name $names {
    if {[[$block findNet $name] getSigType] ne "CLOCK"} {
        lappend ::metal_nets $name
    }
}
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
