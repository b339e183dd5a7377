# Read-back of the delivered netlist and SPEF at one corner, under one set of constraints

source [file join [file dirname [info script]] handoff_probe.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner

set_thread_count $::env(THREADS)

# The kit's views
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
# The flow platform's cell views, which sign-off times with
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_${corner}_$sram_corner.lib
}

# Netlist and parasitics
read_verilog $handoff_dir/dfe.v
link_design dfe
read_spef $handoff_dir/dfe_$corner.spef
report_parasitic_annotation

# Constraints: the delivered ones, those the models were written with, or the probe made from the delivered ones
file mkdir [file dirname $::env(REPORT)]
set ::clock_tree_built 1
if {$::env(PROBE)} {
  set probe [file rootname $::env(REPORT)].sdc
  write_probe_sdc $::env(SDC_FILE) $probe
  read_sdc $probe
  report_port_figures $::env(REPORT)
  set_probe_edges
  report_port_figures [file rootname $::env(REPORT)]_edges.txt
} else {
  read_sdc $::env(SDC_FILE)
  set output [open $::env(REPORT) w]
  puts $output [format "setup %.4f" [worst_slack -max]]
  puts $output [format "hold %.4f" [worst_slack -min]]
  puts $output [format "setup_tns %.4f" [total_negative_slack -max]]
  puts $output [format "hold_tns %.4f" [total_negative_slack -min]]
  close $output
  report_checks -path_delay max -format full_clock_expanded -digits 3
  report_checks -path_delay min -format full_clock_expanded -digits 3
}
