# Metal fill of the block's own layers, and the same fill as grounded wires for the extractor

set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Fill of the routed block, clear of the SRAMs and the die edge
# The fill keeps its distance only from wires and from the cells' pins and obstructions. The SRAMs'
# LEF obstructs Metal2 to Metal4 only in part and Metal5 and TopMetal1 not at all, and their layouts
# carry metal up to the outline. A special net over each SRAM outline, and a ring just outside the
# die, makes every layer keep its own space from metal from both. The net is removed afterwards.
proc fill_metal {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set keepout [odb::dbNet_create $block fill_keepout]
  $keepout setSpecial
  set keepout_wire [odb::dbSWire_create $keepout ROUTED]
  set edge [expr {$dbu * 10}]
  set outlines [list \
    [list [expr {[$die xMin] - $edge}] [expr {[$die yMin] - $edge}] [$die xMin] [expr {[$die yMax] + $edge}]] \
    [list [$die xMax] [expr {[$die yMin] - $edge}] [expr {[$die xMax] + $edge}] [expr {[$die yMax] + $edge}]] \
    [list [$die xMin] [expr {[$die yMin] - $edge}] [$die xMax] [$die yMin]] \
    [list [$die xMin] [$die yMax] [$die xMax] [expr {[$die yMax] + $edge}]]]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr macros
    }
  }
  foreach layer_name $::fill_layers {
    set layer [$tech findLayer $layer_name]
    foreach outline $outlines {
      odb::dbSBox_create $keepout_wire $layer {*}$outline NONE
    }
  }
  puts "fill: kept off $macros macros and the die edge"

  density_fill -rules $::env(FILL_RULES) \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  odb::dbNet_destroy $keepout
}

# The fill as wires of a grounded special net
# The extractor reads no fill shapes, but it does read special wires as grounded neighbours. That
# bounds the fill's capacitance from above, since floating fill couples to a wire only through its
# other neighbours.
proc ground_fill {} {
  set block [ord::get_db_block]
  set fills [$block getFills]
  if {[llength $fills] == 0} {
    error "ground_fill: the database holds no fill"
  }
  set fill_net [odb::dbNet_create $block fill_ground]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $fill_wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  }
  puts "ground_fill: [llength $fills] fill shapes grounded"
  return $fill_net
}
