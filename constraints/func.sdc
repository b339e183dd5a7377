# dfe functional mode

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]

# aclk is divided outside the block from the source of clk and rises with every other clk edge, so the two are
# defined in phase and every path between them is timed as synchronous.
create_clock -name aclk -period 16.0 -waveform {0.0 8.0} [get_ports aclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and aclk at the block's pins
# The chip must bring every rising edge of aclk to its pin within 0.1 ns of the matching rising edge of clk. The
# tolerance is added to the uncertainty of the paths between the two clocks, in both directions. Early and late
# source latency on aclk would cover the crossings too, but it would also move the AXI4-Lite input budgets by
# 0.2 ns, because their reference register is clocked by aclk and no common path credits it back.
set_clock_uncertainty -setup 0.34 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.34 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable and test mode are held low in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# Sample input, west
set_input_delay {*}$clk_outside -max 3.2 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser*}]

# Symbol output, east
set_output_delay {*}$clk_outside -max 3.6 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tuser*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tuser*}]

# AXI4-Lite, north
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$aclk_outside -max 7.2 $axil_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axil_inputs
set_output_delay {*}$aclk_outside -max 8.0 $axil_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axil_outputs

# Memory self-test, south and east
# The production tester or the chip's test controller drives the start and samples the results on clk.
set_input_delay {*}$clk_outside -max 4.0 [get_ports mbist_start]
set_input_delay {*}$clk_outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$clk_outside -max 4.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# Scan inputs
# They reach only the scan multiplexers, which scan_en holds off in this mode. Half a period keeps the ports timed.
set_input_delay {*}$clk_outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_in*]

# Scan outputs
# They are tied until layout swaps in the scan flip-flops and stitches the chains.
if {[llength [get_cells -quiet -filter {ref_name =~ sg13g2_sdf*} *]]} {
  # The last flip-flop of each chain also drives its scan output, which carries no data in functional mode and has
  # no budget there. A bound of one clk period keeps that path constrained.
  set_max_delay 8.0 -to [get_ports scan_out*]
}

# Resets
# rst_n and aresetn are asserted asynchronously and reach only synchronizers: the clears of the reset synchronizers
# and the first stages of the plain ones. A zero input delay gives their paths a start, and the bound below
# replaces what the clocks would ask of them.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]

# The reset inputs have no phase to either clock, so their paths are bounded to one functional clk period instead
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]

# The synchronizers take the release of either reset at any time, so these paths have no hold check
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Long-life grade: aging derates, transition and fanout limits
source flow/grade.tcl
