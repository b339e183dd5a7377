# Repair, detailed placement and the placed-design reports

source [file join [file dirname [info script]] common.tcl]

read_timing_setup

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect

# Utilization over the core, macros included
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
report_design_area
puts [format "placed: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" \
  $cell_count [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}

# SRAM read paths and the load on DOUT
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro $macros {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  report_checks -path_delay max -corner slow -through $outputs -format end
}
set dout_limit 64.0
set femtofarads [expr {[sta::unit_scale capacitance] / 1e-15}]
set dout_loads {}
foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set report [sta::with_output_to_variable text {report_net -corner slow -digits 2 [get_full_name $net]}]
  if {[regexp {Total capacitance:\s+([\d.]+)-?([\d.]+)?} $text -> low high]} {
    set load [expr {($high ne "" ? $high : $low) * $femtofarads}]
    lappend dout_loads [list [get_full_name $pin] $load]
  }
}
set dout_loads [lsort -real -decreasing -index 1 $dout_loads]
set over 0
foreach entry $dout_loads {
  if {[lindex $entry 1] > $dout_limit} {
    incr over
  }
}
puts [format "DOUT load: %d pins, largest %.1f fF, %d over %.0f fF" [llength $dout_loads] [lindex $dout_loads 0 1] $over $dout_limit]
foreach entry [lrange $dout_loads 0 9] {
  puts [format "  %-60s %6.1f fF" {*}$entry]
}

write_stage
set def_file [file rootname $::env(STAGE_OUTPUT)].def
write_def $def_file

# Picture of the placed layout, drawn from the DEF in a separate session
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(IMAGE_DEF) $def_file
set ::env(IMAGE_PNG) [file rootname $::env(STAGE_OUTPUT)].png
exec openroad -no_splash -exit $flow_dir/layout_image.tcl >@ stdout 2>@ stderr
