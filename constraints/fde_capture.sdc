# fde, scan capture mode

# Clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Capture: every test mux selects clk_scan, so all five domains and the SRAMs run on one clock,
# every clock gate is held open and resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan flip-flop takes its functional input for the capture edge.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Clock slew on every net of the trees, test muxes and their balancing delays included
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl

# Tester ports, on clk_scan
# The tester drives every input, the reset among them, and strobes every output a quarter period
# from the clock.
set tester_inputs [get_ports {por_n chip_* sym_ready axi_awaddr[*] axi_araddr[*] axi_awvalid axi_wvalid
    axi_bready axi_arvalid axi_rready axi_wdata[*] axi_wstrb[*] stop_req bist_en bist_sel[*] bist_addr[*]
    bist_wdata[*] bist_we bist_re scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival clk_scan] -max 10.0 [all_outputs]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [all_outputs]
