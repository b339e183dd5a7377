# Picture of the ECO's cells in the routed layout, from its DEF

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

# The new cells and the changed registers, highlighted, in a window around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach pattern $::env(IMAGE_CELLS) {
  select -type Inst -name $pattern -highlight 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
}
if {[llength $boxes] == 0} {
  error "eco_image: no cell matches $::env(IMAGE_CELLS)"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]
puts "eco_image: window $area um"

set options {}
foreach {control visible} {
  "Nets/Signal" false
  "Nets/Clock" false
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
} {
  lappend options -display_option [list $control $visible]
}
save_image -area $area -width 1200 {*}$options $::env(IMAGE_PNG)
