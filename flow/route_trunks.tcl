# Clock trunks that detailed routing left off their rule, routed again

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_timing_setup

set report_stem [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Trunk nets off the rule, and the nets whose Metal4 and Metal5 wires crowd their pieces
# A trunk reaches a buffer's pin over Metal3 where the Metal4 tracks beside the pin are taken,
# mostly by other trunks at double spacing. Both lose their wires, and the trunk is routed first.
# The check fails while any trunk is off the rule, so only its list and a clean read of the DEF
# count here.
proc trunks_off_rule {stem} {
  write_def $stem.def
  file delete $stem.list
  catch {exec python3 $::project_dir/scripts/check_clock_trunks.py --list $stem.list $stem.def} output
  puts $output
  file delete $stem.def
  if {![file exists $stem.list] || [string match "*FAIL input:*" $output]} {
    error "route_trunks: the trunk check gave no list"
  }
  set listing [open $stem.list]
  set found [dict create offender {} blocker {}]
  while {[gets $listing line] >= 0} {
    lassign $line kind name
    if {![dict exists $found $kind]} {
      error "route_trunks: unparsed line '$line' in $stem.list"
    }
    dict lappend found $kind $name
  }
  close $listing
  return $found
}

# Up to three rounds, while each leaves fewer trunks off the rule
set previous -1
for {set round 1} {$round <= 3} {incr round} {
  set found [trunks_off_rule $report_stem]
  set offenders [dict get $found offender]
  set crowding [dict get $found blocker]
  puts "trunk rule, round $round: [llength $offenders] trunk nets off the rule, [llength $crowding] nets beside them"
  if {[llength $offenders] == 0 || ($previous >= 0 && [llength $offenders] >= $previous)} {
    break
  }
  set previous [llength $offenders]
  set destroyed 0
  foreach name [concat $offenders $crowding] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_trunks: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "trunk rule, round $round: wires of $destroyed nets taken out"
  puts "clock trunks: [apply_clock_trunk_rule] nets"
  detailed_route {*}[first_net_args $offenders] -output_drc $report_stem.drc.rpt -verbose 1
  global_connect
}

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
