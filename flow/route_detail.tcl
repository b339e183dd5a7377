# Fill, detailed routing and the routed design's checks

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_timing_setup

set report_stem [file rootname $::env(STAGE_OUTPUT)]

# Fill
# Plain fill cells only, since the kit's decap cells break M1.b. Placed ahead of the router, they stay clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

puts "clock trunks: [apply_clock_trunk_rule] nets"
detailed_route -output_drc $report_stem.drc.rpt -verbose 1
global_connect

# Router violations, one block per marker in its report
set drc_count 0
if {[file exists $report_stem.drc.rpt]} {
  set report [open $report_stem.drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr drc_count
    }
  }
  close $report
}
puts "router violations: $drc_count"

set antenna_count [check_antennas -report_file $report_stem.antenna.rpt]
puts "antenna violations: $antenna_count"

write_stage

# Timing on extracted wires
# Port budgets follow the mean clock arrival, so the constraints are read again on these wires, as at sign-off.
extract_corners $report_stem
read_timing_setup
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nets of the test ports, which the constraints hold by case analysis
free_test_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_net -digits 3 scan_en
report_net -digits 3 scan_mode
