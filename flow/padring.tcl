read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# the ring alone: pads, corners, fillers and bond pads
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && ![$master isCover]} {
    odb::dbInst_destroy $inst
  }
}

# with the supply wiring between the core and the pads: the core ring, the
# pad straps and the core straps' ends
proc outside_core {x0 y0 x1 y1 core} {
  set pieces {}
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  if {$y0 < $cy0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if {$y1 > $cy1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set y0 [expr {max($y0, $cy0)}]
  set y1 [expr {min($y1, $cy1)}]
  if {$x0 < $cx0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if {$x1 > $cx1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
  return $pieces
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    set kept [odb::dbSWire_create $net ROUTED]
    foreach box [$swire getWires] {
      set pieces [outside_core [$box xMin] [$box yMin] [$box xMax] [$box yMax] $core]
      if {[$box isVia]} {
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $kept $via $x $y [$box getWireShapeType]
        }
        continue
      }
      foreach piece $pieces {
        odb::dbSBox_create $kept [$box getTechLayer] {*}$piece [$box getWireShapeType]
      }
    }
    odb::dbSWire_destroy $swire
  }
}

write_def $::env(PADRING_DEF)
