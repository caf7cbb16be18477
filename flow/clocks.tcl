# Clock tree details that the tree builder leaves to us: the SRAM clock pins
# ahead of their registers, and clk_axi built to the insertion of clk_core

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}]
}

# Cell that drives a net, seen through buffers and delay cells
proc source_behind {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Registers whose D a net reaches, through buffers and delay cells
proc registers_ahead {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Registers at one port of a macro: those that drive its inputs, directly or
# through one gate (A_MEN is r_req and not test_mode), and those that take its
# outputs. Hold and repair buffers between them are looked through.
proc macro_port_registers {inst port} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match ${port}_* $pin] || [string match *CLK $pin] || [string match *DLY $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach register [registers_ahead $net] {
                dict set registers [$register getName] $register
            }
            continue
        }
        set gate [source_behind $net]
        if {$gate eq ""} continue
        if {[is_register $gate]} {
            dict set registers [$gate getName] $gate
            continue
        }
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set source [source_behind [$input getNet]]
            if {$source ne "" && [is_register $source]} {
                dict set registers [$source getName] $source
            }
        }
    }
    return [dict values $registers]
}

# Takes every SRAM clock pin off its net, so that the tree builder balances the
# registers alone. Returns the ports and registers for attach_macro_clocks.
proc detach_macro_clocks {} {
    set ports {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            set clock [$inst findITerm ${port}_CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set pins {}
            foreach name [list ${port}_CLK ${port}_BIST_CLK] {
                set iterm [$inst findITerm $name]
                if {$iterm ne "NULL" && [$iterm getNet] eq [$clock getNet]} {
                    lappend pins $name
                }
            }
            set registers [macro_port_registers $inst $port]
            if {![llength $registers]} {
                error "clocks: no registers found at [$inst getName] port $port"
            }
            foreach name $pins {
                [$inst findITerm $name] disconnect
            }
            lappend ports [list $inst $port $pins $registers]
        }
    }
    return $ports
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Timing pin of an instance; odb names keep their escapes, so the name matches itself alone
proc clock_pin {inst pin} {
    return [get_pins "[$inst getName]/$pin"]
}

# Hangs each SRAM port, through a cell of its own, on a net above the leaf that
# clocks most of its registers, and picks the level and cell that set the pin
# nearest the planned lead on those registers.
proc attach_macro_clocks {ports} {
    set offset_low [lindex $::fde(sram_clock_lead) 0]
    set offset_high [lindex $::fde(sram_clock_lead) 1]
    set target [expr {($offset_low + $offset_high) / 2.0}]
    foreach item $ports {
        lassign $item inst port pins registers
        set leaves {}
        set register_pins {}
        foreach register $registers {
            dict incr leaves [[[$register findITerm CLK] getNet] getName]
            lappend register_pins [clock_pin $register CLK]
        }
        set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
        set ancestors {}
        set net [[block] findNet $leaf]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            lappend ancestors $net
        }
        if {![llength $ancestors]} {
            error "clocks: leaf $leaf of [$inst getName] has no buffer above it"
        }
        set name [regsub -all {[^A-Za-z0-9]} "[$inst getName]_${port}" _]
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::fde(sram_clock_cells) 0]] ${name}_clock_buffer]
        set net [odb::dbNet_create [block] ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach pin $pins {
            [$inst findITerm $pin] connect $net
        }
        set macro_pin [clock_pin $inst ${port}_CLK]

        # The cell stands by the macro's clock pin, so that the tree's own
        # buffers drive the long wire
        set box [[$inst findITerm ${port}_CLK] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Climb from the leaf until some cell gives the lead, then take the
        # cell nearest the middle of the range. A net at the fanout limit is
        # passed over.
        set choice ""
        foreach parent $ancestors {
            if {[llength [$parent getITerms]] - 1 >= $::fde(max_fanout)} continue
            [$buffer findITerm A] connect $parent
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            set best ""
            set best_error 1e9
            foreach cell $::fde(sram_clock_cells) {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                set offset [expr {[mean_arrival $register_pins] - [mean_arrival [list $macro_pin]]}]
                set error [expr {abs($offset - $target)}]
                if {$error < $best_error} {
                    set best $cell
                    set best_error $error
                }
            }
            set choice [list $parent $best]
            if {$best_error <= ($offset_high - $offset_low) / 2.0} break
            [$buffer findITerm A] disconnect
        }
        if {$choice eq ""} {
            error "clocks: no net above $leaf of [$inst getName] has room for its clock"
        }
        lassign $choice parent best
        if {[[$buffer findITerm A] getNet] eq "NULL"} {
            [$buffer findITerm A] connect $parent
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        set offset [expr {[mean_arrival $register_pins] - [mean_arrival [list $macro_pin]]}]
        set parent [[$buffer findITerm A] getNet]
        puts [format "cts: %s port %s on %s under %s (fanout %d), %d registers, lead %.3f ns" \
            [$inst getName] $port $best [$parent getName] [expr {[llength [$parent getITerms]] - 1}] \
            [llength $registers] $offset]
    }
}

# Clock root net below a port's test mux; the builder may have buffered the
# wire from the port to the mux
proc root_net {port} {
    set net [[[block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_mux2* $master]} {
                return [[$inst findITerm X] getNet]
            }
            if {[string match sg13g2_buf* $master]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "clocks: no test mux on $port"
}

# Register and SRAM clock pins of a clock; the clock gates are part of the tree
proc clock_sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || ![is_clock_gate $inst]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Delays the root of a clock, below its test mux, until its mean insertion is
# within the tolerance of another clock's
proc balance_clock {clock reference} {
    set goal [mean_arrival [clock_sinks $reference]]
    set sinks [clock_sinks $clock]
    set root [root_net $clock]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "clocks: the root of $clock has [llength $loads] loads, not one buffer"
    }
    set load [lindex $loads 0]
    set added [delay_clock_pin [$load getInst] [[$load getMTerm] getName] $sinks $goal]
    puts [format "cts: %s mean insertion %.3f ns against %s %.3f ns, %d delay cells" \
        $clock [mean_arrival $sinks] $reference $goal $added]
}

# Register and SRAM clock pins in the tree below a net
proc tree_sinks {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_register $inst]} {
                if {[string match *CLK [[$iterm getMTerm] getName]]} {
                    lappend pins [clock_pin $inst [[$iterm getMTerm] getName]]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

# Delays one input pin of the clock network, one delay cell at a time, until
# the mean arrival at the sinks is within the tolerance of a goal
proc delay_clock_pin {inst pin sinks goal} {
    set gap [expr {$goal - [mean_arrival $sinks]}]
    set added 0
    while {$gap > $::fde(balance_tolerance) && $added < 8} {
        set buffer [insert_buffer -load_pins [list "[$inst getName]/$pin"] -buffer_cell [lindex $::fde(balance_cells) 0] \
            -buffer_name [$inst getName]_${pin}_delay -net_name [$inst getName]_${pin}_delayed]
        set cell [[block] findInst [get_full_name $buffer]]
        estimate_parasitics -placement
        set best ""
        set best_gap $gap
        foreach master $::fde(balance_cells) {
            $cell swapMaster [[ord::get_db] findMaster $master]
            set trial [expr {$goal - [mean_arrival $sinks]}]
            if {abs($trial) < abs($best_gap)} {
                set best $master
                set best_gap $trial
            }
        }
        if {$best eq ""} {
            remove_buffers [$cell getName]
            break
        }
        $cell swapMaster [[ord::get_db] findMaster $best]
        set gap $best_gap
        incr added
        set inst $cell
        set pin A
    }
    return $added
}
