# Worst setup and hold paths through the outputs of the spare cells that the
# metal ECO put to use, and into the registers whose logic it changes, in one
# mode at one corner, on the parasitics named by PATHS_SPEF (the flow's
# extraction or sign-off's). On a layout without the ECO only the registers.
source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(CHECK_CORNER)
read_libraries [list $corner]
read_db $::build/6_final.odb
set ::clock_tree_built 1
read_sdc [expr {$::env(CHECK_MODE) eq "shift" ? $::env(SHIFT_SDC) : $::env(FLOW_SDC)}]
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set cells {}
if {[file exists $::build/metal_cells.csv]} {
    set file [open $::build/metal_cells.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields 1] ne "tie_lo"} {
            lappend cells [lindex $fields 2]
        }
    }
    close $file
}

set check [expr {$corner eq "fast" ? "min" : "max"}]
set kind [expr {$check eq "max" ? "setup" : "hold"}]
set registers {
    windows_skipped u_sched.windows_skipped*
    settle_count u_sched.settle_count*
    restart_blank_owed {u_sched.restart_owed* u_sched.blank_owed*}
    idle_groups u_clkrst.idle_groups*
    axi_rdata_5_6 {u_regs.axi_rdata?5?* u_regs.axi_rdata?6?*}
}
if {[info exists ::env(PATHS_REGISTERS)] && $::env(PATHS_REGISTERS) ne ""} {
    set registers $::env(PATHS_REGISTERS)
}
set ::sta_recovery_removal_checks_enabled 1
foreach {label pattern} $registers {
    set pins {}
    foreach name $pattern {
        foreach cell [get_cells $name] {
            lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
        }
    }
    set paths [find_timing_paths -to [concat {*}$pins] -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "metal paths: $::env(CHECK_MODE) $corner $kind into $label no path"
        continue
    }
    set path [lindex $paths 0]
    puts [format "metal paths: %s %s %s into %s %.3f ns from %s to %s" $::env(CHECK_MODE) $corner $kind $label \
              [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach cell $cells {
    set inst [[block] findInst $cell]

    # a spare flip-flop: its data and its clear as endpoints
    foreach pin_name {D RESET_B} {
        if {[$inst findITerm $pin_name] eq "NULL"} {
            continue
        }
        set paths [find_timing_paths -to [get_pins $cell/$pin_name] -path_delay $check -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "metal paths: $::env(CHECK_MODE) $corner $cell/$pin_name no path"
            continue
        }
        set path [lindex $paths 0]
        set label [expr {$pin_name eq "D" ? $kind : ($check eq "max" ? "recovery" : "removal")}]
        puts [format "metal paths: %s %s %s into %s/%s %.3f ns from %s" $::env(CHECK_MODE) $corner $label $cell $pin_name \
                  [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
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
        puts [format "metal paths: %s %s %s through %s %.3f ns from %s to %s" $::env(CHECK_MODE) $corner \
                  $kind $cell [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
