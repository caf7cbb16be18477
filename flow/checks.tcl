# Gates of the placed design: every endpoint constrained, every macro legal,
# every supply pin on the grid

# The spare flip-flops' clocks are tied low until a metal fix takes one, so
# their clock pins alone may stand in the list of unclocked registers
proc check_constrained {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set spares 0
    set kept {}
    foreach line [split [string trim $text] \n] {
        if {[regexp {^\s*spare_\S+_flop/CLK$} $line]} {
            incr spares
        } elseif {![regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
            lappend kept $line
        }
    }
    if {$spares} {
        puts "check: $spares spare flip-flops with their clocks tied"
    }
    set unclocked [regexp -inline {There are ([0-9]+) unclocked register/latch pins} $text]
    if {[llength $unclocked] && [lindex $unclocked 1] != $spares} {
        lappend kept "[expr {[lindex $unclocked 1] - $spares}] unclocked register or latch pins besides the spares"
    }
    set text [string trim [join $kept \n]]
    if {$text ne ""} {
        puts $text
        return 1
    }
    return 0
}

proc check_macros {} {
    set failures 0
    set core [[block] getCoreArea]
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is not fixed"
            incr failures
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name leaves the core"
            incr failures
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            puts "check: macro $name is off the manufacturing grid"
            incr failures
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set that [$other getBBox]
            if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
                puts "check: macro $name overlaps [$other getName]"
                incr failures
            }
        }
    }
    return $failures
}

proc check_supplies {} {
    set failures 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
                incr failures
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            puts "check: $net grid: $message"
            incr failures
        }
    }
    return $failures
}

proc check_placed_design {} {
    set failures 0
    if {[check_constrained]} {
        puts "check: unconstrained endpoints or unclocked registers"
        incr failures
    }
    incr failures [check_macros]
    incr failures [check_supplies]
    if {$failures} {
        error "check: $failures failures in the placed design"
    }
    puts "check: constraints, macros and supplies clean"
}
