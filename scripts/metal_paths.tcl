# Worst setup and hold paths through the outputs of the spare cells that the
# metal ECO put to use, in one mode at one corner, on the parasitics named by
# PATHS_SPEF (the flow's extraction or sign-off's)
source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(CHECK_CORNER)
read_libraries [list $corner]
read_db $::build/6_final.odb
set ::clock_tree_built 1
read_sdc [expr {$::env(CHECK_MODE) eq "shift" ? $::env(SHIFT_SDC) : $::env(FLOW_SDC)}]
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set cells {}
set file [open $::build/metal_cells.csv]
gets $file
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 1] ne "tie_lo"} {
        lappend cells [lindex $fields 2]
    }
}
close $file

set check [expr {$corner eq "fast" ? "min" : "max"}]
foreach cell $cells {
    set inst [[block] findInst $cell]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        set pin [get_pins $cell/[[$iterm getMTerm] getName]]
        set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "metal paths: $::env(CHECK_MODE) $corner $cell no path"
            continue
        }
        set path [lindex $paths 0]
        puts [format "metal paths: %s %s %s %s %.3f ns from %s to %s" $::env(CHECK_MODE) $corner \
                  [expr {$check eq "max" ? "setup" : "hold"}] $cell [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
