# Repair, detailed placement and the placed-design reports

source [file join [file dirname [info script]] common.tcl]

source [file join $flow_dir fanout_trees.tcl]

read_timing_setup

# Constants and asynchronous resets
# Synthesis ties the reset pin of every flop that has no reset to one tie cell, and drives each
# reset from one buffer, so placement and its repair saw nets of thousands of loads that they
# chained across the die. Both get a tree by the loads' locations before repair instead.
set block [ord::get_db_block]
set max_fanout 8
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ties {}
set resets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    lappend ties $inst
    continue
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      dict set resets [$net getName] $net
    }
  }
}

set tie_count 0
foreach tie $ties {
  incr tie_count [distribute_tie $tie $max_fanout]
}
puts "constants: [llength $ties] tie cells, $tie_count local tie cells placed"

set index 0
dict for {name net} $resets {
  lassign [flatten_net $net reset_$index] removed nets
  foreach branch $nets suffix {"" _inverted} {
    if {$branch eq ""} {
      continue
    }
    lassign [build_buffer_tree $branch reset_$index$suffix $leaf_buffer $trunk_buffer $max_fanout] buffers levels
    puts "resets: [$branch getName], $removed buffers taken off, tree of $buffers buffers in $levels levels"
  }
  incr index
}

estimate_parasitics -placement
free_test_ports
repair_design
read_timing_setup

detailed_placement
check_placement -verbose
global_connect

# Utilization over the core, macros included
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
