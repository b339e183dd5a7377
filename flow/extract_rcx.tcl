# Parasitics of a routed DEF at the slow and fast corners, for the layout stages and the views

# Technology and views, as the layout stages read them
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  if {[file exists $platform_lef/$master.lef]} {
    read_lef $platform_lef/$master.lef
  } else {
    read_lef $sram_dir/lef/$master.lef
  }
}
read_def $::env(RCX_DEF)

# Cut resistance
# The extractor takes each cut's resistance from the database layer, which reading the LEF leaves at
# zero, so the technology LEF's figures are set here.
set technology [open $platform_lef/sg13g2_tech.lef]
set layer ""
while {[gets $technology line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set db_layer [[ord::get_db_tech] findLayer $layer]
    if {[$db_layer getType] eq "CUT"} {
      $db_layer setResistance $ohms
    }
  }
}
close $technology

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(RCX_STEM)_nominal.spef

# Corners
# The rules hold one nominal model. The slow corner takes 12% more capacitance and the fast one 12%
# less, the max and min RC that the sign-off times with, written as the SPEF's capacitance unit.
foreach {corner unit} {slow 1.12 fast 0.88} {
  set nominal [open $::env(RCX_STEM)_nominal.spef]
  set scaled [open $::env(RCX_STEM)_$corner.spef w]
  set found 0
  while {[gets $nominal line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $unit PF"
      set found 1
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {!$found} {
    error "extract_rcx: no capacitance unit of 1 PF in $::env(RCX_STEM)_nominal.spef"
  }
}
file delete $::env(RCX_STEM)_nominal.spef
