# Timing model of the routed block at one corner in one mode

# Only one corner is loaded. With both, the fast model takes the slow corner's clock-to-output, which
# hides hold misses at the chip.
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
if {![dict exists $corner_names $corner]} {
  error "no corner $corner: slow or fast"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner

set_thread_count $::env(THREADS)

# Libraries
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The flow platform's cell views, which sign-off times with
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_${corner}_$sram_corner.lib
}

# Routed design and its parasitics
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# Constraints without the input drivers
# The model writer would count a driving cell into every arc, the clock ports' included, and the chip brings its
# own drivers.
set source_file [open $::env(SDC_FILE)]
set text [read $source_file]
close $source_file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
file mkdir [file dirname $::env(VIEWS_SDC)]
set views_file [open $::env(VIEWS_SDC) w]
puts $views_file [join $kept \n]
close $views_file

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name dfe_${mode}_$corner -cell_name dfe $::env(STAGE_OUTPUT)

# Insertion of each tree, as the model's clock tree paths carry it
# The model writer takes the derates out of those paths, and the clock ports have no driver here, so the figures
# below are also without derates and at an ideal edge on the pin: the earliest and latest register or SRAM clock
# pin, as in the model, and the mean over the registers that the port budgets count from.
unset_timing_derate
foreach clock {clk aclk} {
  sta::with_output_to_variable text [list report_clock_latency -clock $clock -digits 4]
  if {![regexp {rise -> rise\s+min\s+max\s+\S+\s+\S+ source latency\s+(\S+)\s+network latency (\S+)\s+(\S+) network latency (\S+)} \
          $text -> minimum earliest maximum latest]} {
    error "no rising-edge latency of $clock in:\n$text"
  }
  puts [format "insertion %s minimum %.4f mean %.4f maximum %.4f" $clock $minimum [mean_clock_arrival $clock] $maximum]
  puts "insertion $clock earliest $earliest latest $latest"
}
