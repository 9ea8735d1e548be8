# spare cell groups for metal-only changes
# Each group is a row segment of tie cells, gates and a reset scan flop,
# placed before global placement and fixed there, so that every row point,
# and with it every register, lies within SPARE_RADIUS of a group.
set block [ord::get_db_block]
set radius [ord::microns_to_dbu [expr {[info exists ::env(SPARE_RADIUS)] ? $::env(SPARE_RADIUS) : 190}]]
set sample_step [ord::microns_to_dbu 20]

# cells of a group, left to right: name, master, tie cell feeding the inputs
set group_cells {
  tie_0 sg13g2_tielo {}
  nand2_0 sg13g2_nand2_1 tie_0
  nand2_1 sg13g2_nand2_1 tie_0
  nor2_0 sg13g2_nor2_1 tie_0
  nor2_1 sg13g2_nor2_1 tie_0
  tie_1 sg13g2_tielo {}
  inv_0 sg13g2_inv_1 tie_1
  inv_1 sg13g2_inv_1 tie_1
  and2 sg13g2_and2_1 tie_1
  or2 sg13g2_or2_1 tie_1
  tie_2 sg13g2_tielo {}
  mux2 sg13g2_mux2_1 tie_2
  a21oi sg13g2_a21oi_1 tie_2
  buf sg13g2_buf_2 tie_2
  tie_3 sg13g2_tielo {}
  flop sg13g2_sdfrbpq_1 tie_3
}
set db [ord::get_db]
set group_width 0
foreach {name master_name tie} $group_cells {
  set master($name) [$db findMaster $master_name]
  if {$master($name) eq "NULL"} {
    utl::error FLW 160 "spares: no master $master_name"
  }
  incr group_width [$master($name) getWidth]
}

# obstacles
# placed instances and hard blockages keep spares and registers out. Spares
# may stand in the soft macro channels, two rows high where one row is too
# narrow, since pipeline registers land there too.
set keep_out {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set hard $keep_out

proc ::spare_inside {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc ::spare_overlaps {x0 y0 x1 y1 rects} {
  foreach rect $rects {
    lassign $rect a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
  }
  return 0
}

# row points where a register may land
set rows [$block getRows]
set samples {}
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $sample_step / 2}]} {$x < [$box xMax]} {incr x $sample_step} {
    if {![::spare_inside $x $y $hard]} {
      lappend samples [list $x $y]
    }
  }
}
set candidates [lsort -integer -index 0 $samples]

# registers already fixed, such as the depth pad registers in the top row
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend samples [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $samples] == 0} {
  utl::error FLW 161 "spares: no free row points"
}

# a free row segment for a group near a point, searched outwards by row and
# then along the row, in whole sites
proc ::spare_slot {x y width rows keep_out reach} {
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set row_y0 [$box yMin]
    set row_y1 [$box yMax]
    set distance_y [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
    if {$distance_y > $reach} continue
    set near {}
    foreach rect $keep_out {
      lassign $rect a0 b0 a1 b1
      if {$b0 < $row_y1 && $b1 > $row_y0} { lappend near $rect }
    }
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set start [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < $x0 || $right > [$box xMax]} continue
        if {[::spare_overlaps $left $row_y0 $right $row_y1 $near]} continue
        set cost [expr {$distance_y + abs($left + $width / 2 - $x)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $row $left]
        }
        set found 1
        break
      }
      if {$found} break
    }
  }
  return $best
}

