# Common set-up of every layout stage: libraries, design, constraints, wire models

source [file join [file dirname [info script]] settings.tcl]

set ::build $::env(FLOW_BUILD)

# Libraries of the timing corners: slow for setup, fast for hold; a view's session takes one corner alone
set ::corner_libraries {
    slow {SLOW_LIB MACRO_SLOW_LIBS}
    fast {FAST_LIB MACRO_FAST_LIBS}
    typ  {TYP_LIB MACRO_TYP_LIBS}
}

proc read_libraries {{corners {slow fast}}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    define_corners {*}$corners
    set ::corners $corners
    foreach corner $corners {
        foreach variable [dict get $::corner_libraries $corner] {
            foreach lib $::env($variable) {
                read_liberty -corner $corner $lib
            }
        }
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

# Parasitics after an edit: placement estimates, except in a session that has
# read extracted ones, where the few short new wires go without
proc refresh_parasitics {} {
    if {![info exists ::extracted]} {
        estimate_parasitics -placement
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

# Worst setup slack of each clock at the slow corner and worst hold at each
# corner, as the run table keeps them
proc report_clock_slack {stage} {
    report_design_area
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -corner slow]
        set slack "none"
        if {[llength $paths]} {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts "$stage: setup slack $name $slack"
    }
    foreach corner $::corners {
        set paths [find_timing_paths -path_delay min -group_path_count 1 -corner $corner]
        set slack "none"
        if {[llength $paths]} {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts "$stage: hold slack $corner $slack"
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
