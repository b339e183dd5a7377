# Static IR drop and electromigration of the supply grid at the sustained workload, one corner a session

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set supply_volts [dict get {slow 1.08 fast 1.32} $corner]
set report_path $::env(STAGE_OUTPUT)
set work_dir [file dirname [file normalize $report_path]]
file mkdir $work_dir

# Kit limits, taken to 125 C and 15 years
# The process specification qualifies them for 11 years at 105 C and gives cut layers per via. Black's
# equation with Ea = 0.9 eV and n = 2, as the block implementation specification derives, scales them by
# 0.428. The solver's current file gives no cut count, so each via connection is held to one cut.
set grade_factor 0.428
set limits {Metal1 1 Metal2 2 Metal3 2 Metal4 2 Metal5 2 TopMetal1 15 TopMetal2 16
  Via1 0.4 Via2 0.4 Via3 0.4 Via4 0.4 TopVia1 1.4 TopVia2 10}
set cut_between {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2}

# Workload activity
# The sign-off's workload run writes the toggle rate and duty of every pin and port; we take the same.
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set_mode $corner
set workload {}
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set workload [string map {\\ {}} $name] [list $density $duty]
  }
}
close $stream
if {[dict size $workload] == 0} {
  puts "FAIL no activity in $::env(ACTIVITY)"
  exit 1
}

# Pins and ports of equal activity are set together. The file gives transitions a second.
set groups {}
set pins 0
set unset_pins 0
foreach instance [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $workload $name]} {
      dict lappend groups [dict get $workload $name] $pin
    } else {
      incr unset_pins
    }
  }
}
dict for {values members} $groups {
  lassign $values density duty
  set_power_activity -pins $members -density [expr {$density * 1e-9}] -duty $duty
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $workload $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $workload $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
puts "activity: $unset_pins of $pins pins without the workload's activity"
report_power -scene $corner

# Grid resistance
# The solver takes each layer's resistance from the estimates of common.tcl, the kit's fits for signal wires,
# which put Metal1 at ten times the technology's sheet resistance and Metal2 at five. The grid's rails and straps
# follow the sheet and cut resistances of the flow platform's technology LEF, which the sign-off's solver reads
# too, so this corner takes those. A layer's estimate is per micron of its minimum width.
set sheet {}
set cut {}
set min_width {}
set layer ""
set technology [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
while {[gets $technology line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value] && ![dict exists $min_width $layer]} {
    dict set min_width $layer $value
  } elseif {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.]+)\s*;} $line -> value]} {
    dict set sheet $layer $value
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> value]} {
    dict set cut $layer $value
  }
}
close $technology
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $sheet $name] || ![dict exists $min_width $name]} {
    puts "FAIL the technology LEF gives no sheet resistance or width of $name"
    exit 1
  }
  set ohms_per_micron [expr {[dict get $sheet $name] / [dict get $min_width $name]}]
  set_layer_rc -layer $name -corner $corner -resistance [expr {$ohms_per_micron / 1e3}]
  puts [format "grid %s %.4f ohm/sq" $name [dict get $sheet $name]]
}
foreach name {Via1 Via2 Via3 Via4 TopVia1} {
  if {![dict exists $cut $name]} {
    puts "FAIL the technology LEF gives no resistance of $name"
    exit 1
  }
  set_layer_rc -via $name -corner $corner -resistance [expr {[dict get $cut $name] / 1e3}]
  puts [format "grid %s %.1f ohm a cut" $name [dict get $cut $name]]
}

# Voltage sources at the chip's TopMetal2 crossings
# The crossing of a 10 um TopMetal2 strap with a 5 um TopMetal1 strap is taken as a 5 um square source.
set sources {VDD {} VSS {}}
set rail ""
set stream [open $::env(SOURCES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> rail]} {
    continue
  }
  if {[regexp {^\s*\["TopMetal1",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} {
    dict lappend sources $rail [list $x $y]
  }
}
close $stream
dict set volts VDD $supply_volts
dict set volts VSS 0.0

set failures {}
set lines [list "corner $corner, VDD $supply_volts V, limits x $grade_factor for 15 years at 125 C"]
foreach net_name {VDD VSS} {
  set points [dict get $sources $net_name]
  if {[llength $points] == 0} {
    lappend failures "$net_name: no sources in $::env(SOURCES)"
    continue
  }
  set vsrc_path $work_dir/${net_name}_$corner.vsrc
  set vsrc [open $vsrc_path w]
  foreach point $points {
    puts $vsrc "[lindex $point 0], [lindex $point 1], 5.0, [dict get $volts $net_name]"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage [dict get $volts $net_name] -corner $corner

  set voltage_path $work_dir/${net_name}_$corner.voltage.csv
  set current_path $work_dir/${net_name}_$corner.current.csv
  analyze_power_grid -net $net_name -corner $corner -vsrc $vsrc_path -enable_em \
    -voltage_file $voltage_path -em_outfile $current_path

  # Worst drop over the net's instance pins
  set worst_drop 0.0
  set worst_pin ""
  set stream [open $voltage_path]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - [dict get $volts $net_name])}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_pin "[lindex $fields 0]/[lindex $fields 1]"
    }
  }
  close $stream
  if {$worst_pin eq ""} {
    lappend failures "$net_name: no pin voltages in $voltage_path"
    continue
  }
  lappend lines [format "%s: worst static drop %.3f mV (%.3f%% of %.2f V) at %s" $net_name \
    [expr {$worst_drop * 1e3}] [expr {100.0 * $worst_drop / $supply_volts}] $supply_volts $worst_pin]

  # Narrowest wire of the net on each layer
  set narrowest {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {min([$box getDX], [$box getDY]) / 1000.0}]
      if {![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]} {
        dict set narrowest $layer $width
      }
    }
  }

  # Largest current of each layer and via layer
  set largest {}
  set stream [open $current_path]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] lower - - upper - - amperes
    set amperes [expr {abs($amperes)}]
    if {$lower eq $upper} {
      set layer $lower
    } elseif {[dict exists $cut_between $lower]} {
      set layer [dict get $cut_between $lower]
    } else {
      set layer [dict get $cut_between $upper]
    }
    if {![dict exists $largest $layer] || $amperes > [dict get $largest $layer]} {
      dict set largest $layer $amperes
    }
  }
  close $stream
  if {[dict size $largest] == 0} {
    lappend failures "$net_name: no wire currents in $current_path"
    continue
  }

  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    if {![dict exists $largest $layer]} {
      continue
    }
    set milliamps [expr {[dict get $largest $layer] * 1e3}]
    if {[string match *Via* $layer]} {
      set limit [expr {[dict get $limits $layer] * $grade_factor}]
      set where "1 cut"
    } else {
      if {[dict exists $narrowest $layer]} {
        set width [dict get $narrowest $layer]
      } else {
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
      }
      set limit [expr {[dict get $limits $layer] * $width * $grade_factor}]
      set where [format "%.2f um" $width]
    }
    set ratio [expr {$milliamps / $limit}]
    lappend lines [format "%s %-9s largest %8.1f uA, limit %8.1f uA at %s, ratio %.3f" $net_name $layer \
      [expr {$milliamps * 1e3}] [expr {$limit * 1e3}] $where $ratio]
    if {$ratio > 1.0} {
      lappend failures "$net_name $layer: ratio [format %.3f $ratio]"
    }
  }
}

set report [open $report_path w]
foreach line $lines {
  puts $line
  puts $report $line
}
foreach failure $failures {
  puts "FAIL $failure"
  puts $report "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $verdict
puts $report $verdict
close $report
if {[llength $failures]} {
  exit 1
}