set centres {}
set count 0
proc ::spare_group {x y} {
  upvar 1 block block rows rows keep_out keep_out group_width group_width group_cells group_cells \
    master master centres centres count count

  # one row, or the gates and the rest on two neighbouring rows
  set pieces {}
  set slot [::spare_slot $x $y $group_width $rows $keep_out 60000]
  if {$slot ne {}} {
    lappend pieces [list [lindex $slot 1] [lindex $slot 2] $group_cells]
  } else {
    set split [expr {[lsearch -exact $group_cells tie_2] }]
    set first [lrange $group_cells 0 [expr {$split - 1}]]
    set second [lrange $group_cells $split end]
    set widths {}
    foreach part [list $first $second] {
      set width 0
      foreach {cell master_name tie} $part { incr width [$master($cell) getWidth] }
      lappend widths $width
    }
    set slot [::spare_slot $x $y [lindex $widths 0] $rows $keep_out 60000]
    if {$slot eq {}} {
      return 0
    }
    lassign $slot cost row left
    set box [$row getBBox]
    set taken [concat $keep_out [list [list $left [$box yMin] [expr {$left + [lindex $widths 0]}] [$box yMax]]]]
    set other [::spare_slot [expr {$left + [lindex $widths 0] / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [lindex $widths 1] $rows $taken 4000]
    if {$other eq {}} {
      return 0
    }
    lappend pieces [list $row $left $first] [list [lindex $other 1] [lindex $other 2] $second]
  }

  set name [format g%02d [llength $centres]]
  set x_sum 0
  set y_sum 0
  foreach piece $pieces {
    lassign $piece row left cells
    set box [$row getBBox]
    set x $left
    foreach {cell master_name tie} $cells {
      set inst [odb::dbInst_create $block $master($cell) spare_${name}_$cell]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      incr x [$master($cell) getWidth]
      incr count
      if {$tie eq {}} {
        set net($cell) [odb::dbNet_create $block spare_${name}_${cell}_low]
        [$inst findITerm L_LO] connect $net($cell)
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net($tie)
        }
      }
    }
    lappend keep_out [list $left [$box yMin] $x [$box yMax]]
    incr x_sum [expr {($left + $x) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {$x_sum / [llength $pieces]}] [expr {$y_sum / [llength $pieces]}]]
  return 1
}

proc ::spare_nearest {x y centres} {
  set nearest {}
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# groups from west to east
# The westmost row point out of reach gets a group within reach of it, at
# the candidate point that brings the most other such points within reach.
# Candidates and counts use nine tenths of the radius, which leaves room for
# the slot search to move the group.
set samples [lsort -integer -index 0 $samples]
set uncovered $samples
set near_radius [expr {0.9 * $radius}]
for {set round 0} {[llength $uncovered] > 0} {incr round} {
  if {$round >= 400} {
    utl::error FLW 164 "spares: [llength $uncovered] row points still out of reach after $round groups"
  }
  lassign [lindex $uncovered 0] first_x first_y
  set best {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {abs($cx - $first_x) > $near_radius || abs($cy - $first_y) > $near_radius} continue
    if {hypot($cx - $first_x, $cy - $first_y) > $near_radius} continue
    set reached 0
    foreach point $uncovered {
      lassign $point px py
      if {$px > $cx + $near_radius} break
      if {abs($px - $cx) > $near_radius || abs($py - $cy) > $near_radius} continue
      if {hypot($px - $cx, $py - $cy) <= $near_radius} { incr reached }
    }
    if {$best eq {} || $reached > [lindex $best 0]} {
      set best [list $reached $cx $cy]
    }
  }

  # a fixed register with no row point within reach, such as a depth pad
  # register behind L1, gets the group as near as the rows allow
  if {$best eq {}} {
    foreach candidate $candidates {
      lassign $candidate cx cy
      set distance [expr {hypot($cx - $first_x, $cy - $first_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {![::spare_group [lindex $best 1] [lindex $best 2]]} {
    utl::error FLW 162 "spares: no slot near ([expr {$first_x / [$block getDbUnitsPerMicron]}], [expr {$first_y / [$block getDbUnitsPerMicron]}])"
  }
  lassign [lindex $centres end] gx gy
  set left {}
  foreach point [lrange $uncovered 1 end] {
    lassign $point px py
    if {hypot($px - $gx, $py - $gy) > $radius} { lappend left $point }
  }
  set uncovered $left
}

# supplies first, since global_connect passes over dont_touch instances
global_connect

# kept through repair, the tree and every ECO
# the flop stays free of dont_touch, on which the tree builder stops (ODB-0370)
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set worst 0
foreach sample $samples {
  set distance [::spare_nearest {*}$sample $centres]
  if {$distance > $worst} { set worst $distance }
}
utl::info FLW 163 "spares: [llength $centres] groups, $count cells, farthest row point [format %.1f [expr {$worst / [$block getDbUnitsPerMicron]}]] um from a group"
