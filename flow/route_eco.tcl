# Setup of the routed design at the crosstalk bound with the fill, repaired by stronger drivers, and hold

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fill_common.tcl]

set ::clock_tree_built 1
read_timing_setup

set report_stem [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Parasitics without and with the fill
# The fill stage comes later. The fill is laid here only to be extracted, then taken out again.
# Floating fill adds less capacitance than grounded fill and more than none, so late arrivals read
# the grounded fill with every coupling twice and early ones no fill with no coupling.
extract_corners $report_stem
fill_metal
set fill_net [ground_fill]
extract_corners ${report_stem}_fill
odb::dbNet_destroy $fill_net
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
foreach corner $timing_corners {
  read_spef -corner $corner -min -coupling_reduction_factor 0 ${report_stem}_$corner.spef
  read_spef -corner $corner -max -coupling_reduction_factor 2 ${report_stem}_fill_$corner.spef
}
read_timing_setup
foreach report {{report_worst_slack -max} {report_worst_slack -min}} {
  sta::with_output_to_variable text $report
  puts "before repair at the bound with the fill: [string trim $text]"
}

# Worst setup slack of the mode, ns
proc worst_setup {} {
  set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
  return [get_property [lindex $path_ends 0] slack]
}

# Next stronger drive of the same cell, or an empty string
proc stronger_master {inst} {
  if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive]} {
    return ""
  }
  foreach step {2 4 8 16} {
    if {$step > $drive && [[ord::get_db] findMaster $stem$step] ne "NULL"
        && [get_lib_cells -quiet */$stem$step] ne ""} {
      return $stem$step
    }
  }
  return ""
}

set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}
set tried [dict create]
set resized {}
remove_fillers
global_route -start_incremental

# Hold at the bound
# Route repair pads hold at the crosstalk bound on the wires without fill. With the fill on the late
# side, which delays the capturing clock, hold missed by up to 0.04 ns, and an SRAM data input reached
# by a long wire missed by 10 ps even on the delivered wires after the last routing. So hold is
# repaired once more here, where early arrivals read no fill and no coupling and late ones the fill.
repair_timing -hold -hold_margin 0.01
foreach report {{report_worst_slack -max} {report_worst_slack -min}} {
  sta::with_output_to_variable text $report
  puts "after hold repair at the bound with the fill: [string trim $text]"
}

# Repair
# The repairer leaves a weak driver of a long net in place when the bound with the fill, which it
# never sees, is what makes the path miss. Each round takes the worst path at the slow corner and
# gives its slowest stage whose cell has a stronger drive that drive, and keeps it only when the
# path gains. The last routing moved the bound by up to 0.05 ns, hence a margin of 0.06 ns.
set margin 0.06
set_mode slow
for {set round 1} {$round <= 40} {incr round} {
  set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -slack_max $margin]
  if {[llength $path_ends] == 0} {
    break
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  set points [get_property $path_end points]

  # Stage delay from a cell's input to the next cell's input
  set best ""
  set best_delay 0.0
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell]
        || [llength $cell] != 1} {
      continue
    }
    set cell_name [get_full_name $cell]
    if {[dict exists $registers $cell_name] || [dict exists $tried $cell_name]} {
      continue
    }
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [stronger_master $inst] eq ""} {
      continue
    }
    set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival]
                     - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {$delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    puts "repair round $round: no stronger cell on the path to [get_full_name [get_property $path_end endpoint]]"
    break
  }
  set name [$best getName]
  set old_master [[$best getMaster] getName]
  set new_master [stronger_master $best]
  replace_cell $name $new_master
  set gain [expr {[worst_setup] - $slack}]
  dict set tried $name 1
  if {$gain <= 0.0} {
    replace_cell $name $old_master
    puts [format "repair round %d: %s %s to %s gains nothing, taken back" $round $name $old_master $new_master]
    continue
  }
  lappend resized $name
  puts [format "repair round %d: %s %s to %s, stage %.3f ns, worst setup %.4f to %.4f ns" $round $name \
    $old_master $new_master $best_delay $slack [worst_setup]]
}
puts "stronger drivers: [llength $resized]"

# Cells and wires again
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
puts "clock trunks: [apply_clock_trunk_rule] nets"
global_route -end_incremental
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
puts "antenna violations: [check_antennas -report_file $report_stem.antenna.rpt]"

write_stage
