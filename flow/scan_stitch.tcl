# Scan chains stitched by location, lockup latches, scan_en buffer tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 10
set column_width 20.0
set max_fanout 8
set sync_first_stage {*first_stage*}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set leaf_buffer [$db findMaster sg13g2_buf_2]
set trunk_buffer [$db findMaster sg13g2_buf_4]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "scan stitch: net $name exists"
  }
  return $net
}

proc new_inst {master name location} {
  set inst [odb::dbInst_create $::block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Port of the clock that reaches a register pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next ""
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      if {[[$pin getMTerm] getName] in {CLK A}} {
        set next [$pin getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan stitch: no clock port behind [[$iterm getInst] getName]"
}

# A flop whose reset pin comes from a reset, not from a tie cell, and that is no synchronizer's first stage.
# Repair after global placement may buffer the tie net of the flops without a reset; in Release 1.5 it took 33
# buffers and inverters, so the search goes much deeper, and a flop whose source it cannot find does not end a chain.
proc ends_chain {inst} {
  if {[string match $::sync_first_stage [$inst getName]]} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set net [$reset getNet]
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flops and their clocks
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  lassign [centre $inst] x y
  lappend flops [list $inst $domain $x $y]
  dict incr domains $domain
}
set flop_count [llength $flops]
dict for {domain count} $domains {
  puts "scan stitch: $count flops on $domain"
}

# Chains as bands of equal count from south to north
set flops [lsort -integer -index 3 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set column [expr {round($column_width * $dbu)}]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Serpentine from west to east, one clock after the other
  set order {}
  foreach domain [lsort [dict keys $domains]] {
    set columns [dict create]
    foreach flop $band {
      if {[lindex $flop 1] eq $domain} {
        dict lappend columns [expr {[lindex $flop 2] / $column}] $flop
      }
    }
    foreach index [lsort -integer [dict keys $columns]] {
      if {$index % 2 == 0} {
        lappend order {*}[lsort -integer -increasing -index 3 [dict get $columns $index]]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 3 [dict get $columns $index]]
      }
    }
  }

  # A chain ends on a flop that a reset clears and that is no synchronizer's first stage. The last flop
  # drives its scan output in functional mode too, and one without a reset left the port unknown after
  # rst_n in the four-state reset run.
  if {![ends_chain [lindex $order end 0]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      if {[lindex $flop 1] eq [lindex $order end 1] && [ends_chain [lindex $flop 0]]} {
        set order [concat [lreplace $order $index $index] [list $flop]]
        break
      }
    }
    if {![ends_chain [lindex $order end 0]]} {
      error "scan stitch: chain $chain has no flop with a reset to end on"
    }
  }

  # Wiring from scan_in to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [new_net "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous_flop ""
  set step 0
  foreach flop $order {
    lassign $flop inst domain
    if {$previous_flop ne "" && [lindex $previous_flop 1] ne $domain} {
      # Lockup latch, open while the launching clock is low, so the next domain samples stable data
      set location [centre [lindex $previous_flop 0]]
      set latch [new_inst $lockup_master "scan_lockup_${chain}_$step" $location]
      set tie [new_inst $tie_master "scan_lockup_tie_${chain}_$step" $location]
      set tie_net [new_net "scan_lockup_tie_${chain}_${step}_net"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [new_net "scan_lockup_${chain}_${step}_net"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_chain_${chain}_$step"]
      $output connect $previous
    }
    set previous_flop $flop
    incr step
  }

  # The port leaves its placeholder driver for the chain's last flop
  set placeholder [$scan_out getNet]
  if {$placeholder ne "NULL"} {
    $scan_out disconnect
    if {[llength [$placeholder getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$placeholder getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $placeholder
        foreach driver $drivers {
          set used 0
          foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
  }
  $scan_out connect $previous
  puts "scan stitch: chain $chain has $length flops, ends on [[lindex $order end 0] getName]"
}
puts "scan stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"

# Scan enable tree
set scan_enable [$block findNet scan_en]
lassign [flatten_net $scan_enable scan_en] removed
puts "scan stitch: $removed buffers and inverters taken off scan_en"
lassign [build_buffer_tree $scan_enable scan_en $leaf_buffer $trunk_buffer $max_fanout] buffers levels
puts "scan stitch: scan_en tree of $buffers buffers in $levels levels"

global_connect

write_stage
