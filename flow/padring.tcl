read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# the ring alone: pads, corners, fillers and bond pads
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && ![$master isCover]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

write_def $::env(PADRING_DEF)
