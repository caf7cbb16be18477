# Scan chains of the final layout: every chain from its scan input to its
# scan output, lockup latches where the clock changes, no chain ending on a
# synchronizer's first stage, and every flip-flop of the design in a chain
source flow/setup.tcl
source flow/scan.tcl
source scripts/scan_chains.tcl

set database $::build/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set failures 0
proc fail {text} {
    puts "fail: $text"
    incr ::failures
}

set chains [trace_scan_chains]
if {[llength $chains] != $::fde(scan_chains)} {
    fail "[llength $chains] scan inputs, $::fde(scan_chains) chains planned"
}

# Chains one by one
set table $::build/scan_chains.csv
if {[info exists ::env(CHECK_TABLE)]} {
    set table $::env(CHECK_TABLE)
}
set report [open $table w]
puts $report "chain,clocks,flip_flops,lockup_latches,scan_in,scan_out"
set order [open [file rootname $table]_order.csv w]
puts $order "chain,position,instance,kind,clock"
set chained [dict create]
set longest [dict create]
set total 0
set chain_wire 0.0
set longest_link 0.0
proc port_place {name} {
    set box [[[block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach chain $chains {
    set index [dict get $chain index]
    foreach error [dict get $chain errors] {
        fail $error
    }
    if {[dict get $chain out] ne "scan_out\[$index\]"} {
        fail "chain $index ends at '[dict get $chain out]', not at scan_out\[$index\]"
    }
    set previous ""
    set latch ""
    foreach element [dict get $chain elements] {
        lassign $element inst kind domain
        if {$domain eq ""} {
            fail "chain $index: no clock port found for [$inst getName]"
        }
        if {$kind eq "latch"} {
            if {$previous eq "" || $domain ne [lindex $previous 2]} {
                fail "chain $index: lockup latch [$inst getName] is not clocked by the domain before it"
            }
            set latch $inst
            continue
        }
        dict set chained [$inst getName] $index
        if {$previous ne "" && [lindex $previous 2] ne $domain && $latch eq ""} {
            fail "chain $index: [[lindex $previous 0] getName] ([lindex $previous 2]) to [$inst getName] ($domain) without a lockup latch"
        }
        set previous $element
        set latch ""
    }
    if {$previous ne ""} {
        lassign $previous inst - domain
        if {[is_sync_first $inst]} {
            fail "chain $index ends on [$inst getName], a synchronizer's first stage"
        }
    }

    # A synchronizer's first stage drives its own second stage alone, in the
    # chain as in function
    set elements [dict get $chain elements]
    for {set i 0} {$i < [llength $elements]} {incr i} {
        set inst [lindex $elements $i 0]
        if {[lindex $elements $i 1] ne "flop" || ![is_sync_first $inst]} continue
        set second [sync_second_name $inst]
        set next [lindex $elements [expr {$i + 1}] 0]
        if {$next ne "" && [register_name $next] ne $second} {
            fail "chain $index: first stage [$inst getName] is followed by [$next getName], not by its second stage"
        }
        foreach load [lsort -unique [stage_loads $inst]] {
            if {$load eq "port" || [register_name $load] ne $second} {
                fail "chain $index: first stage [$inst getName] drives [expr {$load eq "port" ? "a port" : [$load getName]}] beside its second stage"
            }
        }
    }
    lassign [chain_summary $chain] flops latches domains
    incr total $flops
    foreach domain [lsort -unique $domains] {
        if {![dict exists $longest $domain] || $flops > [lindex [dict get $longest $domain] 0]} {
            dict set longest $domain [list $flops $index]
        }
    }
    puts "check: scan chain $index, [join $domains { then }], $flops flip-flops, $latches lockup latches"

    # Chain wire, port to port, as the Manhattan length of its links
    set places [list [port_place scan_in\[$index\]]]
    foreach element [dict get $chain elements] {
        set box [[lindex $element 0] getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[string match scan_out* [dict get $chain out]]} {
        lappend places [port_place [dict get $chain out]]
    }
    set wire 0.0
    set link_max 0.0
    for {set i 1} {$i < [llength $places]} {incr i} {
        lassign [lindex $places [expr {$i - 1}]] x0 y0
        lassign [lindex $places $i] x1 y1
        set link [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set wire [expr {$wire + $link}]
        set link_max [expr {max($link_max, $link)}]
    }
    set chain_wire [expr {$chain_wire + $wire}]
    set longest_link [expr {max($longest_link, $link_max)}]
    puts [format "check: scan chain %d wire %.0f um, longest link %.0f um" $index $wire $link_max]
    puts $report "$index,[join $domains { }],$flops,$latches,scan_in\[$index\],[dict get $chain out]"
    set position 0
    foreach element [dict get $chain elements] {
        lassign $element inst kind domain
        puts $order "$index,$position,[$inst getName],$kind,$domain"
        incr position
    }
}
close $report
close $order

# Flip-flops in no chain. Spare flip-flops stay out on purpose while their
# clock and data are tied: a metal-only fix that uses one must stitch it.
set missing 0
set spares 0
foreach inst [[block] getInsts] {
    if {![chain_is_flop $inst] || [dict exists $chained [$inst getName]]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[spare_is_free $inst]} {
        incr spares
        set scan_pins [expr {[$inst findITerm SCD] ne "NULL" ? "scan pins tied" : "no scan pins"}]
        puts "check: spare flip-flop $name ($master, $scan_pins) in no chain, kept free for a metal-only fix"
        continue
    }
    fail "flip-flop $name ($master, [chain_domain $inst]) is in no scan chain"
    incr missing
}

dict for {domain item} $longest {
    lassign $item flops index
    puts "check: longest chain holding $domain is chain $index, $flops flip-flops"
}
set lengths {}
foreach chain $chains {
    lappend lengths [lindex [chain_summary $chain] 0]
}
puts "check: scan chains [llength $chains], $total flip-flops chained, longest [tcl::mathfunc::max {*}$lengths], $missing design flip-flops and $spares spare flip-flops in no chain"
puts [format "check: scan chain wire %.0f um in all, longest link %.0f um" $chain_wire $longest_link]
if {$failures > 0} {
    puts "fail: scan chains, $failures failures"
    exit 1
}
puts "check: scan chains pass, every flip-flop of the design is in a chain"
