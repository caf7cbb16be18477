# Flow settings, by stage

# Floorplan
set ::fde(utilization)     0.52
set ::fde(aspect)          1.6
set ::fde(notch_width)     0.40
set ::fde(notch_height)    0.35
set ::fde(core_margin_x)   15.36
set ::fde(core_margin_y)   15.12
set ::fde(site)            CoreSite
# Expected growth from the synthesized netlist to the routed one, beside the
# exact scan swap: clock tree, timing and hold repair.
set ::fde(repair_growth)   0.18

# Macros
set ::fde(macro_halo)      40.0
set ::fde(south_band)      200.0

# Pins
set ::fde(pin_layer_h)     Metal3
set ::fde(pin_layer_v)     Metal2
set ::fde(pin_corner_gap)  40.0

# Power grid
set ::fde(rail_width)      0.44
set ::fde(sram_strap)      2.2
set ::fde(sram_pitch)      20.0
set ::fde(tm1_width)       2.2
set ::fde(tm1_pitch)       75.6

# Scan
set ::fde(scan_chains)     16
set ::fde(scan_cell)       sg13g2_sdfrbpq_1
set ::fde(lockup_cell)     sg13g2_dllrq_1

# Placement
set ::fde(place_density)   0.62
set ::fde(layer_adjust)    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
set ::fde(cts_buffer)      sg13g2_buf_8
set ::fde(cts_root_buffer) sg13g2_buf_16
set ::fde(cts_cluster)     8
set ::fde(cts_max_skew)    0.4
set ::fde(hold_margin)     0.1

# Routing
set ::fde(signal_layers)   Metal2-Metal5
set ::fde(clock_layers)    Metal2-Metal5
set ::fde(fill_cells)      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
