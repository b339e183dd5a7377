# Floorplan: outline, macros, keep-outs, rows and pins

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Cell and macro area
# Flip-flops are counted as their scan twins, so the outline already holds the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The core holds the scan netlist with 4% more cell area for the repair buffers of placement. The memory self-test
# added about 0.045 mm2 of cells, so 62% would take the die over its 4.8 mm2. 62.5% kept it within until the
# registers of Release 1.5 added 0.004 mm2, and 62.6% keeps it within now.
set target_utilization 0.626
set repair_allowance 1.04
set aspect_ratio 1.6
set site_width 0.48
set row_height 3.78
# x margin on the site grid, y margin on the row grid, both on the tracks
set core_margin_x 10.08
set core_margin_y 11.34
set core_area [expr {($cell_area * $repair_allowance + $macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_cell_tracks
set_layers

# Macros by name and master
# Each wrapper is matched under the plan's instance name or the one that the RTL gives it
set macro_plan {
  C0 RM_IHPSG13_1P_512x64_c2_bm_bist u_estimator {u_c0|u_capture_0}
  C1 RM_IHPSG13_1P_512x64_c2_bm_bist u_estimator {u_c1|u_capture_1}
  E0 RM_IHPSG13_1P_512x64_c2_bm_bist u_estimator {u_e0|u_estimate_0}
  E1 RM_IHPSG13_1P_512x64_c2_bm_bist u_estimator {u_e1|u_estimate_1}
  D0 RM_IHPSG13_2P_256x32_c2_bm_bist u_delay {u_d0}
  D1 RM_IHPSG13_2P_256x32_c2_bm_bist u_delay {u_d1}
  H0 RM_IHPSG13_2P_512x16_c2_bm_bist u_history {u_h0|g_macro\W+0\W+u_sram}
  H1 RM_IHPSG13_2P_512x16_c2_bm_bist u_history {u_h1|g_macro\W+1\W+u_sram}
  H2 RM_IHPSG13_2P_512x16_c2_bm_bist u_history {u_h2|g_macro\W+2\W+u_sram}
  H3 RM_IHPSG13_2P_512x16_c2_bm_bist u_history {u_h3|g_macro\W+3\W+u_sram}
}
set block_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_insts $inst
  }
}
foreach {label master unit wrapper} $macro_plan {
  set found {}
  foreach inst $block_insts {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master
        && [regexp "^\\\\?${unit}\\W(.*\\W)?(${wrapper})\\W+u_macro\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master for $unit/$wrapper"
  }
  set macro($label) [lindex $found 0]
}
if {[llength $block_insts] != [array size macro]} {
  error "floorplan: [llength $block_insts] macros in the netlist, [array size macro] in the plan"
}

# Macro positions
# The plan's gaps along the south and north edges, at its 2,805 x 1,753 um core, are scaled
# so that their sum fits the real core. Macro sizes and the 40 um gaps between macros stay.
set plan_core_width 2805.0
set plan_core_height 1753.0
set halo 40.0
# Rows keep 5 um from a macro's pin side: at 2 um the cells' n-wells came closer to C0 and C1's than rule NW.b1 allows
set pin_gap 5.0
set history_channel 140.0
proc macro_size {label} {
  set master [$::macro($label) getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [macro_size C0] c_length c_depth
lassign [macro_size D0] d_width d_height
lassign [macro_size E0] e_width e_height
lassign [macro_size H0] h_width h_height

set south_fixed [expr {$c_depth + 2 * $d_width + $halo + 2 * $h_width + $halo}]
set south_slack [expr {$core_width - $south_fixed}]
set plan_slack [expr {$plan_core_width - $south_fixed}]
set scale [expr {$south_slack / $plan_slack}]
set west_gap [expr {(260.0 - $c_depth) * $scale}]
set middle_gap [expr {(1780.0 - 260.0 - 2 * $d_width - $halo) * $scale}]
# Neighbouring macros share one halo, as D0 and D1 do
if {$west_gap < 50.0 || $middle_gap < $halo} {
  error "floorplan: core too narrow for the macro plan (gaps [format %.1f $west_gap], [format %.1f $middle_gap] um)"
}
set d_x [expr {$c_depth + $west_gap}]
set h_x [expr {$d_x + 2 * $d_width + $halo + $middle_gap}]
set h_upper_y [expr {$h_height + $history_channel}]
set c_gap [expr {$core_height - 2 * $c_length}]
if {$c_gap < 80.0 || $d_x + 2 * $e_width + $halo > $h_x + 2 * $h_width} {
  error "floorplan: core too low for the macro plan"
}

# label x y orientation, in um from the core's lower-left corner
# C0 and C1 turn so that their pins face east; the others flip where their pins face north.
set placements [list \
  C0 0 0 R90 \
  C1 0 [expr {$core_height - $c_length}] R90 \
  E0 $d_x [expr {$core_height - $e_height}] R0 \
  E1 [expr {$d_x + $e_width + $halo}] [expr {$core_height - $e_height}] R0 \
  D0 $d_x 0 MX \
  D1 [expr {$d_x + $d_width + $halo}] 0 MX \
  H0 $h_x 0 MX \
  H1 [expr {$h_x + $h_width + $halo}] 0 MX \
  H2 $h_x $h_upper_y R0 \
  H3 [expr {$h_x + $h_width + $halo}] $h_upper_y R0]

foreach {label x y orientation} $placements {
  set x [expr {$core_margin_x + [snap_down $x $site_width]}]
  set y [expr {$core_margin_y + [snap_down $y 0.42]}]
  place_macro -macro_name [$macro($label) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($label) setPlacementStatus FIRM
}

# Side of each macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set xl 1e12
  set yl 1e12
  set xh -1e12
  set yh -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set xl [expr {min($xl, [$pin xMin])}]
    set yl [expr {min($yl, [$pin yMin])}]
    set xh [expr {max($xh, [$pin xMax])}]
    set yh [expr {max($yh, [$pin yMax])}]
  }
  set distances [list \
    south [expr {$yl - [$box yMin]}] \
    north [expr {[$box yMax] - $yh}] \
    west [expr {$xl - [$box xMin]}] \
    east [expr {[$box xMax] - $xh}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

# Keep-outs: the halo on sides without pins, a narrow gap on the pin side
set core [$block getCoreArea]
set keepouts {}
foreach label [lsort [array names macro]] {
  set box [$macro($label) getBBox]
  set side [pin_side $macro($label)]
  set margin [dict create south $halo north $halo west $halo east $halo]
  dict set margin $side $pin_gap
  # D0 and E0 face the pins of C0 and C1 across a narrow gap, whose rows hold the read registers
  if {$label in {D0 E0}} {
    dict set margin west 10.0
  }
  set xl [expr {max([$core xMin], [$box xMin] - [to_dbu [dict get $margin west]])}]
  set yl [expr {max([$core yMin], [$box yMin] - [to_dbu [dict get $margin south]])}]
  set xh [expr {min([$core xMax], [$box xMax] + [to_dbu [dict get $margin east]])}]
  set yh [expr {min([$core yMax], [$box yMax] + [to_dbu [dict get $margin north]])}]
  lappend keepouts [list $xl $yl $xh $yh]
  odb::dbBlockage_create $block $xl $yl $xh $yh
  puts "floorplan: $label [$macro($label) getName] [$macro($label) getOrient] pins $side"
}

# Rows cut around the keep-outs
set site_dbu [to_dbu $site_width]
set min_row_sites 42
set row_index 0
foreach row [$block getRows] {
  set site [$row getSite]
  set orient [$row getOrient]
  set row_box [$row getBBox]
  set row_yl [$row_box yMin]
  set row_yh [$row_box yMax]
  set pieces [list [list [$row_box xMin] [$row_box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kxl kyl kxh kyh
    if {$kyl >= $row_yh || $kyh <= $row_yl} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece pxl pxh
      if {$kxh <= $pxl || $kxl >= $pxh} {
        lappend kept $piece
        continue
      }
      if {$kxl > $pxl} {
        lappend kept [list $pxl [expr {$pxl + ($kxl - $pxl) / $site_dbu * $site_dbu}]]
      }
      if {$kxh < $pxh} {
        lappend kept [list [expr {$pxh - ($pxh - $kxh) / $site_dbu * $site_dbu}] $pxh]
      }
    }
    set pieces $kept
  }
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece pxl pxh
    set sites [expr {($pxh - $pxl) / $site_dbu}]
    if {$sites < $min_row_sites} {
      continue
    }
    odb::dbRow_create $block ROW_$row_index $site $pxl $row_yl $orient HORIZONTAL $sites $site_dbu
    incr row_index
  }
}

# Pins
# Edge signals sit on Metal3 (west and east) and Metal4 (north and south), on the cells' tracks.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
proc place_edge_pins {names edge start step} {
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer Metal3 -location [list 0 [snap $position 0.42]] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer Metal3 -location [list $::die_width [snap $position 0.42]] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer Metal4 -location [list [snap $position 0.48] $::die_height] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer Metal4 -location [list [snap $position 0.48] 0] -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# west: scan inputs and the sample stream, in the gap between C0 and C1
set west_names [concat [ports_matching {scan_in*}] [ports_matching {s_axis_*}]]
set pin_step 2.52
set west_start [expr {$core_margin_y + $c_length + ($c_gap - [llength $west_names] * $pin_step) / 2}]
place_edge_pins $west_names west $west_start $pin_step

# east: symbols at mid-height, each scan output level with its chain's band
set east_names [ports_matching {m_axis_*}]
set east_start [expr {$core_margin_y + ($core_height - [llength $east_names] * $pin_step) / 2}]
place_edge_pins $east_names east $east_start $pin_step
set chain_count [llength [ports_matching {scan_out*}]]
set band [expr {$core_height / $chain_count}]
foreach name [ports_matching {scan_out*}] {
  regexp {(\d+)} $name -> index
  place_edge_pins [list $name] east [expr {$core_margin_y + ($index + 0.5) * $band}] 0
}
# The self-test's results just above the last scan output
set last_scan_out [expr {$core_margin_y + ($chain_count - 0.5) * $band}]
place_edge_pins [ports_matching {mbist_done mbist_fail}] east [expr {$last_scan_out + 2 * $pin_step}] $pin_step

# north: AXI4-Lite at x 1,900 to 2,200 of the plan's core, clocks and resets east of it
set axil_names [ports_matching {s_axil_*}]
# On a narrower core the span starts 20 um east of E1 and keeps its scaled width
set e_right [expr {$core_margin_x + $d_x + 2 * $e_width + $halo}]
set axil_span [expr {300.0 / $plan_core_width * $core_width}]
set axil_left [expr {max($core_margin_x + 1900.0 / $plan_core_width * $core_width, $e_right + 20.0)}]
set axil_right [expr {$axil_left + $axil_span}]
set axil_step [snap_down [expr {($axil_right - $axil_left) / [llength $axil_names]}] 0.48]
if {$axil_right + 40.0 > $core_margin_x + $core_width || $axil_step < 1.44} {
  error "floorplan: AXI4-Lite pins do not fit beside E1"
}
place_edge_pins $axil_names north $axil_left $axil_step
set clock_names {clk aclk rst_n aresetn}
place_edge_pins $clock_names north [expr {$axil_left + [llength $axil_names] * $axil_step + 10.0}] 4.8

# south: scan controls east of the history macros
set south_names [ports_matching {scan_en scan_mode}]
set south_start [expr {$core_margin_x + ($h_x + 2 * $h_width + $halo + $halo + $core_width) / 2}]
place_edge_pins $south_names south $south_start 4.8
place_edge_pins [ports_matching {mbist_start}] south [expr {$south_start + 2 * 4.8}] 0

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_stage
