# Pictures of a layout from its DEF: macros and pin groups, and placement density
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Frame, with room for the pin labels west and south of the die
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set frame [list [expr {$die_x0 - 330}] [expr {$die_y0 - 110}] [expr {$die_x1 + 30}] [expr {$die_y1 + 30}]]
set width $::env(PICTURE_WIDTH)
set microns_per_pixel [expr {([lindex $frame 2] - [lindex $frame 0]) / $width}]

# Die edges with their outward normals, whichever way the DEF polygon runs
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    lappend points [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
}
set area 0.0
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set area [expr {$area + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
set turn [expr {$area < 0 ? 1 : -1}]
set edges {}
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a xa ya
    lassign $b xb yb
    set length [expr {hypot($xb - $xa, $yb - $ya)}]
    if {$length == 0} {
        continue
    }
    lappend edges [list $xa $ya $xb $yb \
                       [expr {round($turn * ($ya - $yb) / $length)}] \
                       [expr {round($turn * ($xb - $xa) / $length)}]]
}

# Labels are sized in points on screen whatever the zoom, so their sizes
# follow the picture's width to keep the same proportions.
proc text_size {points} {
    return [expr {max(6, round($points * $::width / 2400.0))}]
}

# Extent of a label in microns, from the average glyph of the GUI's font
proc text_extent {text points} {
    set size [text_size $points]
    return [list [expr {0.86 * $size * [string length $text] * $::microns_per_pixel}] \
                 [expr {1.5 * $size * $::microns_per_pixel}]]
}

# Text with a black rim, to stay legible over the routing
proc outlined_label {x y anchor points color text} {
    set size [text_size $points]
    set rim [expr {1.2 * $::microns_per_pixel}]
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
        add_label -position [list [expr {$x + $dx * $rim}] [expr {$y + $dy * $rim}]] \
            -anchor $anchor -size $size -color black $text
    }
    add_label -position [list $x $y] -anchor $anchor -size $size -color $color $text
}

# Lines of text down the notch, west of the north-east corner
set notch_x [tcl::mathfunc::max {*}[lmap point $points {
    expr {[lindex $point 1] == $die_y1 && [lindex $point 0] < $die_x1 ? [lindex $point 0] : $die_x0}
}]]
proc caption {lines} {
    set x [expr {$::notch_x + 30}]
    set y [expr {$::die_y1 - 20}]
    set names {}
    foreach {points color text} $lines {
        lappend names [add_label -position [list $x $y] -anchor "top left" \
                           -size [text_size $points] -color $color $text]
        set y [expr {$y - [lindex [text_extent $text $points] 1]}]
    }
    return $names
}

# Layout view
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false

# Routing layers are darkened, so that the labels stand out
foreach {layer color} {
    Metal1 #2a4060 Metal2 #603838 Metal3 #386038 Metal4 #606030 Metal5 #553c60 TopMetal1 #404040
} {
    gui::set_display_controls "Layers/$layer" color $color
}

# Macros, named by their wrapper instance
set macro_group 7
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    gui::highlight_inst [$inst getName] $macro_group
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set wrapper [regsub {\.u_macro$} [$inst getName] ""]
    set memory [string map {_ " "} [regsub {^RM_IHPSG13_(.*)_c2_bm_bist$} [$master getName] {\1}]]
    outlined_label $x [expr {$y + 8}] "bottom center" 24 white $wrapper
    outlined_label $x [expr {$y - 8}] "top center" 15 white $memory
}

