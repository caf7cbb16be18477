# fde, functional mode

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_axi -period 16.666 [get_ports clk_axi]
create_clock -name clk_chip -period 61.035 [get_ports clk_chip]
create_clock -name clk_sym -period 20.833 [get_ports clk_sym]

set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -setup 0.500 [get_clocks clk_axi]
set_clock_uncertainty -setup 1.831 [get_clocks clk_chip]
set_clock_uncertainty -setup 0.625 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Functional mode: the test muxes pass the functional clocks, resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Clock slew on every net of the trees, test muxes and their balancing delays included
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl

# Chip input, on clk_chip
set chip_inputs [get_ports {chip_i[*] chip_q[*] chip_valid}]
set_input_delay {*}[at_mean_arrival clk_chip] -max 27.0 $chip_inputs
set_input_delay {*}[at_mean_arrival clk_chip] -min 1.0 $chip_inputs

# Symbol port, on clk_sym
set_input_delay {*}[at_mean_arrival clk_sym] -max 9.0 [get_ports sym_ready]
set_input_delay {*}[at_mean_arrival clk_sym] -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_i[*] sym_q[*] sym_code[*] sym_first sym_valid}]
set_output_delay {*}[at_mean_arrival clk_sym] -max 10.4 $symbol_outputs
set_output_delay {*}[at_mean_arrival clk_sym] -min 0.0 $symbol_outputs

# AXI4-Lite, stop handshake and interrupt, on clk_axi
set axi_inputs [get_ports {axi_awaddr[*] axi_araddr[*] axi_awvalid axi_wvalid axi_bready axi_arvalid
    axi_rready axi_wdata[*] axi_wstrb[*] stop_req}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_rdata[*]
    axi_bresp[*] axi_rresp[*] stop_ack irq}]
set_input_delay {*}[at_mean_arrival clk_axi] -max 7.5 $axi_inputs
set_input_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival clk_axi] -max 8.3 $axi_outputs
set_output_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_outputs

# SRAM BIST port, on clk_core
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_we bist_re}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.5 $bist_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $bist_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports {bist_rdata[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {bist_rdata[*]}]

# Power-on reset
# por_n is asynchronous and only reaches the reset synchronizers in this mode. The bound keeps its
# release inside a quarter of a core cycle, and recovery stays timed at every clear behind them.
set_max_delay 2.0 -from [get_ports por_n]
# The recovery check at the chip domain's synchronizer is charged clk_chip's setup uncertainty of
# 1.83 ns as well, so its bound is 2 ns more. Its release is then still within a fifteenth of a chip cycle.
set_max_delay 3.8 -from [get_ports por_n] -to [get_clocks clk_chip]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports por_n]

# Crossings
# clk_chip and clk_sym are asynchronous to each other and to the PLL clocks, so every path between them
# ends on a synchronizer or a qualified word. The bound is 3.4 ns so that, with the 0.6 ns skew of the
# source domain, the bits of one Gray count arrive within 4 ns of one another.
set_max_delay 3.4 -ignore_clock_latency -from [get_clocks clk_chip] -to [get_clocks clk_core]
# Synchronized crossing, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_chip] -to [get_clocks clk_core]
# Gray FIFO write pointer and the words it qualifies, bounded as above.
set_max_delay 3.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sym]
# Synchronized crossing, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sym]
# Gray FIFO read pointer and the read side's run flag, bounded as above.
set_max_delay 3.4 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_core]
# Synchronized crossing, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_core]
# Clock monitor toggles and the chip-reset flag, bounded as above.
set_max_delay 3.4 -ignore_clock_latency -from [get_clocks clk_chip] -to [get_clocks clk_axi]
# Synchronized crossing, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_chip] -to [get_clocks clk_axi]
# Clock monitor toggle of the symbol domain, bounded as above.
set_max_delay 3.4 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_axi]
# Synchronized crossing, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_axi]
# Soft resets into the chip domain's reset synchronizer, bounded as above.
set_max_delay 3.4 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_chip]
# Reset assertion is asynchronous to clk_chip and has no hold relation.
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_chip]
# The symbol domain's reset request into its clk_sym synchronizer, whose output is the domain's reset,
# bounded as above.
set_max_delay 3.4 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_sym]
# Synchronized crossing, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_sym]

# Scan ports and chains
# The chip holds the scan inputs low in functional mode, and scan_en keeps every flip-flop on
# its D input, so the chains only get their hold checks here.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chain ends still drive scan_out, which has no clock in this mode. The bound only keeps
# the port wires short, as shift mode times them in full.
set_max_delay 10.0 -to [get_ports {scan_out[*]}]
# Scan outputs have no hold relation in functional mode.
set_false_path -hold -to [get_ports {scan_out[*]}]
# Lockup latches, which exist once the chains are stitched
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    # A lockup latch passes one domain's scan data into the next domain's chain, which scan_en
    # never selects in this mode. The link is bounded here as the crossings are, and shift mode
    # times it in full.
    set_max_delay 3.4 -ignore_clock_latency -through $lockup_outputs
    # The two clocks of a lockup link are unrelated in this mode, so there is no hold relation.
    set_false_path -hold -through $lockup_outputs
}
