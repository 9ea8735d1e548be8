# core supply pad straps
# pdngen joins the core ring to the pad ring only where its strap to the pad
# rails crosses no rail of the other supply on its own layer. On the south
# edge that holds nowhere, so the south supply pads reached the core only
# through the pad rails round the corners. Each core supply pad gets a strap
# of its own here, from the inner pad rail of its net to the core ring, on
# whichever top metal is free of the other supply over the widest span.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set top_layers [list [$tech findLayer TopMetal2] [$tech findLayer TopMetal1]]
set strap_inset 10000
set strap_spacing 5000
set strap_min_width 10000
# wider top metal needs slits (Slt.c.TM1, Slt.c.TM2 at 30 um)
set strap_max_width 25000
set via_enclosure 1000
set via_spacing 2000
set via_min_width 4000

set template ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
    set template $via
    break
  }
}
if {$template eq ""} {
  utl::error FLW 301 "pad straps: pdngen made no TopVia2 array to copy"
}

proc pad_edge {rect core} {
  lassign $rect x0 y0 x1 y1
  if {$y1 <= [$core yMin]} { return south }
  if {$y0 >= [$core yMax]} { return north }
  if {$x1 <= [$core xMin]} { return west }
  if {$x0 >= [$core xMax]} { return east }
  return inside
}

# rectangles as {x0 y0 x1 y1}; "across" runs from the pad to the core,
# "along" runs with the edge
proc across_span {rect edge} {
  lassign $rect x0 y0 x1 y1
  if {$edge in {south north}} { return [list $y0 $y1] }
  return [list $x0 $x1]
}

proc along_span {rect edge} {
  lassign $rect x0 y0 x1 y1
  if {$edge in {south north}} { return [list $x0 $x1] }
  return [list $y0 $y1]
}

proc make_rect {along across edge} {
  lassign $along a0 a1
  lassign $across c0 c1
  if {$edge in {south north}} { return [list $a0 $c0 $a1 $c1] }
  return [list $c0 $a0 $c1 $a1]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# the distance from the core, so that the inner shape sorts first
proc core_distance {rect edge core} {
  lassign $rect x0 y0 x1 y1
  switch $edge {
    south { expr {[$core yMin] - $y1} }
    north { expr {$y0 - [$core yMax]} }
    west { expr {[$core xMin] - $x1} }
    east { expr {$x0 - [$core xMax]} }
  }
}

# a master's rectangle where the instance stands
proc placed_rect {inst rect} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set corners {}
  foreach {x y} [list {*}[lrange $rect 0 1] {*}[lrange $rect 2 3] 0 0 [$master getWidth] [$master getHeight]] {
    switch $orient {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MY { lappend corners [expr {-$x}] $y }
      MX { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $corners ax ay bx by cx cy dx dy
  set bbox [$inst getBBox]
  set dx0 [expr {[$bbox xMin] - min($cx, $dx)}]
  set dy0 [expr {[$bbox yMin] - min($cy, $dy)}]
  list [expr {min($ax, $bx) + $dx0}] [expr {min($ay, $by) + $dy0}] \
    [expr {max($ax, $bx) + $dx0}] [expr {max($ay, $by) + $dy0}]
}

# supply shapes on the top metals: special wires, and every pad cell's pins
proc top_shapes {block layers} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set box_layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set box_layers [list [$box getTechLayer]]
        }
        foreach layer $box_layers {
          if {$layer in $layers} { lappend shapes [list $net $layer $rect [$box getWireShapeType]] }
        }
        if {[$box isVia] && [lindex $box_layers 0] in $layers && [lindex $box_layers 1] in $layers} {
          lappend shapes [list $net cut $rect [$box getWireShapeType]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ni $layers} { continue }
          set rect [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          lappend shapes [list $net $layer [placed_rect $inst $rect] [$inst getName]]
        }
      }
    }
  }
  return $shapes
}

# the stretches of span that no shape of another net on the layer crosses,
# kept a spacing clear of them
proc free_spans {span across edge layer net shapes spacing} {
  set region [make_rect $span $across $edge]
  set free [list $span]
  foreach shape $shapes {
    lassign $shape other shape_layer rect
    if {$shape_layer ne $layer || $other eq $net || ![overlaps $rect $region]} { continue }
    lassign [along_span $rect $edge] b0 b1
    set b0 [expr {$b0 - $spacing}]
    set b1 [expr {$b1 + $spacing}]
    set next {}
    foreach piece $free {
      lassign $piece f0 f1
      if {$b0 > $f0} { lappend next [list $f0 [expr {min($f1, $b0)}]] }
      if {$b1 < $f1} { lappend next [list [expr {max($f0, $b1)}] $f1] }
    }
    set free $next
  }
  return $free
}

proc widest {spans} {
  set best {}
  foreach piece $spans {
    lassign $piece f0 f1
    if {$best eq "" || $f1 - $f0 > [lindex $best 1] - [lindex $best 0]} { set best $piece }
  }
  return $best
}

