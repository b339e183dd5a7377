# Scan flip-flops in place of plain ones, shift enable on scan_en

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan insertion: no net scan_en"
}

# Each flop is rebuilt as its twin under the same name, since a master swap needs equal pins.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set scan_iterm [$scan_inst findITerm $pin]
    if {$scan_iterm eq "NULL"} {
      error "scan insertion: [$twin getName] has no pin $pin"
    }
    $scan_iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr counts "[$master getName] -> [$twin getName]"
  incr swapped
}

dict for {pair count} $counts {
  puts "scan insertion: $count $pair"
}
puts "scan insertion: $swapped flip-flops swapped"

# Plain flops left over have no twin and would break a chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    error "scan insertion: [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Supply pins of the new cells, where the grid came first
if {[$block findNet VDD] ne "NULL"} {
  global_connect
}

write_stage
