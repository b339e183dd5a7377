# Picture of a placed layout, from its DEF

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
read_def $::env(IMAGE_DEF)

# Cells and macros, without wires
set options {}
foreach {control visible} {
  "Nets/Signal" false
  "Nets/Clock" false
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Blockages/Placement" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 1600 {*}$options $::env(IMAGE_PNG)
