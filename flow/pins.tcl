# Pin plan
#
# South: AXI4-Lite, stop handshake and interrupt in the west half under the
# register file, BIST in the east half under the BIST port, and the PLL clocks
# and por_n in the middle under the clock and reset controller. West: the
# symbol port in the north half beside the symbol FIFO, test pins in the south
# half. Chip input and clk_chip on the notch, west of the chip buffer.
#
# The chip's top is routed to release 1.5's abstract, so every pin keeps the
# layer and rectangle that release 1.5's final DEF gives it, from the table.

proc place_fde_pins {} {
    set placed 0
    foreach line [split [read [open $::fde(pin_table)]] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] name layer x0 y0 x1 y1
        if {[[block] findBTerm $name] eq "NULL"} {
            error "pins: the table's pin $name is no port of the design"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    foreach port [[block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        if {[$port getFirstPinPlacementStatus] eq "NONE"} {
            error "pins: port [$port getName] is not in the pin table"
        }
    }
    puts "pins: $placed pins placed as in $::fde(pin_table)"
}
