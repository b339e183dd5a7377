# Repair, detailed placement and the placed-design reports

source [file join [file dirname [info script]] common.tcl]

source [file join $flow_dir fanout_trees.tcl]

read_timing_setup

# Self-test collars at their read data registers
# Each collar compares one macro's read data registers, and the placer drew its flip-flops towards the
# register file. Its flip-flops and the logic that only it uses move to the registers it reads, and the
# legalizer spreads them from there.
set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|s?dl|s?lgcp)} [[$inst getMaster] getName]]
}

proc fanin_cone {seeds} {
  set cone [dict create]
  set sources [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flop [is_register $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ($flop && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[$source isBlock] || [dict exists $cone $name]} {
          continue
        }
        if {[is_register $source]} {
          dict set sources $name $source
        } else {
          dict set cone $name $source
          lappend queue $source
        }
      }
    }
  }
  return [list $cone $sources]
}

set collars [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_mbist\.(g_\w+\\?\[\d+\\?\]\.u_\w+)\.} [$inst getName] -> collar] && [is_register $inst]} {
    dict lappend collars $collar $inst
  }
}
if {[dict size $collars] != 10} {
  error "place_detail: [dict size $collars] self-test collars, 10 expected"
}
set dbu [$block getDbUnitsPerMicron]
set users [dict create]
dict for {collar flops} $collars {
  lassign [fanin_cone $flops] cone sources
  dict set cones $collar $cone
  dict set registers $collar [dict filter $sources script {name source} {expr {![string match u_mbist.* $name]}}]
  foreach name [concat [dict keys $cone] [dict keys $sources]] {
    dict incr users $name
  }
}
dict for {collar flops} $collars {
  set read_registers [dict values [dict filter [dict get $registers $collar] script {name source} {
    expr {[dict get $users $name] == 1}
  }]]
  if {[llength $read_registers] == 0} {
    error "place_detail: collar $collar reads no register outside the self-test"
  }
  set x 0
  set y 0
  foreach register $read_registers {
    lassign [inst_centre $register] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set x [expr {$x / [llength $read_registers]}]
  set y [expr {$y / [llength $read_registers]}]
  set moved $flops
  dict for {name inst} [dict get $cones $collar] {
    if {[dict get $users $name] == 1} {
      lappend moved $inst
    }
  }
  foreach inst $moved {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  puts [format "collar %s: %d cells to (%.1f, %.1f), the centre of %d read data registers" $collar [llength $moved] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $read_registers]]
}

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
