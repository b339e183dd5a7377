# Functional ECO on the routed database: patched cones in, dead gates out, every other cell in place

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fill_common.tcl]

set ::clock_tree_built 1
read_timing_setup

set report_stem [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start state
# Every cell of the routed database keeps its place. The metal fill is laid again at the end, since
# the router would read it as blockage.
set fixed_before [dict create]
foreach inst [$block getInsts] {
  dict set fixed_before [$inst getName] [$inst getPlacementStatus]
}
set fill_count [llength [$block getFills]]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
puts "eco: $fill_count fill shapes taken out"
global_route -start_incremental

# Edits
# The edit list comes from the two syntheses and the routed netlist. Nets whose pins change lose
# their wires and are routed again.
set ::eco_new_cells {}
set ::eco_touched [dict create]

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco_create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
  dict set ::eco_touched $name 1
}

proc eco_create_cell {name master_name source} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name not created"
  }
  lappend ::eco_new_cells $inst
}

proc eco_connect {cell pin kind target} {
  if {$kind ne "net"} {
    error "eco: $cell/$pin needs a $kind input, which the edits do not make"
  }
  set net [eco_net $target]
  [eco_iterm [eco_inst $cell] $pin] connect $net
  dict set ::eco_touched $target 1
}

proc eco_reconnect {cell pin old kind target} {
  if {$kind ne "net"} {
    error "eco: $cell/$pin needs a $kind input, which the edits do not make"
  }
  set iterm [eco_iterm [eco_inst $cell] $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco: $cell/$pin is on [[$iterm getNet] getName], not on $old"
  }
  $iterm disconnect
  $iterm connect [eco_net $target]
  dict set ::eco_touched $old 1
  dict set ::eco_touched $target 1
  puts "eco: $cell/$pin from $old to $target"
}

proc eco_sweep {cell} {
  set inst [eco_inst $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_sweep_net {name} {
  set net [eco_net $name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco: swept net $name still has pins"
  }
  dict unset ::eco_touched $name
  odb::dbNet_destroy $net
}

source $::env(ECO_EDITS)
puts "eco: [llength $::eco_new_cells] cells added"

# Placement of the new cells
# Each new cell starts at the mean of the cells that it reads and drives, new ones taken in a second
# pass, and the fillers around it make room. Every old cell is locked, so that legalization moves
# only the new cells.
proc mean_location {inst} {
  set count 0
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  foreach inst $::eco_new_cells {
    if {[$inst isPlaced]} {
      continue
    }
    set location [mean_location $inst]
    if {$location ne {}} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::eco_new_cells {
  if {![$inst isPlaced]} {
    error "eco: no location for [$inst getName]"
  }
}

# Fillers within 10 um of a new cell make way
set margin [expr {10 * $dbu}]
set freed 0
foreach inst $::eco_new_cells {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
      continue
    }
    odb::dbInst_destroy $other
    incr freed
  }
}
puts "eco: $freed fillers taken out beside the new cells"

proc lock_old_cells {} {
  set new [dict create]
  foreach inst $::eco_new_cells {
    dict set new [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_old_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::fixed_before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $::fixed_before $name]
    }
  }
}

lock_old_cells
detailed_placement
unlock_old_cells
foreach inst $::eco_new_cells {
  set box [$inst getBBox]
  puts [format "eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
filler_placement -prefix ECO1_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Routing of the touched nets
proc route_touched {stem} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets taken out, [dict size $::eco_touched] nets to route"
  puts "clock trunks: [apply_clock_trunk_rule] nets"
  global_route -end_incremental
  detailed_route -output_drc $stem.drc.rpt -verbose 1
  global_connect
}

proc router_violations {stem} {
  set count 0
  if {[file exists $stem.drc.rpt]} {
    set report [open $stem.drc.rpt]
    while {[gets $report line] >= 0} {
      if {[string match "*violation type*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

route_touched $report_stem
puts "router violations, first routing: [router_violations $report_stem]"

# Timing at the crosstalk bound with the fill
# As in the last repair of the base layout, late arrivals read the grounded fill with every coupling
# twice and early ones no fill and no coupling.
proc read_bound {stem} {
  extract_corners $stem
  fill_metal
  set fill_net [ground_fill]
  extract_corners ${stem}_fill
  odb::dbNet_destroy $fill_net
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner -min -coupling_reduction_factor 0 ${stem}_$corner.spef
    read_spef -corner $corner -max -coupling_reduction_factor 2 ${stem}_fill_$corner.spef
  }
  read_timing_setup
}

proc worst_slacks {label} {
  foreach {kind option} {setup -max hold -min} {
    set worst {}
    foreach corner $::timing_corners {
      set_mode $corner
      set path_ends [find_timing_paths -path_delay [string range $option 1 end] -sort_by_slack -group_path_count 1]
      if {[llength $path_ends] == 0} {
        error "eco: no $kind path at $corner"
      }
      set slack [get_property [lindex $path_ends 0] slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    dict set result $kind $worst
  }
  set_mode [lindex $::timing_corners 0]
  puts [format "eco: %s, worst setup %.4f ns, worst hold %.4f ns at the bound with the fill" $label \
    [dict get $result setup] [dict get $result hold]]
  return $result
}

read_bound $report_stem
set slacks [worst_slacks "after the first routing"]

# Hold repair, only where the bound misses
# New hold buffers are placed with every other cell locked, and routed like the first edits.
if {[dict get $slacks hold] < 0.01} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  remove_fillers
  repair_timing -hold -hold_margin 0.01
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::eco_new_cells $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set ::eco_touched [$net getName] 1
        }
      }
    }
  }
  lock_old_cells
  detailed_placement
  unlock_old_cells
  filler_placement -prefix ECO1_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  route_touched ${report_stem}_hold
  puts "router violations, hold routing: [router_violations ${report_stem}_hold]"
  file copy -force ${report_stem}_hold.drc.rpt $report_stem.drc.rpt
  read_bound $report_stem
  set slacks [worst_slacks "after hold repair"]
}

# Slack of the stage at the bound, at the slow corner
set_mode slow
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

puts "router violations: [router_violations $report_stem]"
puts "antenna violations: [check_antennas -report_file $report_stem.antenna.rpt]"

# Fill again
fill_metal
puts "eco: [llength [$block getFills]] fill shapes laid"
puts "eco: [llength $::eco_new_cells] cells added in all"

write_stage
