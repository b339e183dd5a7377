# Clock trees for clk and aclk, and timing repair on them

source [file join [file dirname [info script]] common.tcl]

read_timing_setup
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins of registers and of SRAMs
# Clock gates drive clocks and are no sinks of the tree, so they are left out.
proc tree_sinks {} {
  set registers {}
  set macros [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Latency of the rising edge at each pin, midway between early and late: {clock {corner {pin seconds}}}
proc clock_pin_latencies {pins {corners {slow fast}}} {
  set found {}
  foreach pin $pins {
    foreach corner $corners {
      sta::with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      foreach clock {clk aclk} {
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          dict set found $clock $corner [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc report_tree {title} {
  lassign [tree_sinks] register_pins macro_pins
  set registers [clock_pin_latencies $register_pins]
  set macros [clock_pin_latencies $macro_pins]
  foreach corner {slow fast} {
    set all {}
    foreach clock {clk aclk} {
      set times [dict values [dict get $registers $clock $corner]]
      set line [format "%s %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f" $title $corner $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] [spread $times]]
      lappend all {*}$times
      if {[dict exists $macros $clock $corner]} {
        set macro_times [dict values [dict get $macros $clock $corner]]
        append line [format ", SRAM clock pins %.3f to %.3f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        lappend all {*}$macro_times
      }
      puts $line
    }
    puts [format "%s %s: both trees and the SRAM clock pins, insertion %.3f to %.3f ns, skew %.3f" $title $corner \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [spread $all]]
  }
}

# Port buffers
# Every port that switches meets a buffer of its own, placed at the pin, before the tree is built.
free_test_ports
buffer_ports -inputs -outputs

# The port buffers leave out the test ports, which the constraints hold constant, so these get theirs here
set core [$block getCoreArea]
foreach port {scan_en scan_mode} {
  set pin_box [[$block findBTerm $port] getBBox]
  set port_x [expr {double([$pin_box xCenter]) / $dbu}]
  set port_y [expr {double([$pin_box yCenter]) / $dbu < double([$core yMin]) / $dbu \
    ? double([$core yMin]) / $dbu + 2.0 : double([$core yMax]) / $dbu - 2.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -location [list $port_x $port_y] -buffer_name ${port}_input -net_name ${port}_input
}

detailed_placement

# Trees
# The kit's fanout limit of 8 binds the leaves as well as the trunk. Options that bound skew, which
# the tree builders name differently, come from the flow settings.
set tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -apply_ndr none {*}$tree_args
report_cts

# clk input buffer
# The root buffer sits where the tree balances, 150 um along the edge from the pin, and the
# port's wire to it ran on the die's edge where the trunk rule has no room. A buffer in the top
# rows below the pin takes the port, so the trunk to the root runs inside the core.
set clk_port [$block findBTerm clk]
set clk_pin_box [$clk_port getBBox]
set core [$block getCoreArea]
set input_x [expr {double([$clk_pin_box xCenter]) / $dbu}]
set input_y [expr {double([$core yMax]) / $dbu - 6.0}]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [get_ports clk]]] \
  -location [list $input_x $input_y] -buffer_name clk_input -net_name clk_input
foreach net [$block getNets] {
  if {[string match clk_input* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Clock nets above the leaves on Metal4 and Metal5 at double width and spacing
apply_clock_trunk_rule
estimate_parasitics -placement

# aclk against clk
# aclk is edge-aligned with clk outside the block, and its tree of about a hundred registers is far
# shorter. Buffers at its root delay it until its mean arrival meets that of clk at the slow corner.
lassign [tree_sinks] register_pins macro_pins
set aclk_pins [all_registers -clock aclk -clock_pins]
set clk_mean [mean [dict values [dict get [clock_pin_latencies $register_pins slow] clk slow]]]
set port_box [[$block findBTerm aclk] getBBox]
set core [$block getCoreArea]
set delay_x [expr {double([$port_box xCenter]) / $dbu}]
set delay_y [expr {double([$core yMax]) / $dbu - 20.0}]
set delay_count 0
while {$delay_count < 40} {
  set aclk_mean [mean [dict values [dict get [clock_pin_latencies $aclk_pins slow] aclk slow]]]
  if {$aclk_mean >= $clk_mean - 0.05} {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_ports aclk]]] \
    -location [list $delay_x [expr {$delay_y - 4 * $delay_count}]] -buffer_name aclk_delay -net_name aclk_delay
  incr delay_count
  estimate_parasitics -placement
}
foreach net [$block getNets] {
  if {[string match aclk_delay* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts [format "aclk root: %d buffers, mean arrival %.3f ns against %.3f for clk" $delay_count $aclk_mean $clk_mean]

# The rule again, for the nets of the new buffers
puts "clock trunks: [apply_clock_trunk_rule] nets"

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_timing_setup
estimate_parasitics -placement

report_tree "tree"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Long nets
# Nets are cut at 350 um, which a small buffer drives within the 0.8 ns transition limit at the slow
# corner. The repair estimate of wire load reads lower than extraction, so slew and load keep a margin.
free_test_ports
repair_design -max_wire_length 350 -slew_margin 30 -cap_margin 20
read_timing_setup

# Repair at both corners
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose
global_connect
puts "clock trunks after repair: [apply_clock_trunk_rule] nets"
estimate_parasitics -placement

report_tree "repaired"
report_clock_skew
report_clock_skew -hold
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM read paths
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  report_checks -path_delay max -corner slow -through [get_pins -of_objects $macro -filter "direction == output"] -format end
}

write_stage
