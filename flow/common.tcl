# Technology, libraries and layer settings for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Timing views
# Sign-off times each corner in a session of its own. Here each corner is a timer mode of its own name,
# with its own copy of the constraints, so that the grade gives it its own derates, and a scene that takes
# only its own libraries. The cells' Liberty is the flow platform's, which sign-off reads. The kit's own is
# a later revision whose delays differ by up to 25 ps on a path.
set corner_libraries {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
set timing_corners [dict keys $corner_libraries]
dict for {corner names} $corner_libraries {
  lassign $names cell_corner sram_corner
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib]
  foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_${corner}_$sram_corner.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
  set_mode $corner
  define_scene $corner -mode $corner -liberty $libraries
}
set_mode slow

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
# The kit's fitted values; Metal1 capacitance is near zero in the fit, so it is kept positive. Cuts
# are as the technology LEF gives them, which the extraction takes too.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
foreach cut {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $cut -resistance 20.0e-03
}
set_layer_rc -via TopVia1 -resistance 4.0e-03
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
# Parasitics of the routed design at both corners, which the timer then reads
# OpenRCX extracts them in a session of its own from a DEF (extract_rcx.tcl), since the layout tool's
# own extraction read up to 10% less capacitance on long wires than the sign-off's.
proc extract_corners {stem} {
  write_def $stem.def
  exec env RCX_DEF=$stem.def RCX_STEM=$stem openroad -no_splash -exit $::flow_dir/extract_rcx.tcl >@ stdout 2>@ stderr
  file delete $stem.def
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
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

# Timing constraints, which source the grade, once for each corner
# The fast corner is read first. Port budgets count from the register nearest the mean clock arrival in
# every scene that has clocks by then, so the slow corner's copy, which the hand-off writes, takes both.
proc read_timing_setup {} {
  foreach corner [lreverse $::timing_corners] {
    set ::timing_corner $corner
    read_sdc -mode $corner $::env(SDC_FILE)
  }
  unset ::timing_corner
}

# Test ports
# Both modes hold scan_en and scan_mode by case analysis, which leaves their nets out of port
# buffering and design-rule repair. The repairs free them, and read_timing_setup holds them again.
proc free_test_ports {} {
  foreach corner $::timing_corners {
    set_mode $corner
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode [lindex $::timing_corners 0]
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
