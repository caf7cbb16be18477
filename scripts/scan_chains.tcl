# Scan chains of a database, traced from each scan input port through the
# scan data pins to its scan output port. Sourced after flow/scan.tcl.

proc chain_is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Synchronizer stages, by the names of the synchronizer wrappers' registers:
# meta and q, or meta_n and sync_n in a reset synchronizer
proc register_name {inst} {
    return [regsub {\$[^$]*$} [$inst getName] ""]
}

proc is_sync_first {inst} {
    return [regexp {\.meta(_n)?(\\?\[[0-9]+\\?\])?$} [register_name $inst]]
}

proc sync_second_name {inst} {
    set name [register_name $inst]
    if {[regsub {\.meta_n$} $name ".sync_n" second]} {
        return $second
    }
    regsub {\.meta(\\?\[[0-9]+\\?\])?$} $name {.q\1} second
    return $second
}

# Loads that a first stage's output reaches through repeaters, as instances
proc stage_loads {inst} {
    set loads {}
    set nets [list [[$inst findITerm Q] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set output_pin [chain_repeater_output $load]
            if {$output_pin ne "" && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$load findITerm $output_pin] getNet]
            } else {
                lappend loads $load
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend loads port
        }
    }
    return $loads
}

# A spare flip-flop that no fix has used: clock and data on its group's ties
proc spare_is_free {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin {CLK D} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match spare_*_net_* [[$iterm getNet] getName]]} {
            return 0
        }
    }
    return 1
}

proc chain_is_latch {inst} {
    return [regexp {^sg13g2_dl[lh]} [[$inst getMaster] getName]]
}

# Cells that a chain link may pass through: buffers, delay cells and
# inverters of the flow's repair, which puts inverters in pairs
proc chain_repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return X
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return Y
    }
    return ""
}

# Chain terminals that a net reaches through repeaters (scan data pins,
# lockup latch inputs and scan output ports), each with the number of
# inverters on the way
proc chain_terminals {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen [dict create]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inversions
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [chain_is_flop $inst]} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "D" && [chain_is_latch $inst]} {
                lappend found [list latch $inst $inversions]
            } elseif {$pin eq "A" && [set output_pin [chain_repeater_output $inst]] ne ""} {
                set output [$inst findITerm $output_pin]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set step [expr {$output_pin eq "Y" ? 1 : 0}]
                    lappend nets [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

# Clock port of a chain element's clock pin
proc chain_domain {inst} {
    foreach pin {CLK GATE_N GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [clock_source [$iterm getNet]]
        }
    }
    return ""
}

# Every chain as a dict: elements (instance, kind, domain), the output port,
# and errors met on the way
proc trace_scan_chains {} {
    set chains {}
    set index 0
    while {[[block] findBTerm scan_in\[$index\]] ne "NULL"} {
        set elements {}
        set errors {}
        set out ""
        set net [[[block] findBTerm scan_in\[$index\]] getNet]
        set visited [dict create]
        while {1} {
            if {$net eq "NULL"} {
                lappend errors "chain $index is open after [llength $elements] elements"
                break
            }
            set terminals [chain_terminals $net]
            if {[llength $terminals] != 1} {
                lappend errors "chain $index forks or ends without a port after [llength $elements] elements at net [$net getName] ([llength $terminals] terminals)"
                break
            }
            lassign [lindex $terminals 0] kind item inversions
            if {$inversions % 2} {
                lappend errors "chain $index inverts on its way to [expr {$kind eq "port" ? $item : [$item getName]}]"
            }
            if {$kind eq "port"} {
                set out $item
                break
            }
            set name [$item getName]
            if {[dict exists $visited $name]} {
                lappend errors "chain $index loops at $name"
                break
            }
            dict set visited $name 1
            lappend elements [list $item $kind [chain_domain $item]]
            set net [[$item findITerm Q] getNet]
        }
        lappend chains [dict create index $index elements $elements out $out errors $errors]
        incr index
    }
    return $chains
}

# Flip-flops of a chain, lockup latches and the domains in chain order
proc chain_summary {chain} {
    set flops 0
    set latches 0
    set domains {}
    foreach element [dict get $chain elements] {
        lassign $element inst kind domain
        if {$kind eq "flop"} {
            incr flops
            if {[lindex $domains end] ne $domain} {
                lappend domains $domain
            }
        } else {
            incr latches
        }
    }
    return [list $flops $latches $domains]
}
