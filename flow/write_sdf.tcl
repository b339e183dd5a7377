# Delays of the routed design at one corner for the timed netlist simulation

# One corner a session: only the corner's own libraries are read, where common.tcl would define both.
set corner $::env(CORNER)
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
if {![dict exists $corner_names $corner]} {
  error "no corner $corner: slow or fast"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner

set_thread_count $::env(THREADS)

# Libraries: the flow platform's cell views, which sign-off times with, and the kit's SRAM views
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_${corner}_$sram_corner.lib
}

# Routed design and its extracted wires
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdf -divider / -digits 4 -compute_unused_arcs $::env(STAGE_OUTPUT)
puts "SDF written: $::env(STAGE_OUTPUT) at the $corner corner"
