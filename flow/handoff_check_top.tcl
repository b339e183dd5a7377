# Read-back of the abstract and one timing model in a small top beside the kit's own views

source [file join [file dirname [info script]] handoff_probe.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir [file dirname $::env(REPORT)]
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner
file mkdir $work_dir

set_thread_count $::env(THREADS)

# The kit's views with the block's
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $handoff_dir/dfe.lef
# The flow platform's cell views, which sign-off times with
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_${corner}_$sram_corner.lib
}
read_liberty $handoff_dir/dfe_${mode}_$corner.lib

set report [open $::env(REPORT) w]

# Top with one block, its ports named and sized as the block's signal pins
set block_master [[ord::get_db] findMaster dfe]
set widths {}
set directions {}
foreach mterm [$block_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit -1
  }
  dict set directions $base [string tolower [$mterm getIoType]]
  dict set widths $base [expr {max($bit, [dict exists $widths $base] ? [dict get $widths $base] : -1)}]
}
set lines {}
dict for {base width} $widths {
  set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
  lappend lines "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
set top_file [open $work_dir/top_${mode}_$corner.v w]
puts $top_file "module handoff_top ([join [dict keys $widths] {, }]);"
puts $top_file [join $lines \n]
puts $top_file "  dfe u_dfe ([join $connections {, }]);"
puts $top_file "endmodule"
close $top_file
read_verilog $work_dir/top_${mode}_$corner.v
link_design handoff_top

# The model's pins against the abstract's
set lef_pins {}
foreach mterm [$block_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
# A timer may list a bus beside its bits: the bus is left out
set model_pins [lsort [lmap pin [get_lib_pins dfe_${mode}_$corner/dfe/*] { get_name $pin }]]
set model_pins [lmap name $model_pins {
  if {[lsearch -glob $model_pins "$name\\\[*"] >= 0} continue
  set name
}]
puts $report "pins lef [llength $lef_pins] model [llength $model_pins]"
foreach name $lef_pins {
  if {$name ni $model_pins} {
    puts $report "pin missing from model $name"
  }
}
foreach name $model_pins {
  if {$name ni $lef_pins} {
    puts $report "pin missing from abstract $name"
  }
}

if {$::env(ROUTE)} {
  # Floorplan with the block 150 um inside the die
  set margin 150.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block_width [expr {[$block_master getWidth] / double($dbu)}]
  set block_height [expr {[$block_master getHeight] / double($dbu)}]
  set die_width [expr {$block_width + 2 * $margin}]
  set die_height [expr {$block_height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site CoreSite
  make_tracks
  place_inst -name u_dfe -location [list $margin $margin] -status FIRM
  set inst [[ord::get_db_block] findInst u_dfe]
  puts $report "placed u_dfe [$inst getPlacementStatus] at [lmap value [$inst getLocation] { expr {$value / double($dbu)} }]"

  # Chip grid: TopMetal2 straps across the block's TopMetal1 supply pins
  add_global_connection -net VDD -inst_pattern {^u_dfe$} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {^u_dfe$} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name chip -starts_with POWER
  add_pdn_stripe -grid chip -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -starts_with POWER
  define_pdn_grid -macro -name block -instances {^u_dfe$}
  add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
  pdngen
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          incr vias
        }
      }
    }
    puts $report "supply vias $net_name $vias"
  }

  # Signal pins from the die's edge
  place_pins -hor_layers Metal3 -ver_layers Metal4
  set_routing_layers -signal Metal2-Metal5
  global_route
  detailed_route -output_drc $work_dir/route_drc.rpt
  set routed 0
  set signal_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts $report "routed nets $routed of $signal_nets"
  set violations 0
  if {[file exists $work_dir/route_drc.rpt]} {
    set drc [open $work_dir/route_drc.rpt]
    while {[gets $drc line] >= 0} {
      if {[string match "*violation type*" $line]} {
        incr violations
      }
    }
    close $drc
  }
  puts $report "router violations $violations"
}
close $report

# Timing through the model
set probe $work_dir/probe_model_${mode}_$corner.sdc
write_probe_sdc $handoff_dir/dfe_$mode.sdc $probe
read_sdc $probe
report_port_figures $work_dir/probe_model_${mode}_$corner.txt
set_probe_edges
report_port_figures $work_dir/probe_model_${mode}_${corner}_edges.txt
