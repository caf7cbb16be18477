# Power grid
#
# Metal1 rails under the rows and TopMetal1 straps up and down, which are the
# block's supply pins. Over each SRAM a grid of Metal5 straps crosses its Metal4
# supply pins and joins the TopMetal1 straps above. Metal5 straps across the
# rows would block the rails' via stacks (the grid builder then fails to repair
# those channels), so Metal5 carries supply over the SRAMs alone.

# Band of a macro's supply pin on Metal4, in microns: the y range that most of
# its shapes share, since a few full-height shapes say nothing of the band
proc supply_band {inst pin} {
    set transform [$inst getTransform]
    set counts {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set rect [$box getBox]
            $transform apply $rect
            dict incr counts [list [microns [$rect yMin]] [microns [$rect yMax]]]
        }
    }
    set best {}
    set most 0
    dict for {band count} $counts {
        if {$count > $most} {
            set best $band
            set most $count
        }
    }
    return $best
}

proc build_power_grid {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Core
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width $::fde(rail_width) -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width $::fde(tm1_width) -pitch $::fde(tm1_pitch) -offset 13.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}

    # SRAMs, each with straps across its own supply pins. VDDARRAY! of the
    # 64x64 memories covers only the top 19 um of their height, so their straps
    # are placed on the pin bands found on each instance.
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set grid sram_[regsub -all {[^A-Za-z0-9]} $name _]
        set y0 [microns [[$inst getBBox] yMin]]
        define_pdn_grid -name $grid -macro -instances [list $name] -halo 2.0 -voltage_domains CORE -grid_over_boundary
        if {[string match *64x64* [[$inst getMaster] getName]]} {
            lassign [supply_band $inst VDD!] vdd_low vdd_high
            lassign [supply_band $inst VDDARRAY!] array_low array_high
            if {$array_low > $vdd_high} {
                set gap [expr {($vdd_high + $array_low) / 2.0}]
            } else {
                set gap [expr {($array_high + $vdd_low) / 2.0}]
            }
            set third [expr {($vdd_high - $vdd_low) / 3.0}]
            foreach {net centre} [list VDD [expr {($array_low + $array_high) / 2.0}] \
                    VDD [expr {$vdd_low + $third}] VSS [expr {$vdd_low + 2.0 * $third}] VSS $gap] {
                add_pdn_stripe -grid $grid -layer Metal5 -width $::fde(sram_strap) -pitch 1000.0 -nets $net \
                    -offset [format %.2f [expr {$centre - $y0 - 1.1}]]
            }
        } else {
            add_pdn_stripe -grid $grid -layer Metal5 -width $::fde(sram_strap) -pitch $::fde(sram_pitch) -offset 4.0
        }
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }

    pdngen
}
