# Technology, libraries and layer settings for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Timing views
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Design, from the synthesized netlist or the last stage's database
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  # The sign-off reads the flow platform's views of the kit, whose via rules differ from the kit's
  # own technology LEF, so the layout is built on those views, and on the kit's where it has none.
  set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    if {[file exists $platform_lef/$master.lef]} {
      read_lef $platform_lef/$master.lef
    } else {
      read_lef $sram_dir/lef/$master.lef
    }
  }
  read_verilog $::env(STAGE_INPUT)
  link_design dfe
}

# Wire resistance and capacitance
# The kit's fitted values; Metal1 capacitance is near zero in the fit, so it is kept positive.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
set_layer_rc -via Via1 -resistance 2.0e-03
set_layer_rc -via Via2 -resistance 2.0e-03
set_layer_rc -via Via3 -resistance 2.0e-03
set_layer_rc -via Via4 -resistance 2.0e-03
set_layer_rc -via TopVia1 -resistance 0.4e-03
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# Routing layers, once the floorplan has tracks
proc set_layers {} {
  set_routing_layers -signal Metal1-Metal5
}

# Layer range of single nets
# The router's own clock range covers only the clock nets that reach no register, and a clock
# gate counts as one. A layout tool that keeps single nets to a range overrides this in the hook
# file of its settings.
proc keep_net_layers {nets layers} {
  set_routing_layers -signal Metal1-Metal5 -clock $layers
}
# Options of detailed routing that route the given nets ahead of the rest, where the router has them
proc first_net_args {nets} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_layers
}

# Cells kept out of repair
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Tracks on the cells' pin grid
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Timing constraints, which source the grade
proc read_timing_setup {} {
  read_sdc $::env(SDC_FILE)
}

# Test ports
# Both modes hold scan_en and scan_mode by case analysis, which leaves their nets out of port
# buffering and design-rule repair. The repairs free them, and read_timing_setup holds them again.
proc free_test_ports {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Scan twin of a flip-flop master, or an empty string
proc scan_twin {master} {
  if {![regsub {^sg13g2_(df\w+)$} [$master getName] {sg13g2_s\1} twin_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || $twin eq ""} {
    return ""
  }
  if {[$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin_name] eq ""} {
    return ""
  }
  return $twin
}

proc write_stage {} {
  write_db $::env(STAGE_OUTPUT)
}
