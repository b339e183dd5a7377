# Global routing, timing repair on global routes and antenna repair

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir fanout_trees.tcl]

set ::clock_tree_built 1
read_timing_setup

set report_stem [file rootname $::env(STAGE_OUTPUT)]

# Routing capacity
# Metal1 holds the rails and the cells' pins. Crowding Metal2 slows detailed routing most, so it
# and Metal3 keep more room than the upper layers.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock trunks keep their rule and layers, also on buffers that repair adds
puts "clock trunks: [apply_clock_trunk_rule] nets"

global_route -congestion_report_file $report_stem.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair on global routes, at both corners
global_route -start_incremental
free_test_ports
repair_design -slew_margin 30 -cap_margin 20
read_timing_setup
# Hold waits for extracted wires (route_repair.tcl).
repair_timing -setup -setup_margin 0.25
# Buffers that timing repair added need the same slew margin
free_test_ports
repair_design -slew_margin 30 -cap_margin 20
read_timing_setup

# Antenna diodes at the input pins
# The chip's wire to an input pin charges the gate of the port buffer. A diode beside the buffer
# raises the kit's limit for the whole net from a ratio of 200 to over 3,000, so the chip may run
# any wire to the pin. They go in after the last repair that can buffer a port's net, so that
# each stays on the pin's side.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  set diode [place_new_inst $diode_master input_diode_$diode_count [inst_centre [[lindex $loads 0] getInst]]]
  [$diode findITerm A] connect $net
  incr diode_count
}
puts "antenna diodes at the input pins: $diode_count"
detailed_placement
puts "clock trunks after repair: [apply_clock_trunk_rule] nets"
global_route -end_incremental -congestion_report_file $report_stem.congestion.rpt

# Antennas
# Diodes and bridges on global routes; the router cures what is left.
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose
global_connect
set antenna_count [check_antennas -report_file $report_stem.antenna.rpt]
puts "antenna violations on global routes: $antenna_count"

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage
