# Rows on the die's bottom edge
# The spine's rows start at the die edge, where the die clips the bottom VSS
# rail to 18 nm and pdngen can place no via on it, so the cells of that row
# have no ground. The row is removed with its taps, edge cells, fillers and
# the clipped rail, and a logic cell found there is an error.
set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] != $die_bottom } {
    continue
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $y != $die_bottom || $x < [$box xMin] || $x >= [$box xMax] } {
      continue
    }
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      utl::error FLW 980 "[$inst getName] ([$master getName]) sits in the edge row [$row getName]"
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  odb::dbRow_destroy $row
  incr removed_rows
}

# The clipped rail itself would be left unconnected
set clipped [expr { $die_bottom + [ord::microns_to_dbu 0.02] }]
set removed_shapes 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [$shape yMax] <= $clipped } {
        odb::dbSBox_destroy $shape
        incr removed_shapes
      }
    }
  }
}
utl::info FLW 981 "$removed_rows rows on the die's bottom edge removed, with $removed_cells cells and $removed_shapes rail shapes"
