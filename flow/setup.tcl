# Common set-up of every layout stage: libraries, design, constraints, wire models

source [file join [file dirname [info script]] settings.tcl]

set ::build $::env(FLOW_BUILD)

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc save_def {name} {
    write_def $::build/$name.def
}

# Tool hooks, where the flow's tools need settings of their own
proc run_hook {stage} {
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        source $::env(PNR_HOOKS)
        if {[info commands hook_$stage] ne ""} {
            hook_$stage
        }
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Worst setup slack of each clock, as the run table keeps it
proc report_clock_slack {stage} {
    report_design_area
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
        set slack "none"
        if {[llength $paths]} {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts "$stage: setup slack $name $slack"
    }
    report_tns
    report_wns
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "setup: no site $name"
}
