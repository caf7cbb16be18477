# The three worst register-to-register setup paths of each functional clock
# at the slow corner, on the final database and its extracted parasitics:
# launched and captured by the clock's own registers, at data pins
source flow/setup.tcl

read_libraries {slow}
read_db $::build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::build/6_final.spef

foreach clock {clk_core clk_axi clk_chip clk_sym} {
    set paths [find_timing_paths -from [all_registers -clock $clock] -to [all_registers -data_pins -clock $clock] \
        -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "fail: no register-to-register path into $clock"
        continue
    }
    foreach path $paths {
        puts [format "paths: %s %.3f ns from %s to %s" $clock [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
