# Metal fill of the routed block, clear of the SRAMs and the die edge

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fill_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
fill_metal

# Fill shapes by layer
set counts [dict create]
set areas [dict create]
foreach name $fill_layers {
  dict set counts $name 0
  dict set areas $name 0.0
}
foreach fill [$block getFills] {
  set name [[$fill getTechLayer] getName]
  if {$name ni $fill_layers} {
    error "fill: fill shapes on $name"
  }
  set rect [$fill getRect]
  dict incr counts $name
  dict set areas $name [expr {[dict get $areas $name] + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}
foreach name $fill_layers {
  puts [format "fill: %-9s %8d shapes %12.0f um2" $name [dict get $counts $name] [dict get $areas $name]]
}

write_stage
