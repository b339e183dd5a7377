# Long-life grade, sourced at the end of each mode's constraints

# Aging on top of on-chip variation
set ocv_late 1.05
set slow_aging 1.06
set hold_aging 1.04

set corners [lmap library [get_libs *] { get_name $library }]
if {[lsearch -glob $corners *slow*] >= 0} {
  # Derates are per mode, so a session that holds the fast corner beside the slow one takes the larger slow
  # figure on its clock cells too. That only tightens hold at the fast corner.
  set_timing_derate -late -cell_delay [expr {$ocv_late * $slow_aging}]
} else {
  set_timing_derate -late -clock -cell_delay [expr {$ocv_late * $hold_aging}]
}

# Transition and fanout
set_max_transition 0.8 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]
set_max_fanout 16 [current_design]

# Clock trunk rule, applied by the clock-tree stage once the tree exists
proc apply_clock_trunk_rule {} {
  # widths and spacings from the kit's own technology
  set trunk_layers {Metal4 Metal5}
  set technology [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer ""
  set trunk_width {}
  set trunk_spacing {}
  while {[gets $technology line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ni $trunk_layers} {
      continue
    } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
      dict set trunk_width $layer [expr {2 * $value}]
    } elseif {[regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> value]
              || [regexp {^\s*WIDTH\s+0(?:\.0*)?\s+([0-9.]+)} $line -> value]} {
      if {![dict exists $trunk_spacing $layer]} {
        dict set trunk_spacing $layer [expr {2 * $value}]
      }
    }
  }
  close $technology
  foreach layer $trunk_layers {
    if {![dict exists $trunk_width $layer] || ![dict exists $trunk_spacing $layer]} {
      error "the kit's technology LEF gives no width or spacing for $layer"
    }
  }

  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
      -width [concat {*}[lmap layer $trunk_layers { list $layer [dict get $trunk_width $layer] }]] \
      -spacing [concat {*}[lmap layer $trunk_layers { list $layer [dict get $trunk_spacing $layer] }]]
  }

  # Trunk nets: clock nets that reach no clock pin of a register or macro
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $leaves [$net getName]] || [$net getITermCount] == 0} continue
    lappend trunks [$net getName]
  }
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net $net
  }

  # The router keeps every clock net that reaches no register or macro on these layers
  set_routing_layers -clock Metal4-Metal5
}
