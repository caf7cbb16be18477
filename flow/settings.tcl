# Flow settings, by stage

# Floorplan
set ::fde(utilization)     0.52
# A listed miss of the target: release 2.0 holds release 1.5's function, more
# logic than the RTL for which release 1.1 fixed the outline, on that outline.
# The checks report a utilization up to this figure as the listed miss, and
# fail above it or once the target is met and the row must go.
set ::fde(utilization_miss) 0.548
# The outline was sized for 52% at RTL freeze and stays fixed since
set ::fde(frozen_height)   1663.20
set ::fde(aspect)          1.6
set ::fde(notch_width)     0.40
set ::fde(notch_height)    0.35
set ::fde(core_margin_x)   15.36
set ::fde(core_margin_y)   15.12
set ::fde(site)            CoreSite
# Growth from the scan netlist to the routed one (clock tree, timing and hold
# repair in both modes), as measured on the routed design
set ::fde(repair_growth)   0.13

# Macros
set ::fde(macro_halo)      40.0
set ::fde(south_band)      200.0
# Vertical wires past the delay lines have no other way than the east edge
set ::fde(east_channel)    60.0

# Pins, written from release 1.5's final DEF by scripts/pin_table.py
set ::fde(pin_table)       flow/pins_release_1_5.tsv

# Power grid
set ::fde(rail_width)      0.44
set ::fde(sram_strap)      2.2
set ::fde(sram_pitch)      20.0
set ::fde(tm1_width)       2.2
set ::fde(tm1_pitch)       75.6

# Spare cells: a group within 150 um of every row point
set ::fde(spare_pitch)     200.0
set ::fde(spare_aim)       140.0

# Scan
set ::fde(scan_chains)     16
set ::fde(scan_cell)       sg13g2_sdfrbpq_1
set ::fde(lockup_cell)     sg13g2_dllrq_1

# Placement
set ::fde(place_density)   0.62
set ::fde(port_buffer)     sg13g2_buf_4
# Metal2 at 0.6, not 0.65: the wires that pass the delay lines at the east
# edge were one track over on Metal2 at 0.65
set ::fde(layer_adjust)    {Metal1 0.9 Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
set ::fde(cts_buffers)          {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set ::fde(cts_root_buffer)      sg13g2_buf_16
set ::fde(cts_cluster)          8
set ::fde(max_fanout)           8
set ::fde(cts_cluster_diameter) 60
# The SRAM pins lead their registers by up to 0.3 ns inside the 0.6 ns that a
# domain may spread, so the registers themselves get half of it
set ::fde(cts_max_skew)         0.3
# SRAM clock pins lead their registers by this much at the slow corner, which
# pays the macro read from the input setup and cuts the input hold repair
set ::fde(sram_clock_lead)      {0.2 0.3}
# The tree stage aims above the middle, because the routed leads came out 0.03
# to 0.05 ns under the placement estimates on every port
set ::fde(sram_lead_aim)        0.28
# The ECO round trims a lead that lies this near either end, and delays the
# registers of a short port until its lead is this far inside, since the hold
# repair after it and the final extraction still moved leads by up to 0.01 ns
set ::fde(lead_guard)           0.025
set ::fde(sram_clock_cells)     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Delay cells that the ECO round puts ahead of the registers of a short SRAM
# port. One cell adds 0.15 ns at most, because in shift mode those registers
# sit 0.2 ns under the latest clk_scan arrival that the skew limit allows.
set ::fde(register_delay_cells) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set ::fde(sram_register_delay)  0.15
set ::fde(balance_cells)        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set ::fde(balance_tolerance)    0.1
# Delay through a clock gate beyond which its output gets a buffer, on the
# extracted wires and on the tree stage's estimates, which ran 0.15 to 0.2 ns
# under the routed delay of the gates that drive their trees over long wires
set ::fde(gate_delay_limit)     0.25
set ::fde(gate_delay_estimate)  0.15
# Clock-path slew that the flow aims at, under the constraints' 0.5 ns so that
# the routed wires still meet it
set ::fde(clock_slew_aim)       0.42
# The SRAM inputs need about 1 ns of hold at the slow corner, and 0.1 ns of
# margin covers the difference between the flow's parasitics and sign-off's
set ::fde(hold_margin)          0.1

# Routing
# Metal1 takes signals at the cells' pins alone, since its rails fill it under
# every row. A strong adjustment keeps the global routes off it.
set ::fde(signal_layers)   Metal1-Metal5
set ::fde(clock_layers)    Metal2-Metal5
set ::fde(antenna_cell)    sg13g2_antennanp
set ::fde(antenna_margin)  30
# Fill cells alone, since the kit's decap cells break Metal1 spacing (M1.b)
set ::fde(fill_cells)      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
