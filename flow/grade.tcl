# Long-life grade, sourced at the end of each mode's constraints

# Aging on top of on-chip variation
set ocv_late 1.05
set slow_aging 1.06
set hold_aging 1.04

# The flow reads these constraints once for each corner and names it. A session with one corner's
# libraries, as at sign-off, is known by them.
if {[info exists ::timing_corner]} {
  set grade_corner $::timing_corner
} elseif {[lsearch -glob [lmap library [get_libs *] { get_name $library }] *slow*] >= 0} {
  set grade_corner slow
} else {
  set grade_corner fast
}
if {$grade_corner eq "slow"} {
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

  # Trunk nets by their place in the trees, whatever the router takes them for
  set trunks [clock_trunk_nets]
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net $net
  }
  keep_net_layers $trunks Metal4-Metal5
  return [llength $trunks]
}

# Nets of the clock trees from the clock ports through buffers, inverters and clock gates whose
# every load is another such cell: the nets above the leaf buffers
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    set passed 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr loads
      set next [tree_cell_output $iterm]
      if {$next ne "NULL" && $next ne ""} {
        incr passed
        lappend pending $next
      }
    }
    if {$loads > 0 && $passed == $loads} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# The net that a buffer, an inverter or a clock gate drives from this input, or an empty string
proc tree_cell_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  set pin [[$iterm getMTerm] getName]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [[$inst findITerm [lindex $outputs 0]] getNet]
  }
  if {"GCLK" in $outputs && $pin eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}
