# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 straps over the SRAMs

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Macros by orientation
# Upright macros keep their Metal4 supply pins vertical and are crossed by Metal5.
# Turned ones have them horizontal, parallel to Metal5, and take vias from TopMetal1.
set upright {}
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned $inst
  } else {
    lappend upright $inst
  }
}

# TopMetal1 straps
# A VDD strap is centred on the band that the periphery VDD! stubs of the turned macros share,
# so that every turned macro's periphery supply is reached; the array pins are longer.
set top_pitch 75.6
set top_width 5.0
set stub_left -1e12
set stub_right 1e12
foreach inst $turned {
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm VDD!] getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [$shape getBox]
      $transform apply $box
      set stub_left [expr {max($stub_left, [$box xMin])}]
      set stub_right [expr {min($stub_right, [$box xMax])}]
    }
  }
}
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
if {[llength $turned] > 0} {
  if {$stub_right - $stub_left < $top_width} {
    error "power grid: the turned macros share no VDD! band"
  }
  set stub_centre [expr {($stub_left + $stub_right) / 2.0 / $dbu}]
  set top_offset [expr {round(fmod($stub_centre - $top_width / 2.0 - $core_left, $top_pitch) / 0.01) * 0.01}]
} else {
  set top_offset [expr {$top_pitch / 4}]
}
puts [format "power grid: TopMetal1 VDD straps from %.2f um at a pitch of %.1f um" [expr {$core_left + $top_offset}] $top_pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
  -spacing [expr {$top_pitch / 2 - $top_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the TopMetal1 straps
# Each strap lies on a rail of its own net, so that the rails' via stacks to TopMetal1 land
# clear of the other net's straps. They form a grid of their own: in the rails' grid each
# rail is expected to reach Metal5, and the rails between the straps fail as open channels.
set row_height 3.78
set metal5_pitch $top_pitch
set metal5_width 2.0
set first_row [lindex [$block getRows] 0]
set first_row_y [expr {double([[$first_row getBBox] yMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
if {[$first_row getOrient] in {R0 MY}} {
  set vdd_rail [expr {$first_row_y + $row_height}]
} else {
  set vdd_rail $first_row_y
}
set metal5_offset [expr {fmod($vdd_rail - $core_bottom, 2 * $row_height)}]
define_pdn_grid -name core_metal5 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_metal5 -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing [expr {9 * $row_height - $metal5_width}] -starts_with POWER
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}
puts [format "power grid: Metal5 VDD straps from %.2f um at a pitch of %.1f um" [expr {$core_bottom + $metal5_offset}] $metal5_pitch]

# Upright macros: Metal5 straps across the Metal4 pins
# A 20 um pitch puts two straps of each net over the 47 um periphery band of the 256x32.
if {[llength $upright] > 0} {
  define_pdn_grid -macro -name sram_upright -grid_over_boundary -starts_with POWER \
    -cells {^RM_IHPSG13_} -orient {R0 R180 MX MY}
  add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -starts_with POWER
  add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
}

# Turned macros: stacks from the TopMetal1 straps down to the Metal4 pins
if {[llength $turned] > 0} {
  define_pdn_grid -macro -name sram_turned -grid_over_boundary -starts_with POWER \
    -cells {^RM_IHPSG13_} -orient {R90 R270 MXR90 MYR90}
  add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
}

pdngen

# Where a Metal5 strap ends on a TopMetal1 strap above a rail of its net, the strap's TopVia1 array
# and the rail stack's smaller one overlap with cuts out of line, which the router reads as shorts.
# The strap's array alone joins both, so the one inside it goes.
set overlapped 0
foreach net_name {VDD VSS} {
  set corners [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via5_6_* [[$box getBlockVia] getName]]} {
        dict lappend corners "[$box xMin] [$box yMin]" $box
      }
    }
  }
  dict for {corner boxes} $corners {
    if {[llength $boxes] < 2} {
      continue
    }
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap box $boxes {
      list $box [expr {[$box getDX] * [$box getDY]}]
    }]] 0 0]
    foreach box $boxes {
      if {$box ne $largest && [$box xMax] <= [$largest xMax] && [$box yMax] <= [$largest yMax]} {
        odb::dbSBox_destroy $box
        incr overlapped
      }
    }
  }
}
puts "power grid: $overlapped TopVia1 arrays inside a strap's array removed"

# Every macro supply pin on the grid
foreach inst [concat $upright $turned] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "power grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_stage
