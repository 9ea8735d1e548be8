# vote macro 3 of the lower row turned to R0, so that its pins face the core's
# south edge instead of the lane channel
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[3\\?\]\.u_vote_lane\.u_vote_ram\.u_macro$} [$inst getName]]} {
    set macro $inst
  }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

write_db $::env(OUTPUT_ODB)
