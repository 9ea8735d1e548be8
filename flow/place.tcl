package require json

set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

# macro channels
# the gaps between macro columns carry the vote request, the readout data and
# the clock across the macro rows, so the placer keeps logic out of them and
# leaves them to wires, repair buffers and the clock tree
foreach channel [dict get $plan channels] {
  create_blockage -region [dict get $channel region] -soft
}

# depth pad registers
# the depth pads sit over L1, so their registers are fixed under each pad in
# the slots that the blockage behind L1 leaves in the top row
set block [ord::get_db_block]
set top_row {}
foreach row [$block getRows] {
  if {$top_row eq {} || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set row_box [$top_row getBBox]
set site_width [[$top_row getSite] getWidth]

foreach bterm [$block getBTerms] {
  if {![string match depth_* [$bterm getName]]} {
    continue
  }
  set pad {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set driver {}
  if {$pad ne {}} {
    foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq {} || ![[$driver getMaster] isSequential]} {
    utl::error FLW 23 "no register drives the pad of [$bterm getName]"
  }

  set pad_box [$pad getBBox]
  set width [[$driver getMaster] getWidth]
  set x [expr {([$pad_box xMin] + [$pad_box xMax] - $width) / 2}]
  set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
  set y [$row_box yMin]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && $inst ne $driver && [$box yMax] > $y && [$box yMin] < [$row_box yMax]
          && [$box xMax] > $x && [$box xMin] < $x + $width} {
        set x [expr {[$box xMax] + ($site_width - ([$box xMax] - [$row_box xMin]) % $site_width) % $site_width}]
        set moved 1
      }
    }
  }
  $driver setOrient [$top_row getOrient]
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  utl::info FLW 24 "[$driver getName] fixed under the pad of [$bterm getName]"
}

# rest of the slots
# repair buffers of the memories' BIST address nets were legalized into the
# free sites beside these registers, behind L1, so the top row of the band is
# blocked up to the registers' edges, all but three sites east of each
# register, into which the repair may size it up (sdfrbpq_2 is one site
# wider than sdfrbpq_1) or the antenna repair put a diode (three sites), and
# in which no buffer fits (the narrowest is four). A placement of the flow at
# cf17019, blocked flush with the registers, stopped at global route when the
# repair had sized depth_valid's register up into the blockage, and on the
# fourth route, with two free sites, the antenna repair's diodes for the
# depth_clk register's reset pin went 200 um away and its Metal3 ratio stayed
# at 322 against 200.
set band_x0 {}
set band_x1 {}
foreach blockage [dict get $plan blockages] {
  lassign [dict get $blockage region] x0 y0 x1 y1
  if {[dict get $blockage kind] ne "behind" || $y1 < [ord::dbu_to_microns [$row_box yMax]]} continue
  if {$band_x0 eq {} || $x0 < $band_x0} { set band_x0 $x0 }
  if {$band_x1 eq {} || $x1 > $band_x1} { set band_x1 $x1 }
}
set edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "FIRM" && [$box yMin] == [$row_box yMin]} {
    lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box xMax] + 3 * $site_width}]]]
  }
}
set row_y0 [ord::dbu_to_microns [$row_box yMin]]
set row_y1 [ord::dbu_to_microns [$row_box yMax]]
set from $band_x0
foreach edge [lsort -real -index 0 $edges] {
  lassign $edge x0 x1
  if {$x1 <= $band_x0 || $x0 >= $band_x1} continue
  if {$x0 > $from} {
    create_blockage -region [list $from $row_y0 $x0 $row_y1]
  }
  set from $x1
}
if {$from < $band_x1} {
  create_blockage -region [list $from $row_y0 $band_x1 $row_y1]
}

# register clones at the memories (the 133 MHz speed grade), before the
# placement's repair buffers the memories' nets
if {[info exists ::env(MEMORY_CLONES)] && $::env(MEMORY_CLONES) ne ""} {
  source [file join [file dirname [file normalize [info script]]] register_clones.tcl]
}

# spare cells of the 133 MHz speed grade
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join [file dirname [file normalize [info script]]] spares.tcl]
}
