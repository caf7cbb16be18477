# Hand-off views read back at one corner, as a top would
source flow/setup.tcl

set corner $::env(CHECK_CORNER)
set views $::build/views
set ::views_tolerance 0.010
set failures 0
proc fail {text} {
    puts "fail: $text"
    incr ::failures
}

# Ports that the functional timing model leaves without an arc, and why
set no_arc {
    clk_scan       "the scan clock, which functional mode does not use"
    test_mode      "held low in functional mode"
    scan_en        "held low in functional mode"
    scan_in*       "held low in functional mode"
    axi_bresp*     "constant outputs, every response is OKAY"
    axi_rresp*     "constant outputs, every response is OKAY"
    {axi_a[rw]addr\[[01]\]} "byte offset of a word address, not decoded"
    {axi_wdata\[1[89]\]} "above the widest writable register, SEED"
    {axi_wdata\[2[0-9]\]} "above the widest writable register, SEED"
    {axi_wdata\[3[01]\]} "above the widest writable register, SEED"
    {axi_wstrb\[3\]}     "strobe of a byte that no writable register has"
}

proc expected_without_arc {name} {
    foreach {pattern reason} $::no_arc {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Worst slack of the checks that sign-off counts as setup or hold: paths
# that end at a register's or a macro's data pin, not at an output port and
# not at a clear (recovery and removal)
proc register_slack {delay} {
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[llength [get_ports -quiet $name]]} continue
        if {[regexp {/(RESET_B|SET_B)$} $name]} continue
        return [get_property $path slack]
    }
    error "views: no path to a register or macro data pin among the worst 200"
}

# The block under a small top, or the flat netlist in one mode
if {$::env(CHECK_VIEW) eq "block"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $views/fde.lef
    read_liberty $::env([lindex [dict get $::corner_libraries $corner] 0])
    read_liberty $views/fde_$corner.lib
    read_verilog $::env(CHECK_TOP)
    link_design fde_top

    # The block as the top sees it
    set block [get_cells u_fde]
    set model [get_full_name [get_lib_cells -of_objects $block]]
    if {$model ne "fde_$corner/fde"} {
        fail "views $corner: u_fde is linked to $model, not fde_$corner/fde"
    }
    set master [[[ord::get_db_block] findInst u_fde] getMaster]
    set overlap 0.0
    set chip_layer 0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "OVERLAP"} {
            set overlap [expr {$overlap + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
        if {$layer eq "TopMetal2"} {
            incr chip_layer
        }
    }
    if {$chip_layer} {
        fail "views $corner: the abstract has $chip_layer obstructions on TopMetal2"
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    puts [format "check: views %s abstract: %.2f x %.2f um, OVERLAP %.0f um2 of %.0f, none on TopMetal2" $corner \
        [microns [$master getWidth]] [microns [$master getHeight]] $overlap $size]
    if {$overlap <= 0 || $overlap >= $size} {
        fail "views $corner: the OVERLAP outline covers $overlap of $size um2"
    }

    # Port counts of the top, the instance, the abstract and the model
    set signal_terms 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_terms
        }
    }
    set top_ports [llength [get_ports *]]
    set block_pins [llength [get_pins u_fde/*]]
    puts "check: views $corner ports: $top_ports at the top, $block_pins on u_fde, $signal_terms signal pins in the abstract"
    if {$top_ports != $block_pins || $block_pins != $signal_terms} {
        fail "views $corner: port counts differ"
    }

    # Arcs of each clock, and the ports that no arc reaches
    set reached {}
    foreach edge [get_timing_edges -of_objects $block] {
        set from [get_name [$edge from_pin]]
        set to [get_name [$edge to_pin]]
        set role [$edge role]
        dict incr arcs "$from $role"
        dict set reached $to 1
        if {$role ne "Reg Clk to Q"} {
            dict set reached $from 1
        }
    }
    foreach clock {clk_core clk_axi clk_chip clk_sym} {
        set counts {}
        foreach role {setup hold {Reg Clk to Q}} {
            set count 0
            if {[dict exists $arcs "$clock $role"]} {
                set count [dict get $arcs "$clock $role"]
            }
            lappend counts $count
        }
        lassign $counts setup hold output
        puts "check: views $corner $clock: $setup setup, $hold hold, $output clock-to-output arcs"
        if {!$setup || !$hold} {
            fail "views $corner: $clock has no setup or hold arc"
        }
    }
    set missing {}
    set excused 0
    foreach pin [get_pins u_fde/*] {
        set name [get_name $pin]
        if {[dict exists $reached $name]} {
            continue
        }
        if {[expected_without_arc $name]} {
            incr excused
        } else {
            lappend missing $name
        }
    }
    puts "check: views $corner: [expr {$block_pins - $excused - [llength $missing]}] ports with arcs, $excused without by design"
    if {[llength $missing]} {
        fail "views $corner: no arc at [llength $missing] ports, [lrange $missing 0 5]"
    }

    # The functional constraints at the top, as the chip would start from
    # them. por_n is left out, because the model turns its bound inside the
    # block into a check at the pin.
    read_sdc $views/fde_func.sdc
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ne "por_n"} {
            lappend inputs $port
        }
    }
    foreach {name from_to} [list inputs [list -from $inputs] outputs [list -to [all_outputs]]] {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths {*}$from_to -path_delay $delay -group_path_count 1 -sort_by_slack]
            lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts "check: views $corner func at the top, $name: worst setup slack [lindex $slacks 0] ns, hold [lindex $slacks 1] ns"
    }
} else {
    set mode $::env(CHECK_MODE)
    read_libraries $corner
    read_verilog $views/fde.v
    link_design fde
    set ::clock_tree_built 1
    read_sdc $views/fde_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/fde_$corner.spef

    # Every driver that has loads is annotated
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $pins]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr unloaded
        } else {
            lappend loaded $name
        }
    }
    puts "check: views $corner $mode netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports, $unloaded unloaded drivers without parasitics"
    if {[llength $loaded]} {
        fail "views $corner $mode: [llength $loaded] loaded drivers without parasitics, [lrange $loaded 0 4]"
    }
    set setup [register_slack max]
    set hold [register_slack min]
    puts [format "check: views %s %s flat: worst setup slack %.3f ns, hold %.3f ns" $corner $mode $setup $hold]

    # The same figures from sign-off's run on this layout, whose extraction
    # the views carry: they must agree within a few picoseconds
    set report [read [open $::env(CHECK_SIGNOFF_REPORT)]]
    set library [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    foreach {kind ours} [list setup $setup hold $hold] {
        set key ${kind}_slack_${mode}_${library}_ns
        if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $report -> theirs]} {
            fail "views $corner $mode: sign-off's report has no figure $key"
            continue
        }
        set gap [expr {$ours - $theirs}]
        puts [format "check: views %s %s %s slack %.3f ns flat, %.3f ns in sign-off, %+.1f ps" \
            $corner $mode $kind $ours $theirs [expr {1000.0 * $gap}]]
        if {abs($gap) > $::views_tolerance} {
            fail [format "views %s %s: %s slack %.3f ns flat differs from sign-off's %.3f ns by more than %.0f ps" \
                $corner $mode $kind $ours $theirs [expr {1000.0 * $::views_tolerance}]]
        }
    }
}

if {$failures} {
    puts "fail: views $corner $::env(CHECK_VIEW), $failures failures"
    exit 1
}
puts "check: views $corner $::env(CHECK_VIEW) pass"
