# Pin plan
#
# South: AXI4-Lite, stop handshake and interrupt in the west half under the
# register file, BIST in the east half under the BIST port, and the PLL clocks
# and por_n in the middle under the clock and reset controller. West: the
# symbol port in the north half beside the symbol FIFO, test pins in the south
# half. Chip input and clk_chip on the notch, west of the chip buffer.

proc port_names {patterns} {
    set names {}
    foreach port [[block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                lappend names [$port getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

# Fixed pin on a horizontal edge at height y, reaching into the die below it
# (or above it, at the south edge). The router takes the notch for an
# obstruction and a pin that touches it for a short, so notch pins stand back
# from the edge by the given inset.
proc put_pin_on_row {name x y inward {inset 0.0}} {
    set length 1.0
    set x [expr {round($x / 0.48) * 0.48}]
    set centre [expr {$y + $inward * ($inset + $length / 2.0)}]
    place_pin -pin_name $name -layer $::fde(pin_layer_v) -location [list $x $centre] -pin_size [list 0.28 $length]
}

proc place_fde_pins {} {
    set die [[block] getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    lassign [notch_corner] notch_x notch_y
    set notch_x [microns $notch_x]
    set notch_y [microns $notch_y]
    set gap $::fde(pin_corner_gap)
    set middle [expr {$width / 2.0}]

    # Chip input on the notch edge, west of the chip buffer
    set buffer_x [microns [[[find_macro u_chip_buf] getBBox] xMin]]
    set chip [concat [port_names {chip_i* chip_q*}] [port_names chip_valid]]
    set first [expr {$notch_x + $gap}]
    set step [expr {min(10.0, ($buffer_x - $::fde(macro_halo) - $first) / [llength $chip])}]
    set x $first
    foreach name [lrange $chip 0 8] {
        put_pin_on_row $name $x $notch_y -1 $::fde(notch_pin_inset)
        set x [expr {$x + $step}]
    }
    put_pin_on_row clk_chip $x $notch_y -1 $::fde(notch_pin_inset)
    set x [expr {$x + $step}]
    foreach name [lrange $chip 9 end] {
        put_pin_on_row $name $x $notch_y -1 $::fde(notch_pin_inset)
        set x [expr {$x + $step}]
    }

    # PLL clocks and power-on reset in the middle of the south edge
    put_pin_on_row clk_core [expr {$middle - 10.0}] 0.0 1
    put_pin_on_row clk_axi [expr {$middle + 10.0}] 0.0 1
    put_pin_on_row por_n [expr {$middle + 20.0}] 0.0 1

    # South edge by interface
    set west_end [expr {$middle - 40.0}]
    set east_start [expr {$middle + 40.0}]
    set_io_pin_constraint -pin_names [port_names {axi_* stop_* irq}] -region bottom:$gap-$west_end
    set_io_pin_constraint -pin_names [port_names {bist_*}] -region bottom:$east_start-[expr {$width - $gap}]

    # West edge: symbols north, test south
    set half [expr {$height / 2.0}]
    set_io_pin_constraint -pin_names [port_names {sym_* clk_sym}] -region left:$half-[expr {$height - $gap}]
    # The test pins stop short of the middle, since the pin placer puts the
    # last pin of a region on its end, which the floorplan check counts as north
    set_io_pin_constraint -pin_names [port_names {scan_* test_mode clk_scan}] -region left:$gap-[expr {$half - 5.0}]

    place_pins -hor_layers $::fde(pin_layer_h) -ver_layers $::fde(pin_layer_v) -corner_avoidance $gap -min_distance 2 -min_distance_in_tracks
}
