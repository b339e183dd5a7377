# dfe scan shift mode

# Clocks
# The tester drives clk and aclk from one 25 MHz shift clock, so chains that pass from one tree to the other are
# timed as synchronous.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and aclk at the block's pins
# The shift clock reaches the two pins within 0.1 ns of each other, as the functional clocks do, and the tolerance
# is added to the uncertainty of the paths between them in the same way.
set_clock_uncertainty -setup 0.34 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.34 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode is held high while shifting
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
set_max_transition 0.8 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]
set_max_fanout 16 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Scan chains, scan enable and the clk ports beside them
# scan_en switches between shift and capture in every pattern and reaches every scan flip-flop and the test enable
# of every clock gate, on both trees. It is timed from clk like the scan inputs, so its paths to aclk flip-flops
# are crossings.
set clk_inputs [get_ports {scan_in* scan_en s_axis_tvalid s_axis_tdata* s_axis_tuser* mbist_start}]
set clk_outputs [get_ports {scan_out* m_axis_tvalid m_axis_tdata* m_axis_tuser* mbist_done mbist_fail}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$aclk_outside -max 10.0 $axil_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axil_inputs
set_output_delay {*}$aclk_outside -max 10.0 $axil_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axil_outputs

# Resets
# rst_n and aresetn are asserted asynchronously and reach only synchronizers: the clears of the reset synchronizers
# and the first stages of the plain ones. A zero input delay gives their paths a start, and the bound below
# replaces what the clocks would ask of them. Scan mode holds the reset synchronizers released
# while shifting, so here the bound covers less.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]

# The reset inputs have no phase to either clock, so their paths are bounded to one functional clk period instead
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]

# The synchronizers take the release of either reset at any time, so these paths have no hold check
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Long-life grade: aging derates, transition and fanout limits
source flow/grade.tcl
