# Floorplan stage: outline, rows, tracks, macros, pins, scan swap and power grid
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design fde
read_constraints

# Area to be placed
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        incr flops
        set twin_master [[ord::get_db] findMaster $twin]
        set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
if {[info exists ::env(FLOOR_CELL_AREA)] && $::env(FLOOR_CELL_AREA) ne ""} {
    puts "floorplan: cell area taken as $::env(FLOOR_CELL_AREA) um2 in place of [format %.0f $cell_area]"
    set cell_area $::env(FLOOR_CELL_AREA)
}
set final_cells [expr {($cell_area + $scan_growth) * (1.0 + $::fde(repair_growth))}]
set core_target [expr {($final_cells + $macro_area) / $::fde(utilization)}]

# Outline
# The core is the die less its margins, and the notch is the same in both, so
# core area = (a h - 2 mx)(h - 2 my) - wn hn a h^2, solved here for the die height h.
set mx $::fde(core_margin_x)
set my $::fde(core_margin_y)
set a $::fde(aspect)
set notch [expr {$::fde(notch_width) * $::fde(notch_height)}]
set qa [expr {$a - $notch * $a}]
set qb [expr {-2.0 * $a * $my - 2.0 * $mx}]
set qc [expr {4.0 * $mx * $my - $core_target}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

set site [find_site $::fde(site)]
set site_w [microns [$site getWidth]]
set row_h [microns [$site getHeight]]
proc snap {value step offset} {
    return [expr {$offset + round(($value - $offset) / $step) * $step}]
}
set die_height [snap $die_height $row_h [expr {2.0 * $my}]]
if {[info exists ::fde(frozen_height)]} {
    puts [format "floorplan: outline frozen at a die height of %.2f um, %.2f um for 52%% now" \
        $::fde(frozen_height) $die_height]
    set die_height $::fde(frozen_height)
}
set die_width [snap [expr {$a * $die_height}] $site_w [expr {2.0 * $mx}]]
set notch_x [snap [expr {(1.0 - $::fde(notch_width)) * $die_width}] $site_w 0.0]
set notch_y [snap [expr {(1.0 - $::fde(notch_height)) * $die_height}] $row_h 0.0]

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $mx $my [expr {$die_width - $mx}] $my [expr {$die_width - $mx}] [expr {$notch_y - $my}] \
    [expr {$notch_x - $mx}] [expr {$notch_y - $my}] [expr {$notch_x - $mx}] [expr {$die_height - $my}] \
    $mx [expr {$die_height - $my}]]
initialize_floorplan -die_area $die -core_area $core -site $::fde(site)

set core_area [expr {($die_width - 2 * $mx) * ($die_height - 2 * $my) - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "floorplan: cells %.0f um2 synthesized, %.0f with scan (%d flip-flops), %.0f expected routed" \
    $cell_area [expr {$cell_area + $scan_growth}] $flops $final_cells]
puts [format "floorplan: macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $macro_area $core_area [expr {100.0 * ($final_cells + $macro_area) / $core_area}]]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

# Tracks
# The platform's tracks miss the cells' grid; these pitches match the cells.
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
run_hook tracks

set_routing_layers -signal $::fde(signal_layers) -clock $::fde(clock_layers)

place_fde_macros
cut_rows -halo_width_x $::fde(macro_halo) -halo_width_y $::fde(macro_halo)
place_fde_pins
swap_scan_cells
place_spares
build_power_grid

save_stage 2_floorplan
