# Buffer trees and tie cells placed by the loads' locations

# Loads ({iterm x y}) split by location into groups of at most limit
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_new_inst {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "fanout trees: instance $name exists"
  }
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc create_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "fanout trees: net $name exists"
  }
  return $net
}

proc group_centre {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
  return [list $x $y]
}

# Loads behind the buffers and inverters of a net, each with its parity, and those buffers and
# inverters. A net that reaches a port is reported as such, so that its caller can leave it alone.
proc net_tree {net} {
  set pending [list [list $net 0]]
  set loads {}
  set cells {}
  set reaches_port 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    if {[llength [$current getBTerms]] > 0} {
      set reaches_port 1
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $parity]
        lappend cells $inst
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        lappend cells $inst
      } else {
        lappend loads [list $iterm $parity]
      }
    }
  }
  return [list $loads $cells $reaches_port]
}

proc remove_cells {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set branch [$iterm getNet]
      if {[$iterm isOutputSignal] && $branch ne "NULL"} {
        odb::dbNet_destroy $branch
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Buffers and inverters that earlier repair put on a net are taken out, so that its tree can be
# built whole. Loads that took the inverted signal keep one inverter of their own, beside the
# driver. Returns the nets that now carry the loads.
proc flatten_net {net prefix} {
  lassign [net_tree $net] loads cells
  set direct {}
  set inverted {}
  foreach load $loads {
    lassign $load iterm parity
    $iterm disconnect
    if {$parity} {
      lappend inverted $iterm
    } else {
      lappend direct $iterm
    }
  }
  remove_cells $cells
  foreach iterm $direct {
    $iterm connect $net
  }
  set nets [list $net]
  if {[llength $inverted] > 0} {
    set location [inst_centre [[lindex $inverted 0] getInst]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [inst_centre [$iterm getInst]]
      }
    }
    set inverter [place_new_inst [[ord::get_db] findMaster sg13g2_inv_2] ${prefix}_inverted $location]
    set inverted_net [create_net ${prefix}_inverted_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted {
      $iterm connect $inverted_net
    }
    lappend nets $inverted_net
  }
  return [list [llength $cells] $nets]
}

# Buffer tree, level by level from the loads up, with one buffer a group of loads at the group's
# centre. Returns the count of buffers and of levels.
proc build_buffer_tree {net prefix leaf_master trunk_master max_fanout} {
  set level 0
  set buffers 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $max_fanout} {
      break
    }
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set group_index 0
    foreach group [split_groups $loads $max_fanout] {
      set name "${prefix}_tree_${level}_$group_index"
      set buffer [place_new_inst $master $name [group_centre $group]]
      # a net never shares its driver's name, which a netlist reader takes as a clash
      set branch [create_net ${name}_net]
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      incr group_index
      incr buffers
    }
    incr level
  }
  return [list $buffers $level]
}

# A tie cell with more loads than max_fanout, or with buffers behind it, gives way to one tie
# cell for each group of nearby loads. Inverters behind a tie change the constant of the loads
# beyond them. Returns the count of tie cells added.
proc distribute_tie {tie max_fanout} {
  set output [expr {[$tie findITerm L_HI] ne "NULL" ? [$tie findITerm L_HI] : [$tie findITerm L_LO]}]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [net_tree $net] loads cells reaches_port
  if {$reaches_port || ([llength $loads] <= $max_fanout && [llength $cells] == 0)} {
    return 0
  }
  set value [expr {[[$output getMTerm] getName] eq "L_HI"}]
  set by_value [dict create 0 {} 1 {}]
  foreach load $loads {
    lassign $load iterm parity
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend by_value [expr {$value ^ $parity}] [list $iterm $x $y]
    $iterm disconnect
  }
  remove_cells $cells
  odb::dbNet_destroy $net
  set name [$tie getName]
  odb::dbInst_destroy $tie

  set added 0
  dict for {constant group_loads} $by_value {
    if {[llength $group_loads] == 0} {
      continue
    }
    set master [[ord::get_db] findMaster [expr {$constant ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set port [expr {$constant ? "L_HI" : "L_LO"}]
    set index 0
    foreach group [split_groups $group_loads $max_fanout] {
      set tie_name "${name}_local_${constant}_$index"
      set local [place_new_inst $master $tie_name [group_centre $group]]
      set local_net [create_net ${tie_name}_net]
      [$local findITerm $port] connect $local_net
      foreach load $group {
        [lindex $load 0] connect $local_net
      }
      incr index
      incr added
    }
  }
  return $added
}
