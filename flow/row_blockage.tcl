# opening the top-row blockage for a cell fixed in it
# Placement blocks the free sites of the top row behind L1 (place.tcl). A cell
# that the flow fixes there later (the depth_clk register's clock inverter in
# cts.tcl, its internal-load buffer in depth_clock_driver.tcl) would fail the
# placement check inside a blockage, so every blockage over the cell's span
# in that row is cut back to the parts beside it, soft or hard as it was.
proc ::open_row_blockage {block x0 x1 y0 y1} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set rest {}
    if {[$box xMin] < $x0} { lappend rest [list [$box xMin] $x0] }
    if {[$box xMax] > $x1} { lappend rest [list $x1 [$box xMax]] }
    set soft [$blockage isSoft]
    set bottom [$box yMin]
    set top [$box yMax]
    odb::dbBlockage_destroy $blockage
    foreach span $rest {
      set piece [odb::dbBlockage_create $block [lindex $span 0] $bottom [lindex $span 1] $top]
      if {$soft} { $piece setSoft }
    }
  }
}
