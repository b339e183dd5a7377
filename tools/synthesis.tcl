# Synthesis of dfe at the slow corner

set build $::env(DESIGN_BUILD)
set clusters $::env(CLUSTERS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Libraries, slow corner first
set standard_library $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $standard_library
foreach macro $srams {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Cells the kit marks dont_use
set barred {}
set library [open $standard_library]
while {[gets $library line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {[regexp {^\s*dont_use\s*:\s*true} $line]} {
    lappend barred $cell
  }
}
close $library
set_dont_use $barred

# Wires from the technology, not the wire-load model
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $srams {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top dfe -parameter CLUSTERS=$clusters {*}$::env(RTL_FILES)
link_design

# Instantiated clock gates stay, also those held open
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $build/synth_stages

report_results > $build/synth_results.txt
report_cell_usage -flat > $build/synth_cells.txt
report_checks -path_count 20 > $build/synth_paths.txt
write_netlist $build/synth.v
