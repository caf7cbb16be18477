# Macro placement from the data flow
#
# Chips enter at the notch and are written to the chip buffer under it. The FFT
# reads them in the east leg, beside its three delay lines, and its output goes
# west to the estimator, weight unit and equalizer, whose memories fill the
# north-west, and on to the despreader at the west edge. Every macro turns its
# pin edge (the south edge in R0) towards the logic that uses it.

# Macro of a wrapper instance, found by its place in the hierarchy
proc find_macro {wrapper} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros found under $wrapper"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Places a macro by its lower-left corner; MX turns its pins to the north
proc put_macro {inst x y orient} {
    set site [find_site $::fde(site)]
    set step_x [microns [$site getWidth]]
    set step_y [microns [$site getHeight]]
    set core [[block] getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set x [expr {$x0 + floor(($x - $x0) / $step_x + 1e-6) * $step_x}]
    set y [expr {$y0 + floor(($y - $y0) / $step_y + 1e-6) * $step_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    return [list $x $y]
}

proc place_fde_macros {} {
    set halo $::fde(macro_halo)
    set core [[block] getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set x1 [microns [$core xMax]]
    set y1 [microns [$core yMax]]
    set notch_y [expr {[microns [lindex [notch_corner] 1]] - $::fde(core_margin_y)}]

    set chest [find_macro u_chest_mem]
    set pilot [find_macro u_pilot_mem]
    set weight [find_macro u_weight_mem]
    set equalized [find_macro u_eq_mem]
    set chip_buffer [find_macro u_chip_buf]
    set line256 [find_macro u_fft_dl256]
    set line128 [find_macro u_fft_dl128]
    set line64 [find_macro u_fft_dl64]

    # North-west: channel estimates and pilot spectrum, flush with the north
    # edge, pins down to the estimator and weight unit
    lassign [macro_size $chest] width height
    lassign [put_macro $chest $x0 [expr {$y1 - $height}] R0] chest_x chest_y
    set chest_right [expr {$chest_x + $width}]
    lassign [macro_size $pilot] width height
    lassign [put_macro $pilot [expr {$chest_right + $halo}] [expr {$y1 - $height}] R0] pilot_x pilot_y

    # Weights under the estimator rows, flush with the west edge, pins down to
    # the equalizer
    set estimator_rows 160.0
    lassign [macro_size $weight] width height
    lassign [put_macro $weight $x0 [expr {$chest_y - $estimator_rows - $height}] R0] weight_x weight_y

    # East leg: chip buffer flush with the east edge under the notch, pins down
    # to the chip domain and the FFT input
    lassign [macro_size $chip_buffer] width height
    lassign [put_macro $chip_buffer [expr {$x1 - $width}] [expr {$notch_y - $height}] R0] buffer_x buffer_y

    # Delay lines: 256 turned up towards the FFT input, 128 back to back with
    # it facing down, 64 turned up towards the later stages. They stand back
    # from the east edge by a routing channel, since the wires from the south
    # band to their channel overflowed the margin beside them.
    set input_rows 120.0
    set stage_rows 140.0
    set east [expr {$x1 - $::fde(east_channel)}]
    lassign [macro_size $line256] width height
    lassign [put_macro $line256 [expr {$east - $width}] [expr {$buffer_y - $input_rows - $height}] MX] line256_x line256_y
    lassign [macro_size $line128] width height
    lassign [put_macro $line128 [expr {$east - $width}] [expr {$line256_y - $height}] R0] line128_x line128_y
    lassign [macro_size $line64] width height
    lassign [put_macro $line64 [expr {$east - $width}] [expr {$line128_y - $stage_rows - $height}] MX] line64_x line64_y

    # Equalized spectrum between the west memories and the FFT, pins down to
    # the FFT output and the despreader
    lassign [macro_size $equalized] width height
    set middle [expr {($chest_right + $line128_x) / 2.0 - $width / 2.0}]
    lassign [put_macro $equalized $middle [expr {$weight_y - $estimator_rows - $height}] R0] eq_x eq_y

    # Nothing may reach into the south band, which keeps the registers, the
    # clock and reset controller and the BIST port by their pins
    foreach inst [list $chest $pilot $weight $equalized $chip_buffer $line256 $line128 $line64] {
        set box [$inst getBBox]
        if {[microns [$box yMin]] < $y0 + $::fde(south_band)} {
            error "macros: [$inst getName] reaches into the south band"
        }
        set_macro_keepout $inst
    }
}

# Keep-out: no cell within a halo of a macro
proc set_macro_keepout {inst} {
    set box [$inst getBBox]
    set halo [dbu $::fde(macro_halo)]
    set die [[block] getDieArea]
    odb::dbBlockage_create [block] \
        [expr {max([$die xMin], [$box xMin] - $halo)}] [expr {max([$die yMin], [$box yMin] - $halo)}] \
        [expr {min([$die xMax], [$box xMax] + $halo)}] [expr {min([$die yMax], [$box yMax] + $halo)}]
}

# Inner corner of the notch, in database units
proc notch_corner {} {
    set points [[block] getDieAreaPolygon]
    set die [[block] getDieArea]
    foreach point [$points getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            return [list $x $y]
        }
    }
    error "macros: the die has no notch"
}
