# Global placement, timing and routability driven, under the grade

source [file join [file dirname [info script]] common.tcl]

read_timing_setup

# Target density a little over the padded cells' share of the rows, so that logic spreads
# evenly over the free core instead of packing towards the macros' pins.
set padding_sites 1
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth] + 2 * $padding_sites * $site_width) * [$master getHeight]}]
  }
}
set density [expr {min(0.85, round(($cell_area / $row_area + 0.08) * 100) / 100.0)}]
puts [format "global placement: padded cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# Global routing capacity that the routability mode sees
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.2

global_placement -timing_driven -routability_driven -density $density -pad_left $padding_sites -pad_right $padding_sites

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage
