# Symbol port against the symbol domain's reset at one corner: from the reset
# synchronizer's last stage through the reset tree and the clear of each port
# flip-flop to its pin, against the port's output delay on clk_sym
source flow/setup.tcl

set corner $::env(CHECK_CORNER)
set output_delay 10.4
if {[info exists ::env(CHECK_OUTPUT_DELAY)]} {
    set output_delay $::env(CHECK_OUTPUT_DELAY)
}

read_libraries $corner
read_db $::build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
read_spef $::build/6_final.spef

# The timer leaves the clear-to-output arcs out unless asked, and a trial
# output delay may replace the constraints' one
set sta_preset_clear_arcs_enabled 1
set ports [get_ports {sym_i[*] sym_q[*] sym_code[*] sym_first sym_valid}]
if {$output_delay != 10.4} {
    set_output_delay -clock clk_sym -max $output_delay $ports
}

set source [get_pins u_clkrst.u_sym_reset.q\$_DFF_PN0_/Q]
set status 0
set worst ""
foreach port_object $ports {
    set port [get_full_name $port_object]
    set path [find_timing_paths -from $source -to $port_object -path_delay max]
    if {[llength $path] == 0} {
        puts "fail: no timed path from the symbol reset to $port"
        set status 1
        continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port $port
    }
    if {$slack < 0} {
        puts "fail: $port [format %.3f $slack] ns through the symbol reset, output delay $output_delay ns"
        set status 1
    }
}
if {$worst ne ""} {
    puts "check: symbol reset to the symbol port at $corner, [llength $ports] pins, worst slack [format %.3f $worst] ns at $worst_port, output delay $output_delay ns"
    report_checks -from $source -to [get_ports $worst_port] -path_delay max -format full_clock_expanded -digits 3
}
exit $status
