# Scan insertion by odb: flip-flops swapped for their scan twins after the
# floorplan, then stitched by location into chains after the first placement

set ::scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_twin {master} {
    if {[dict exists $::scan_twins $master]} {
        return [dict get $::scan_twins $master]
    }
    return ""
}

proc port_net {name} {
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $port connect $net
    }
    return $net
}

# Swap
# odb cannot change a master for one with more pins, so each flip-flop is
# rebuilt under its own name with the same connections.
proc swap_scan_cells {} {
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [[block] getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for scan flip-flops"
}

# Clock port that a clock pin's net comes from, through buffers, gates and the test muxes
proc clock_source {net} {
    while {1} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_mux2* { set input A0 }
            sg13g2_slgcp* - sg13g2_lgcp* { set input CLK }
            default { set input A }
        }
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
}

proc is_scan_cell {inst} {
    return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

# A synchronizer's first stage: its D comes from a flip-flop of another
# domain, or from a tie cell in a reset synchronizer
proc is_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
            return 1
        }
        if {[is_scan_cell $source]} {
            return [expr {[clock_source [[$source findITerm CLK] getNet]] ne $domain}]
        }
    }
    return 0
}

# Second stage of a synchronizer: the one flip-flop whose D the first stage's
# Q drives, or nothing where Q goes elsewhere too
proc second_stage {inst domain} {
    if {![is_first_stage $inst $domain]} {
        return ""
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {![is_scan_cell [$load getInst]] || [[$load getMTerm] getName] ne "D"} {
        return ""
    }
    return [$load getInst]
}

# Synchronizer stages by the wrappers' register names, meta and q, or meta_n
# and sync_n in a reset synchronizer, as the chain check reads them. Resets
# that pass a test mux reach a first stage through no flip-flop.
proc register_name {inst} {
    return [regsub {\$[^$]*$} [$inst getName] ""]
}

proc is_named_first_stage {inst} {
    return [regexp {\.meta(_n)?(\\?\[[0-9]+\\?\])?$} [register_name $inst]]
}

proc named_second_name {inst} {
    set name [register_name $inst]
    if {[regsub {\.meta_n$} $name ".sync_n" second]} {
        return $second
    }
    regsub {\.meta(\\?\[[0-9]+\\?\])?$} $name {.q\1} second
    return $second
}

proc lockup_latch {from_net name} {
    set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $::fde(lockup_cell)] $name]
    set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create [block] ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $from_net
    return $latch
}

# Stitch
# Each chain takes a band of rows with an even share of the flip-flops. It
# runs east through the band's lower half and back west through its upper
# half, so that both of its ends lie at the west edge with the scan ports.
# In each half the clk_core flip-flops come first going east and last coming
# back, so a band crosses into another domain, behind a lockup latch, only
# where it passes that domain's flip-flops. Spare flip-flops stay out.
proc stitch_scan_chains {} {
    set domains {}
    set cells {}
    foreach inst [[block] getInsts] {
        if {![is_scan_cell $inst] || [string match spare_* [$inst getName]]} continue
        set domain [clock_source [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict lappend domains $domain $inst
        lappend cells [list $domain $inst]
    }
    set total [llength $cells]
    dict for {domain members} $domains {
        puts "scan: $domain [llength $members] flip-flops"
    }
    set chains $::fde(scan_chains)
    set rank [dict create clk_core 0]
    foreach domain [lsort [dict keys $domains]] {
        if {![dict exists $rank $domain]} {
            dict set rank $domain [dict size $rank]
        }
    }

    # Each synchronizer's first stage is followed in its chain by its own
    # second stage, so that the first stage drives that flip-flop alone
    set registers {}
    foreach item $cells {
        dict set registers [register_name [lindex $item 1]] $item
    }
    set seconds {}
    set taken {}
    foreach item $cells {
        lassign $item domain inst
        set second [second_stage $inst $domain]
        if {$second eq "" && [is_named_first_stage $inst] && [dict exists $registers [named_second_name $inst]]} {
            set second [lindex [dict get $registers [named_second_name $inst]] 1]
        }
        if {$second ne "" && [dict exists $registers [register_name $second]]} {
            dict set seconds [$inst getName] [list $domain $second]
            dict set taken [$second getName] 1
        }
    }
    puts "scan: [dict size $seconds] synchronizers kept in one piece"

    # Units to stitch, each at its first flip-flop's place
    set units {}
    foreach item $cells {
        lassign $item domain inst
        set name [$inst getName]
        if {[dict exists $taken $name]} continue
        set members [list $item]
        if {[dict exists $seconds $name]} {
            lappend members [dict get $seconds $name]
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y [dict get $rank $domain] $members]
    }

    # Bands by height, cut at an even share of the flip-flops
    set units [lsort -integer -index 1 $units]
    set bands {}
    set band {}
    set count 0
    foreach unit $units {
        lappend band $unit
        incr count [llength [lindex $unit 3]]
        if {[llength $bands] < $chains - 1 && $count >= round(([llength $bands] + 1) * double($total) / $chains)} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band

    set chain 0
    foreach band $bands {
        set half [expr {[llength $band] / 2}]
        set east [west_to_east [lrange $band 0 [expr {$half - 1}]]]
        set west [lreverse [west_to_east [lrange $band $half end]]]
        set members {}
        foreach unit [concat $east $west] {
            lappend members {*}[lindex $unit 3]
        }
        stitch_chain $chain $members
        incr chain
    }
    puts "scan: $chain chains stitched"
}

# Units of a half band from west to east. The flip-flops of a domain other
# than clk_core go as one block, at their mean place, so that the half band
# enters each such domain once.
proc west_to_east {units} {
    set blocks {}
    set others {}
    foreach unit $units {
        lassign $unit x y rank
        if {$rank == 0} {
            lappend blocks [list $x [list $unit]]
        } else {
            dict lappend others $rank $unit
        }
    }
    dict for {rank members} $others {
        set sum 0
        foreach unit $members {
            incr sum [lindex $unit 0]
        }
        lappend blocks [list [expr {$sum / [llength $members]}] [lsort -integer -index 0 $members]]
    }
    set ordered {}
    foreach block [lsort -integer -index 0 $blocks] {
        lappend ordered {*}[lindex $block 1]
    }
    return $ordered
}

proc stitch_chain {chain members} {
    # Never end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        lassign [lindex $members $index] domain inst
        if {![is_first_stage $inst $domain] && ![is_named_first_stage $inst]} break
    }
    if {$index != $last} {
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
    }

    set previous [port_net scan_in\[$chain\]]
    set previous_domain ""
    set previous_clock ""
    set latches 0
    foreach item $members {
        lassign $item domain inst
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [lockup_latch $previous_clock scan_lockup_${chain}_$latches]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create [block] scan_lockup_${chain}_${latches}_q]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] [$inst getName]_scan_q]
            [$inst findITerm Q] connect $previous
        }
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # The scan output's port buffer takes the chain's last flip-flop
    set out [[[block] findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie getITerms]] == 1} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }
    puts "scan: chain $chain [llength $members] flip-flops, $latches lockup latches"
}