# Placement density
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Layers/*" visible false
set captions [caption [list \
    26 white "KANUN-FDE placement density" \
    18 white "cell area in each 20 x 20 um bin, in percent" \
    18 white "fill cells not counted" \
    18 white "made from $::env(PICTURE_SOURCE)"]]
save_image -area $frame -width $width $::env(PICTURE_DENSITY_PNG)
foreach name $captions {
    gui::delete_label $name
}
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Layers/*" visible true

# Marked instances (PICTURE_MARKS, a list of title, colour and names, where
# names is a pattern such as spare_* or @FILE with one name a line), with one
# marker where several lie together
set marks {}
if {[info exists ::env(PICTURE_MARKS)]} {
    set marks $::env(PICTURE_MARKS)
}
set mark_keys {}
foreach {title color names} $marks {
    if {[string index $names 0] eq "@"} {
        set file [open [string range $names 1 end]]
        set wanted [dict create]
        foreach name [split [string trim [read $file]] \n] {
            dict set wanted $name 1
        }
        close $file
    }
    set marked 0
    set mark_points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string index $names 0] eq "@"} {
            if {![dict exists $wanted $name]} continue
        } elseif {![string match $names $name]} {
            continue
        }
        incr marked
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set near 0
        foreach point $mark_points {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < 30} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend mark_points [list $x $y]
        }
    }
    foreach point $mark_points {
        outlined_label {*}$point "center" 16 $color "◆"
    }
    puts "picture: $marked instances marked as $title at [llength $mark_points] places"
    if {$marked > 0} {
        lappend mark_keys $color "◆ $title ($marked cells)"
    }
}

# Pin groups. A group in the names style is labelled with its pin names, any
# other with its title where 8 or more of its pins lie together.
set pin_groups {
    chip   {chip_*}                      #ff9933 title   "chip input"
    symbol {sym_*}                       #33ccff title   "symbol port"
    axi    {axi_* stop_req stop_ack irq} #66ee66 title   "AXI and stop handshake"
    bist   {bist_*}                      #ff66cc title   "BIST"
    clocks {clk_* por_n}                 #ffee33 names   "clocks and resets"
    scan   {scan_* test_mode}            #c499ff title   "scan and test"
}

# Pins by group and edge
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set group ""
    foreach {key patterns color style title} $pin_groups {
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} {
                set group $key
            }
        }
    }
    if {$group eq ""} {
        error "pin $name is in no pin group of the picture"
    }
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set found ""
        set index 0
        foreach edge $edges {
            lassign $edge xa ya xb yb
            if {$found eq "" && $x > min($xa, $xb) - 2 && $x < max($xa, $xb) + 2
                && $y > min($ya, $yb) - 2 && $y < max($ya, $yb) + 2} {
                set found $index
            }
            incr index
        }
        if {$found eq ""} {
            error "pin $name at $x $y is on no edge of the die"
        }
        lappend pins($found,$group) [list [regsub {\[\d+\]$} $name ""] $x $y]
    }
}

# Marker glyph and anchor for each outward normal
array set marker {
    0,-1 {"▲" "top center"}
    -1,0 {"▶" "right center"}
    0,1  {"▼" "bottom center"}
    1,0  {"◀" "left center"}
}
set marker_size [text_size 13]
set label_distance 26

# Labels spread along one edge: each label is centred on its pins where it can
# be, and a run of labels that would overlap is centred on their mean.
proc spread {labels} {
    set blocks {}
    foreach label [lsort -real -index 0 $labels] {
        lassign $label centre length
        lappend blocks [list [expr {$centre - $length / 2}] $length $centre 1 [list $label]]
        while {[llength $blocks] > 1} {
            lassign [lindex $blocks end-1] start_a length_a sum_a count_a items_a
            lassign [lindex $blocks end] start_b length_b sum_b count_b items_b
            if {$start_a + $length_a <= $start_b} {
                break
            }
            set sum [expr {$sum_a + $sum_b}]
            set count [expr {$count_a + $count_b}]
            set length [expr {$length_a + $length_b}]
            set blocks [lreplace $blocks end-1 end \
                [list [expr {$sum / $count - $length / 2}] $length $sum $count [concat $items_a $items_b]]]
        }
    }
    set placed {}
    foreach block $blocks {
        lassign $block start length sum count items
        foreach item $items {
            lappend placed [concat [expr {$start + [lindex $item 1] / 2}] [lrange $item 2 end]]
            set start [expr {$start + [lindex $item 1]}]
        }
    }
    return $placed
}

set gap 100.0
set edge_index 0
foreach edge $edges {
    lassign $edge xa ya xb yb nx ny
    lassign $marker($nx,$ny) glyph anchor
    set labels {}
    foreach {key patterns color style title} $pin_groups {
        if {![info exists pins($edge_index,$key)]} {
            continue
        }

        # Markers
        foreach pin $pins($edge_index,$key) {
            lassign $pin name x y
            add_label -position [list [expr {$x + 2 * $nx}] [expr {$y + 2 * $ny}]] \
                -anchor $anchor -size $marker_size -color $color $glyph
        }

        # Clusters along the edge, each labelled at its middle
        set along [expr {$ny != 0 ? 1 : 2}]
        set sorted [lsort -real -index $along $pins($edge_index,$key)]
        set cluster {}
        foreach pin [concat $sorted {{end 1e12 1e12}}] {
            if {[llength $cluster] > 0 && [lindex $pin $along] - [lindex $cluster end $along] > $gap} {
                set names [lsort -unique [lmap item $cluster {lindex $item 0}]]
                set middle [expr {([lindex $cluster 0 $along] + [lindex $cluster end $along]) / 2}]
                if {$style eq "names"} {
                    set text [join $names ", "]
                } elseif {[llength $cluster] >= 8} {
                    set text $title
                } else {
                    set text ""
                }
                if {$text ne ""} {
                    lassign [text_extent $text 15] text_width text_height
                    set length [expr {$ny != 0 ? $text_width + 15 : $text_height}]
                    lappend labels [list $middle $length $text $color]
                }
                set cluster {}
            }
            lappend cluster $pin
        }
    }

    # Group labels beyond the markers
    foreach label [spread $labels] {
        lassign $label position text color
        if {$ny != 0} {
            set x $position
            set y [expr {$ya + $label_distance * $ny}]
        } else {
            set x [expr {$xa + $label_distance * $nx}]
            set y $position
        }
        outlined_label $x $y $anchor 15 $color $text
    }
    incr edge_index
}

# Key
set key [list 26 white "KANUN-FDE layout" 18 white "made from $::env(PICTURE_SOURCE)"]
foreach {group patterns color style title} $pin_groups {
    lappend key 18 $color "▲ $title ([join $patterns ", "])"
}
lappend key 18 #8080ff "■ SRAM, named by its wrapper (u_*.u_macro)"
foreach {color text} $mark_keys {
    lappend key 18 $color $text
}
caption $key
save_image -area $frame -width $width $::env(PICTURE_PNG)
