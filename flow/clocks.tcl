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
            set source [source_behind [$clock getNet]]
            if {$source eq ""} {
                error "clocks: no gate or mux found behind [$inst getName] port $port"
            }
            foreach name $pins {
                [$inst findITerm $name] disconnect
            }
            lappend ports [list $inst $port $pins $registers [$source getName]]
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
# nearest the planned lead on those registers. The net must lie behind the
# same gate or mux as the port's clock did, so where the registers have a
# gate of their own the search climbs past it into the port's own tree.
proc attach_macro_clocks {ports} {
    set target $::fde(sram_lead_aim)
    foreach item $ports {
        lassign $item inst port pins registers source
        set leaves {}
        set other_leaves {}
        set register_pins {}
        foreach register $registers {
            set leaf_net [[$register findITerm CLK] getNet]
            set behind [source_behind $leaf_net]
            if {$behind ne "" && [$behind getName] eq $source} {
                dict incr leaves [$leaf_net getName]
            } else {
                dict incr other_leaves [$leaf_net getName]
            }
            lappend register_pins [clock_pin $register CLK]
        }
        if {![dict size $leaves]} {
            set leaves $other_leaves
        }
        set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
        set net [[block] findNet $leaf]
        set ancestors {}
        while {1} {
            set behind [source_behind $net]
            if {$behind ne "" && [$behind getName] eq $source} {
                lappend ancestors $net
            }
            set driver [driver_of $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            if {[string match sg13g2_buf* [[$cell getMaster] getName]]} {
                set net [[$cell findITerm A] getNet]
            } elseif {[is_clock_gate $cell] && [$cell getName] ne $source} {
                set net [[$cell findITerm CLK] getNet]
            } else {
                break
            }
        }
        if {![llength $ancestors]} {
            error "clocks: no net above $leaf lies behind $source, the clock of [$inst getName] port $port"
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

        # Climb from the leaf until some cell gives the lead, and take the
        # level and cell nearest the middle of the range. A net at the fanout
        # limit is passed over.
        set choice ""
        set best_error 1e9
        foreach parent $ancestors {
            if {[llength [$parent getITerms]] - 1 >= $::fde(max_fanout)} continue
            [$buffer findITerm A] connect $parent
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            refresh_parasitics
            foreach cell $::fde(sram_clock_cells) {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                set offset [expr {[mean_arrival $register_pins] - [mean_arrival [list $macro_pin]]}]
                set error [expr {abs($offset - $target)}]
                if {$error < $best_error} {
                    set choice [list $parent $cell]
                    set best_error $error
                }
            }
            [$buffer findITerm A] disconnect
            if {$best_error <= $::fde(lead_guard)} break
        }
        if {$choice eq ""} {
            error "clocks: no net above $leaf of [$inst getName] has room for its clock"
        }
        lassign $choice parent best
        [$buffer findITerm A] connect $parent
        $buffer swapMaster [[ord::get_db] findMaster $best]
        refresh_parasitics
        set offset [expr {[mean_arrival $register_pins] - [mean_arrival [list $macro_pin]]}]
        set parent [[$buffer findITerm A] getNet]
        puts [format "cts: %s port %s on %s under %s (fanout %d), %d registers, lead %.3f ns" \
            [$inst getName] $port $best [$parent getName] [expr {[llength [$parent getITerms]] - 1}] \
            [llength $registers] $offset]
    }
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

# Test muxes that a clock port reaches on one input (A0 functional, A1 scan),
# through the buffers on its wire; the tree builder may have copied a mux
proc port_muxes {port pin} {
    set muxes {}
    set nets [list [[[block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq $pin} {
                    lappend muxes $inst
                }
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {![llength $muxes]} {
        error "clocks: no test mux on $port"
    }
    return $muxes
}

# Delays a clock at the functional input of each of its test muxes until the
# mean insertion behind that mux is within the tolerance of another clock's.
# The delay stands ahead of the mux, so shift mode does not see it.
proc balance_clock {clock reference} {
    set goal [mean_arrival [clock_sinks $reference]]
    foreach mux [port_muxes $clock A0] {
        set sinks [tree_sinks [[$mux findITerm X] getNet]]
        if {![llength $sinks]} continue
        set added [delay_clock_pin $mux A0 $sinks $goal]
        puts [format "cts: %s at %s, %d sinks, mean insertion %.3f ns against %s %.3f ns, %d delay cells" \
            $clock [$mux getName] [llength $sinks] [mean_arrival $sinks] $reference $goal $added]
    }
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
        refresh_parasitics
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

# Clock gate of the root (the stop gate) or a pipeline gate below it
proc gate_parent {inst} {
    return [source_behind [[$inst findITerm CLK] getNet]]
}

# Nets from a clock pin's own net up through the tree's buffers to the gate or
# mux that drives them
proc tree_ancestors {net} {
    set nets [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# Takes away buffers of the tree that a move has left without loads
proc prune_tree_net {net} {
    while {[llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} return
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# Pipeline gates
# The builder treats each pipeline gate as one sink of the tree above it and
# balances the registers below it only coarsely against the free registers, so
# a large gated unit came out 0.5 ns late. Each gate whose registers are late
# gets a driver of its own, on the net, at the place (by the gate or by that
# net's driver) and in the size that bring their mean arrival nearest the free
# registers'. Gates that are early are delayed at their clock pin.
proc balance_gates {clock} {
    set gates {}
    set free {}
    foreach pin [clock_sinks $clock] {
        set inst [[block] findInst [get_full_name [get_property $pin instance]]]
        set name [lindex [split [get_full_name $pin] /] end]
        set gate [source_behind [[$inst findITerm $name] getNet]]
        if {$gate ne "" && [is_clock_gate $gate] && [gate_parent $gate] ne "" && [is_clock_gate [gate_parent $gate]]} {
            dict set gates [$gate getName] $gate
        } else {
            lappend free $pin
        }
    }
    if {![llength $free] || ![dict size $gates]} {
        return
    }
    set goal [mean_arrival $free]
    puts [format "cts: %s free registers %d, mean insertion %.3f ns" $clock [llength $free] $goal]

    dict for {name gate} $gates {
        set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
        set start [mean_arrival $sinks]
        if {$start < $goal - $::fde(balance_tolerance)} {
            set added [delay_clock_pin $gate CLK $sinks $goal]
            puts [format "cts: %s %d sinks, mean insertion %.3f to %.3f ns, %d delay cells" \
                $name [llength $sinks] $start [mean_arrival $sinks] $added]
            continue
        }
        if {$start < $goal + $::fde(balance_tolerance)} continue

        set old [[$gate findITerm CLK] getNet]
        set ancestors [tree_ancestors $old]
        set base [regsub -all {[^A-Za-z0-9]} $name _]
        set driver [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::fde(cts_buffers) 0]] ${base}_clock_driver]
        set net [odb::dbNet_create [block] ${base}_clock]
        $net setSigType CLOCK
        [$gate findITerm CLK] disconnect
        [$driver findITerm X] connect $net
        [$gate findITerm CLK] connect $net
        lassign [$gate getLocation] gate_x gate_y

        set best ""
        set best_error [expr {abs($start - $goal)}]
        foreach parent $ancestors {
            if {[llength [$parent getITerms]] - 1 >= $::fde(max_fanout)} continue
            set places [list [list $gate_x $gate_y]]
            set source [driver_of $parent]
            if {$source ne ""} {
                lappend places [[$source getInst] getLocation]
            }
            [$driver findITerm A] connect $parent
            foreach place $places {
                $driver setLocation {*}$place
                $driver setPlacementStatus PLACED
                foreach cell [concat $::fde(cts_root_buffer) $::fde(cts_buffers)] {
                    $driver swapMaster [[ord::get_db] findMaster $cell]
                    refresh_parasitics
                    set error [expr {abs([mean_arrival $sinks] - $goal)}]
                    if {$error < $best_error} {
                        set best [list $parent $place $cell]
                        set best_error $error
                    }
                }
            }
            [$driver findITerm A] disconnect
        }

        if {$best eq ""} {
            [$gate findITerm CLK] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            [$gate findITerm CLK] connect $old
            puts [format "cts: %s %d sinks, mean insertion %.3f ns, no earlier net" $name [llength $sinks] $start]
            continue
        }
        lassign $best parent place cell
        [$driver findITerm A] connect $parent
        $driver setLocation {*}$place
        $driver swapMaster [[ord::get_db] findMaster $cell]
        prune_tree_net $old
        refresh_parasitics
        puts [format "cts: %s %d sinks, mean insertion %.3f to %.3f ns, driven by %s under %s" \
            $name [llength $sinks] $start [mean_arrival $sinks] $cell [$parent getName]]
    }
}

# Lead of each SRAM port, keyed by instance and port
proc macro_leads {} {
    set leads {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            set clock [$inst findITerm ${port}_CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set register_pins [lmap register [macro_port_registers $inst $port] {clock_pin $register CLK}]
            dict set leads "[$inst getName] $port" [port_lead $inst $port $register_pins]
        }
    }
    return $leads
}

# Each port's routed lead less its lead on placement estimates. The cells
# that an ECO adds have no extracted wires, so its lead edits are timed on
# estimates, which give every new net its wire, plus this difference.
proc lead_offsets {routed estimated} {
    set offsets {}
    dict for {key lead} $routed {
        dict set offsets $key [expr {$lead - [dict get $estimated $key]}]
    }
    return $offsets
}

proc lead_offset {inst port} {
    if {![info exists ::fde_lead_offsets]} {
        return 0.0
    }
    set key "[$inst getName] $port"
    if {![dict exists $::fde_lead_offsets $key]} {
        return 0.0
    }
    return [dict get $::fde_lead_offsets $key]
}

# SRAM clock leads on the routed design
# The leads are set on placement estimates, and legalization, the repairs and
# the routed wires move them by a few tens of ps. Each port within the guard
# of either end of its range gets the cell of the list that brings it nearest
# the middle. Hanging a port on another net was tried too, and moved the
# branch that feeds other ports' registers.
proc trim_macro_clocks {} {
    lassign $::fde(sram_clock_lead) low high
    set target [expr {($low + $high) / 2.0}]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            set clock [$inst findITerm ${port}_CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set driver [driver_of [$clock getNet]]
            if {$driver eq ""} continue
            set buffer [$driver getInst]
            set register_pins {}
            foreach register [macro_port_registers $inst $port] {
                lappend register_pins [clock_pin $register CLK]
            }
            set offset [lead_offset $inst $port]
            set start [expr {[port_lead $inst $port $register_pins] + $offset}]
            if {$start >= $low + $::fde(lead_guard) && $start <= $high - $::fde(lead_guard)} continue
            set best [[$buffer getMaster] getName]
            set best_error [expr {abs($start - $target)}]
            foreach cell $::fde(sram_clock_cells) {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                set lead [expr {[port_lead $inst $port $register_pins] + $offset}]
                if {abs($lead - $target) < $best_error} {
                    set best $cell
                    set best_error [expr {abs($lead - $target)}]
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster $best]
            set lead [expr {[port_lead $inst $port $register_pins] + $offset}]

            # The cells step by about 0.1 ns, so a lead still within the guard
            # of an end gets a second cell at the pin, of the size that brings
            # it nearest the middle, where that beats the first cell alone
            if {$lead < $low + $::fde(lead_guard) || $lead > $high - $::fde(lead_guard)} {
                set base [regsub -all {[^A-Za-z0-9]} "[$inst getName]_${port}" _]_clock_trim
                set macro_pins {}
                foreach iterm [[$clock getNet] getITerms] {
                    if {[$iterm getInst] eq $inst} {
                        lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
                set second [insert_buffer -load_pins $macro_pins \
                    -buffer_cell [lindex $::fde(sram_clock_cells) 0] -buffer_name $base -net_name ${base}_net]
                set second [[block] findInst [get_full_name $second]]
                detailed_placement
                refresh_parasitics
                set second_best ""
                set second_error [expr {abs($lead - $target)}]
                foreach first_cell $::fde(sram_clock_cells) {
                    $buffer swapMaster [[ord::get_db] findMaster $first_cell]
                    foreach cell $::fde(sram_clock_cells) {
                        $second swapMaster [[ord::get_db] findMaster $cell]
                        set trial [expr {[port_lead $inst $port $register_pins] + $offset}]
                        if {abs($trial - $target) < $second_error} {
                            set second_best [list $first_cell $cell]
                            set second_error [expr {abs($trial - $target)}]
                        }
                    }
                }
                if {$second_best eq ""} {
                    $buffer swapMaster [[ord::get_db] findMaster $best]
                    remove_buffers [$second getName]
                    refresh_parasitics
                } else {
                    lassign $second_best best cell
                    $buffer swapMaster [[ord::get_db] findMaster $best]
                    $second swapMaster [[ord::get_db] findMaster $cell]
                    set best "$best and $cell"
                }
                set lead [expr {[port_lead $inst $port $register_pins] + $offset}]
            }
            puts [format "eco: %s port %s lead %.3f to %.3f ns on %s" [$inst getName] $port $start $lead $best]
        }
    }
}

# Lead of one SRAM port on its registers
proc port_lead {inst port register_pins} {
    return [expr {[mean_arrival $register_pins] - [mean_arrival [list [clock_pin $inst ${port}_CLK]]]}]
}

# Short SRAM leads on the routed design
# A port that the buffer sizes leave under its range is mended from the other
# side, by delaying its registers. Each delay cell stands ahead of a tree net
# below the branch of the macro's own clock buffer, nets with the most of the
# port's registers first. A net may clock registers of another port too, as
# long as that port's lead stays inside the guard of its range.
proc delay_port_registers {} {
    lassign $::fde(sram_clock_lead) low high
    set target [expr {($low + $high) / 2.0}]

    set ports {}
    set owners {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A B} {
            set clock [$inst findITerm ${port}_CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set registers [macro_port_registers $inst $port]
            set pins [lmap register $registers {clock_pin $register CLK}]
            dict set ports "[$inst getName] $port" [list $inst $port $registers $pins]
            foreach pin $pins {
                dict lappend owners [get_full_name $pin] "[$inst getName] $port"
            }
        }
    }

    dict for {key item} $ports {
        lassign $item inst port registers register_pins
        set start [expr {[port_lead $inst $port $register_pins] + [lead_offset $inst $port]}]
        if {$start >= $low} continue

        # Nets below the branch of the macro pin, with the ports whose
        # registers they clock
        set macro_nets {}
        foreach net [tree_ancestors [[$inst findITerm ${port}_CLK] getNet]] {
            dict set macro_nets [$net getName] 1
        }
        set counts {}
        foreach register $registers {
            foreach net [tree_ancestors [[$register findITerm CLK] getNet]] {
                if {[dict exists $macro_nets [$net getName]]} break
                dict incr counts [$net getName]
            }
        }
        set candidates {}
        foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
            set net [[block] findNet $name]
            set driver [driver_of $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
            set sinks [tree_sinks $net]
            set others {}
            set macro 0
            foreach sink $sinks {
                set pin [get_full_name $sink]
                if {[string match *_CLK $pin]} {
                    set macro 1
                }
                if {[dict exists $owners $pin]} {
                    foreach owner [dict get $owners $pin] {
                        if {$owner ne $key} {
                            dict set others $owner 1
                        }
                    }
                }
            }
            if {!$macro} {
                lappend candidates [list $net [$driver getInst] $sinks [dict keys $others]]
            }
        }

        set lead $start
        set delayed {}
        set added 0
        foreach candidate $candidates {
            if {$lead >= $low + $::fde(lead_guard)} break
            lassign $candidate net driver sinks others
            set names [lmap sink $sinks {get_full_name $sink}]
            set overlap 0
            foreach name $names {
                if {[dict exists $delayed $name]} {
                    set overlap 1
                    break
                }
            }
            if {$overlap} continue

            set before [mean_arrival $sinks]
            set base [regsub -all {[^A-Za-z0-9]} [$net getName] _]
            set buffer [insert_buffer -load_pins [list "[$driver getName]/A"] -buffer_cell [lindex $::fde(register_delay_cells) 0] \
                -buffer_name ${base}_lead_delay -net_name ${base}_lead_delayed]
            set cell [[block] findInst [get_full_name $buffer]]
            detailed_placement
            refresh_parasitics
            set best ""
            set best_error [expr {abs($lead - $target)}]
            foreach master $::fde(register_delay_cells) {
                $cell swapMaster [[ord::get_db] findMaster $master]
                if {[mean_arrival $sinks] - $before > $::fde(sram_register_delay)} continue
                set fits 1
                foreach other $others {
                    lassign [dict get $ports $other] other_inst other_port - other_pins
                    set other_lead [expr {[port_lead $other_inst $other_port $other_pins] + [lead_offset $other_inst $other_port]}]
                    if {$other_lead < $low + $::fde(lead_guard) || $other_lead > $high - $::fde(lead_guard)} {
                        set fits 0
                    }
                }
                set trial [expr {[port_lead $inst $port $register_pins] + [lead_offset $inst $port]}]
                if {$fits && abs($trial - $target) < $best_error} {
                    set best $master
                    set best_error [expr {abs($trial - $target)}]
                }
            }
            if {$best eq ""} {
                remove_buffers [$cell getName]
                continue
            }
            $cell swapMaster [[ord::get_db] findMaster $best]
            set lead [expr {[port_lead $inst $port $register_pins] + [lead_offset $inst $port]}]
            foreach name $names {
                dict set delayed $name 1
            }
            incr added
            puts [format "eco: %s port %s %s ahead of %s, %d sinks %.3f ns later, other ports %s" \
                [$inst getName] $port $best [$net getName] [llength $sinks] [expr {[mean_arrival $sinks] - $before}] \
                [expr {[llength $others] ? [join $others ", "] : "none"}]]
        }
        puts [format "eco: %s port %s lead %.3f to %.3f ns, %d register delay cells" [$inst getName] $port $start $lead $added]
    }
}

# Shift mode: clk_scan reaches every register through the test muxes, so each
# mux input is delayed to the latest tree behind them
proc balance_scan_muxes {} {
    set goal 0.0
    set trees {}
    foreach mux [port_muxes clk_scan A1] {
        set sinks [tree_sinks [[$mux findITerm X] getNet]]
        if {![llength $sinks]} continue
        dict set trees [$mux getName] [list $mux $sinks]
        set goal [expr {max($goal, [mean_arrival $sinks])}]
    }
    if {[dict size $trees] < 4} {
        error "clocks: clk_scan reaches [dict size $trees] test muxes, fewer than 4"
    }
    dict for {name tree} $trees {
        lassign $tree mux sinks
        set added [delay_clock_pin $mux A1 $sinks $goal]
        puts [format "scan clock: %s, %d sinks, mean insertion %.3f ns against %.3f ns, %d delay cells" \
            $name [llength $sinks] [mean_arrival $sinks] $goal $added]
    }
}

# Nets from por_n through its buffers to the reset muxes. The functional bound
# on por_n ends at the muxes, so shift-mode hold repair, which must delay
# por_n for removal at the synchronizers, is kept off these nets and delays
# the muxes' outputs instead.
proc por_tree_nets {} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm por_n] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $nets
}

proc repair_shift_hold {} {
    set held [por_tree_nets]
    foreach net $held {
        $net setDoNotTouch 1
    }
    repair_timing -hold -hold_margin $::fde(hold_margin)
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "shift hold: repaired with [llength $held] nets of the por_n tree held"
}

# Clock-path slew
# Balancing delays, port buffers and the gates drive their nets with small
# cells. Each driver whose loads see a slew over the aim takes the next
# stronger cell of its kind, and a gate or mux, which comes in one size, gets
# a buffer beside it.
set ::clock_stronger {
    sg13g2_buf_1 sg13g2_buf_2   sg13g2_buf_2 sg13g2_buf_4   sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1   sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
}

proc clock_tree_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [[[block] findBTerm [get_full_name $source]] getNet]
        }
    }
    set seen {}
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc net_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set ::clock_slew_buffers 0
proc repair_clock_slews {aim} {
    set stronger 0
    set buffered 0
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        foreach net [clock_tree_nets] {
            if {[net_load_slew $net] <= $aim} continue
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $::clock_stronger $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_stronger $master]]
                incr stronger
                incr changed
            } elseif {![is_buffer $inst]} {
                set base [regsub -all {[^A-Za-z0-9]} [$inst getName] _]_clock_slew[incr ::clock_slew_buffers]
                insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name $base -net_name ${base}_net
                incr buffered
                incr changed
            }
        }
        if {!$changed} break
        refresh_parasitics
    }
    puts "clock slew: $stronger drivers made stronger, $buffered buffers after gates and muxes, aim $aim ns"
}

# Gate outputs
# A gate comes in one small size, and one that drives its tree's first level
# over a long wire took 0.4 ns where its neighbours took 0.2. Each gate slower
# than the limit gets a strong buffer beside it, kept where its registers then
# arrive earlier.
proc buffer_slow_gates {limit} {
    set buffered 0
    set gates 0
    foreach inst [[block] getInsts] {
        if {![is_clock_gate $inst]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        incr gates
        set delay [expr {[get_property [clock_pin $inst GCLK] arrival_max_rise] \
                         - [get_property [clock_pin $inst CLK] arrival_max_rise]}]
        if {$delay <= $limit} continue
        set sinks [tree_sinks $output]
        if {![llength $sinks]} continue
        set before [mean_arrival $sinks]
        set base [regsub -all {[^A-Za-z0-9]} [$inst getName] _]_drive
        set buffer [insert_buffer -net [$output getName] -buffer_cell sg13g2_buf_16 \
            -buffer_name $base -net_name ${base}_net]
        set cell [[block] findInst [get_full_name $buffer]]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        refresh_parasitics
        set after [mean_arrival $sinks]
        if {$after >= $before} {
            remove_buffers [$cell getName]
            refresh_parasitics
            continue
        }
        incr buffered
        puts [format "cts: %s %.3f ns through the gate, its %d registers %.3f to %.3f ns behind sg13g2_buf_16" \
            [$inst getName] $delay [llength $sinks] $before $after]
    }
    puts "cts: $buffered of $gates gates slower than $limit ns buffered at their outputs"
}
