# the point just outside a memory's edge, at the middle of some of its pins,
# on the edge that those pins lie on
proc ::memory_pin_point {memory iterms offset} {
  set box [$memory getBBox]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    incr sum_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr sum_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}
