# The worst shift-mode setup and hold paths at one corner, on the final
# database and its extracted parasitics
source flow/setup.tcl

set corner $::env(CHECK_CORNER)
read_libraries $corner
read_db $::build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::build/6_final.spef

foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "fail: no shift-mode $check path at the $corner corner"
        continue
    }
    set path [lindex $paths 0]
    puts [format "paths: shift %s %s %.3f ns from %s to %s" $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