proc place_via_array {block swire template rect enclosure} {
  lassign $rect x0 y0 x1 y1
  set params [$template getViaParams]
  set cut [$params getXCutSize]
  set pitch [expr {$cut + [$params getXCutSpacing]}]
  set cols [expr {($x1 - $x0 - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
  if {$cols < 1 || $rows < 1} {
    utl::error FLW 302 "pad straps: no room for a TopVia2 cut in $rect"
  }
  set name "pad_strap_via_${rows}_${cols}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $via setViaGenerateRule [$template getViaGenerateRule]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

set shapes [top_shapes $block $top_layers]
set strap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} { continue }
  set pin [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  set bbox [$inst getBBox]
  set pad_rect [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set edge [pad_edge $pad_rect $core]
  lassign [along_span $pad_rect $edge] pad0 pad1
  set span [list [expr {$pad0 + $strap_inset}] [expr {$pad1 - $strap_inset}]]

  # the ring's side facing this pad and the pad's inner rail on each top metal
  set ring {}
  set rails {}
  foreach shape $shapes {
    lassign $shape owner layer rect kind
    if {$owner ne $net} { continue }
    lassign [along_span $rect $edge] s0 s1
    set distance [core_distance $rect $edge $core]
    if {$kind eq "RING" && $distance > 0 && [pad_edge $rect $core] eq $edge} {
      if {$s0 < [lindex $span 1] && $s1 > [lindex $span 0]} { set ring [list $layer $rect] }
    } elseif {$kind eq [$inst getName] && $s0 <= [lindex $span 0] && $s1 >= [lindex $span 1]} {
      if {![dict exists $rails $layer] || $distance < [lindex [dict get $rails $layer] 1]} {
        dict set rails $layer [list $rect $distance]
      }
    }
  }
  if {$ring eq "" || [dict size $rails] == 0} {
    utl::error FLW 303 "pad straps: no ring or rail of [$net getName] found for [$inst getName]"
  }
  lassign $ring ring_layer ring_rect

  # near a corner the inner ring ends short of the pad
  lassign [along_span $ring_rect $edge] ring0 ring1
  set span [list [expr {max([lindex $span 0], $ring0)}] [expr {min([lindex $span 1], $ring1)}]]

  # from the rail's outer edge to the ring's core side, so that the strap
  # ends flush with metal of its own net at both ends
  set best {}
  foreach layer $top_layers {
    foreach rail_layer [dict keys $rails] {
      set rail_rect [lindex [dict get $rails $rail_layer] 0]
      set rail_across [across_span $rail_rect $edge]
      set ring_across [across_span $ring_rect $edge]
      set across [list [expr {min([lindex $rail_across 0], [lindex $ring_across 0])}] \
        [expr {max([lindex $rail_across 1], [lindex $ring_across 1])}]]
      set free [widest [free_spans $span $across $edge $layer $net $shapes $strap_spacing]]
      if {$free eq "" || [lindex $free 1] - [lindex $free 0] < $strap_min_width} { continue }
      set width [expr {[lindex $free 1] - [lindex $free 0]}]
      # equal widths: a rail on the strap's own layer needs no via
      if {$best eq "" || $width > [lindex $best 0] || ($width == [lindex $best 0] && $rail_layer eq $layer)} {
        set best [list $width $layer $free $across $rail_layer $rail_rect]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 304 "pad straps: no free span for [$inst getName] on either top metal"
  }
  lassign $best width layer free across rail_layer rail_rect
  if {$width > $strap_max_width} {
    set start [expr {[lindex $free 0] + ($width - $strap_max_width) / 20 * 10}]
    set free [list $start [expr {$start + $strap_max_width}]]
    set width $strap_max_width
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set strap [make_rect $free $across $edge]
  odb::dbSBox_create $swire $layer {*}$strap STRIPE
  foreach end [list [list $rail_layer $rail_rect] [list $ring_layer $ring_rect]] {
    lassign $end end_layer end_rect
    if {$end_layer eq $layer} { continue }
    # clear of the arrays that pdngen put where core straps meet the ring
    set end_across [across_span $end_rect $edge]
    set arrays 0
    foreach piece [free_spans $free $end_across $edge cut "" $shapes $via_spacing] {
      lassign $piece p0 p1
      if {$p1 - $p0 < $via_min_width} { continue }
      place_via_array $block $swire $template [make_rect $piece $end_across $edge] $via_enclosure
      incr arrays
    }
    if {$arrays == 0} {
      utl::error FLW 307 "pad straps: no room for a TopVia2 array where the strap of [$inst getName] meets [$end_layer getName]"
    }
  }
  utl::info FLW 305 "pad straps: [$inst getName] ($edge, [$net getName]) [$layer getName]\
    [expr {$width / 1000.0}] um wide, [$rail_layer getName] rail to [$ring_layer getName] ring"
  incr strap_count
}
utl::info FLW 306 "pad straps: $strap_count core supply pads joined to the core ring"
