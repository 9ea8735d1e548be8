set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] row_blockage.tcl]
set ::sized_plan [expr {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) eq "sized"}]

# nets under a gated clock, through the tree's buffers, that drive registers
proc ::register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        incr registers
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# memory clock pins onto the register tree
# each memory gets a clock buffer of its own beside its pins, a sibling of the
# nearest leaf buffer of its gated clock, so that it is clocked at leaf level
# without the pin capacitance slowing the clock of the registers on that leaf
set pins_by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry macro pin net_name
  dict lappend pins_by_macro [list $macro $net_name] $pin
}
set index 0
dict for {key pins} $pins_by_macro {
  lassign $key macro net_name
  set inst [$block findInst $macro]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 44 "the clock net $net_name of $macro is gone after the tree"
  }
  # the sized plan hangs the memory under the first buffer of its registers'
  # tree, a few stages ahead of the registers that drive its inputs, since the
  # memories' inputs hold for up to 1.1 ns at slow. The branch's balancing
  # delay, which goes in ahead of that buffer, still covers it.
  set candidates {}
  if {$::sized_plan} {
    foreach iterm [$root getITerms] {
      set top [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$top getMaster] getName]]} continue
      if {![llength [::register_leaves [[$top findITerm X] getNet]]]} continue
      foreach child [[[$top findITerm X] getNet] getITerms] {
        if {[$child isInputSignal] && [string match sg13g2_buf_* [[[$child getInst] getMaster] getName]]} {
          lappend candidates [list 1 [$child getInst]]
        }
      }
    }
  }
  foreach leaf [::register_leaves $root] {
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    if {$leaf_buffer eq "" || ![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} continue
    lappend candidates [list 0 $leaf_buffer]
  }
  # a parent already at the fanout limit is taken only when no other has
  # room and a tree buffer drives it, which the split below then relieves
  set best ""
  set seen [dict create]
  foreach candidate $candidates {
    if {[dict exists $seen $candidate]} continue
    dict set seen $candidate 1
    lassign $candidate level leaf_buffer
    set parent [[$leaf_buffer findITerm A] getNet]
    set loads 0
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set full [expr {$loads >= 8}]
    if {$full && ![string match clkbuf_* $driver]} continue
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $full < $best_full || ($full == $best_full && ($level > $best_level
        || ($level == $best_level && $distance < $best_distance)))} {
      set best $leaf_buffer
      set best_full $full
      set best_level $level
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 42 "no leaf buffer of $net_name has room for a sibling at $macro"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 43 "$macro clock from macro_clock_buffer_$index, a sibling of [$best getName]\
    ([expr {$best_level ? "under the branch's first buffer" : "leaf"}]), [format %.0f [ord::dbu_to_microns $best_distance]] um from its pins"
  incr index
}

# clock buffers over the fanout limit
# the tree builder can leave a root driving up to 16 clusters, so such a
# driver's loads are split from west to east under new buffers of its kind
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set name [$inst getName]_split_$group
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 47 "[$inst getName]: [llength $loads] loads split under $groups buffers"
}

# tree buffers far from their loads
# the tree builder left the leaf buffers of vote lane 2's register clock 400
# to 740 um east of their registers, which broke the clock slew limit at five
# of them on the second sign-off run's layout (161.3 ps at typical against
# 150). A tree buffer above registers whose loads' middle lies more than
# 250 um away moves to that middle, and the tree buffer above it is then
# measured the same way, up to the root of the tree. Repeaters (one load)
# stay where the tree builder spaced them, and so do the buffers of the trees
# at the clock pads (named after clk_core_p2c and ts_clk_p2c, the register
# branches included), whose insertion the interface budgets at the pads were
# closed with: the gated trees move. The repair of clock nets then buffers
# any clock wire that has grown too long.
set ::tree_move_limit [ord::microns_to_dbu 250]
proc ::loads_middle {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} { return "" }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set pending {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend pending $inst
      break
    }
  }
}
set tree_moved 0
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending inst]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  if {[string match *_p2c* [$inst getName]]} continue
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads < 2} continue
  set middle [::loads_middle $inst]
  if {$middle eq ""} continue
  lassign $middle x y
  set box [$inst getBBox]
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance <= $::tree_move_limit} continue
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  incr tree_moved
  utl::info FLW 72 "[$inst getName] moved [format %.0f [ord::dbu_to_microns $distance]] um to the middle of its loads"
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend pending [$iterm getInst]
    }
  }
}
if {$tree_moved} {
  estimate_parasitics -placement
  repair_clock_nets
}

# a clock cell fixed in the top row at x: the blockage over the row's free
# sites gives way to it, and it is kept from resizing, which would widen it
# into the blockage; its supplies are connected first, since global_connect
# passes over it once it is marked
proc ::fix_in_top_row {inst top_row x} {
  set row_box [$top_row getBBox]
  ::open_row_blockage [ord::get_db_block] $x [expr {$x + [[$inst getMaster] getWidth]}] [$row_box yMin] [$row_box yMax]
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  global_connect
  $inst setDoNotTouch 1
}

# clock drivers of the fixed registers in the top row
# the depth pads' registers are fixed in the top row behind L1, whose free
# sites placement blocks. The inverter that the tree stage clones for the
# falling-edge register of the forwarded depth_clk was then legalized 208 um
# below that register (0.28 ns of clock slew at slow, placement estimate),
# where the earlier layouts, without the blockage, had it beside it. A cell
# that alone drives the clock pin of such a register is fixed in the site
# beside it, and the blockage gives way there.
set top_row {}
foreach row [$block getRows] {
  if {$top_row eq {} || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set row_box [$top_row getBBox]
set site_width [[$top_row getSite] getWidth]
set fixed_drivers 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || ![[$inst getMaster] isSequential]} continue
  if {[[$inst getBBox] yMin] != [$row_box yMin]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  set driver ""
  set loads 0
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$driver eq "" || $loads != 1 || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} continue
  set width [[$driver getMaster] getWidth]
  set box [$inst getBBox]
  set placed 0
  # east of the three sites that placement leaves the register to grow into,
  # or else west of it
  foreach x [list [expr {[$box xMax] + 3 * $site_width}] [expr {[$box xMin] - $width}]] {
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $driver || ![$other isPlaced]} continue
      set obox [$other getBBox]
      if {[$obox yMax] > [$row_box yMin] && [$obox yMin] < [$row_box yMax] && [$obox xMax] > $x && [$obox xMin] < $x + $width} {
        set free 0
        break
      }
    }
    if {$free} {
      ::fix_in_top_row $driver $top_row $x
      utl::info FLW 73 "[$driver getName] fixed beside [$inst getName], whose clock pin it alone drives"
      incr fixed_drivers
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::warn FLW 74 "no free site beside [$inst getName] for its clock driver [$driver getName]"
  }
}
global_connect

# constraints with the tree built
# SDC_FILE is no longer set at this stage, so the flow passes the path on
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)

# clock balancing
# the tree builder balances the branches behind the clock gates against each
# other only by its own estimate (CTS-0036 inserted no delay buffer), which
# left the registers of clk_core between 1.8 and 3.8 ns (slow, placement
# parasitics): a path from the late array load branch into an early branch
# lost the difference. Every leaf, the last buffer or gate above a group of
# registers, whose registers are early against the late end of their clock
# gets delay cells ahead of it, one round at a time, until it is within the
# tolerance. The registers at the ports are balanced with the rest, which
# brings them near the clock's mean arrival. Each leaf keeps its drive, and
# the clock pins their slew.
set ::balance_tolerance 0.25
set ::balance_percentile 0.8
# delay cells by their slow-corner delay into a clock pin, longest first
set ::balance_cells {{0.72 sg13g2_dlygate4sd3_1} {0.44 sg13g2_dlygate4sd2_1} {0.35 sg13g2_dlygate4sd1_1}}

# the sized plan moves whole branches up to the latest one, in finer steps, so
# that every register of a clock ends within the spread of its own branch
if {$::sized_plan} {
  set ::balance_tolerance 0.1
  lappend ::balance_cells {0.15 sg13g2_buf_2}
}

proc ::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the longest delay cell within slack of the delay needed, or none
proc ::delay_cell {need slack} {
  foreach entry $::balance_cells {
    lassign $entry delay candidate
    if {$delay <= $need + $slack} {
      return $candidate
    }
  }
  return ""
}

proc ::inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# timing pins of a net's loads, of registers only if asked
proc ::load_pins {net {registers 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && (!$registers || [[[$iterm getInst] getMaster] isSequential])} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# rising-edge registers clocked by one clock alone, as {pin instance arrival}
proc ::rising_registers {clock_name} {
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isSequential] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$names ne [list $clock_name]} continue
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$arrival eq "" || ($fall ne "" && $fall < $arrival)} continue
    lappend registers [list $pin $inst $arrival]
  }
  return $registers
}

# where delay goes in for a register: ahead of the first clock gate above it,
# so that a gated branch moves as one, or else ahead of the buffer that drives
# its clock pin. In the sized plan it goes in under the gate or the pad, ahead
# of the first buffer of the registers' tree, so that a gate nested in the
# branch keeps its own timing.
proc ::insertion_point {inst} {
  set leaf [::driver_inst [[$inst findITerm CLK] getNet]]
  set current $leaf
  set top ""
  for {set step 0} {$step < 32 && $current ne ""} {incr step} {
    set master [[$current getMaster] getName]
    if {$::sized_plan && $top ne "" && ([[$current getMaster] isPad] || [string match sg13g2_*lgcp_* $master]
                                         || [string match clock_gate_out_* [$current getName]])} {
      return [list [$top getName] A]
    }
    if {[string match sg13g2_*lgcp_* $master]} {
      return [list [$current getName] CLK]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
    set top $current
    set current [::driver_inst [[$current findITerm A] getNet]]
  }
  if {$leaf ne "" && ([string match sg13g2_buf_* [[$leaf getMaster] getName]]
                      || [string match sg13g2_dlygate* [[$leaf getMaster] getName]])} {
    return [list [$leaf getName] A]
  }
  return ""
}

# rising-edge registers of one clock by their insertion point, as a dict of
# {arrivals clock_pins}
proc ::clock_groups {clock_name} {
  set groups [dict create]
  foreach register [::rising_registers $clock_name] {
    lassign $register pin inst arrival
    set point [::insertion_point $inst]
    if {$point eq ""} continue
    dict update groups $point group {
      dict lappend group arrivals $arrival
      dict lappend group pins $pin
    }
  }
  return $groups
}

proc ::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# a buffer that drives more than the registers of its group (other leaves or
# clock gates as well), or whose registers lie far apart, first gets buffers of
# the group's own under it, one at the middle of each set of nearby registers.
# A buffer of 4 loads spread over 405 um broke the clock slew limit.
set ::own_span_limit 150.0

proc ::pin_location {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc ::split_by_span {pins limit} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [::pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || $width + $height <= $limit} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [::pin_location $pin] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [::split_by_span $first $limit] [::split_by_span $second $limit]]
}

proc ::centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [::pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc ::own_points {point pins name} {
  lassign $point leaf input
  if {$input ne "A" || $::sized_plan} {
    return [list $point]
  }
  set block [ord::get_db_block]
  set loads 0
  foreach iterm [[[[$block findInst $leaf] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set sets [::split_by_span $pins $::own_span_limit]
  if {$loads == [llength $pins] && [llength $sets] == 1} {
    return [list $point]
  }
  set points {}
  set index 0
  foreach members $sets {
    insert_buffer -load_pins $members -buffer_cell sg13g2_buf_4 -location [::centroid $members] \
      -buffer_name ${name}_own$index -net_name ${name}_own${index}_net
    set first [sta::sta_to_db_inst [[lindex $members 0] instance]]
    set own [::driver_inst [[$first findITerm CLK] getNet]]
    lappend ::balance_new $own
    lappend points [list [$own getName] A]
    incr index
  }
  return $points
}

proc ::balance_clock {clock_name rounds} {
  set block [ord::get_db_block]
  set inserted 0
  set ::balance_new {}
  estimate_parasitics -placement
  set groups [::clock_groups $clock_name]
  set all {}
  dict for {point group} $groups { lappend all {*}[dict get $group arrivals] }
  set all [lsort -real $all]
  set target [lindex $all [expr {int($::balance_percentile * ([llength $all] - 1))}]]
  if {$::sized_plan} {
    set target [tcl::mathfunc::max {*}[lmap {point group} $groups {::mean [dict get $group arrivals]}]]
  }
  utl::info FLW 48 [format "%s: %d registers from %.3f to %.3f ns, target %.3f ns" \
    $clock_name [llength $all] [lindex $all 0] [lindex $all end] $target]
  for {set round 0} {$round < $rounds} {incr round} {
    set moved 0
    dict for {point group} $groups {
      set need [expr {$target - [::mean [dict get $group arrivals]]}]
      if {$need < $::balance_tolerance} continue
      set cell [::delay_cell $need 0.1]
      if {$cell eq ""} continue
      set name ${::balance_prefix}_${clock_name}_$inserted
      foreach own [::own_points $point [dict get $group pins] $name] {
        lassign $own leaf input
        set load [$block findInst $leaf]
        insert_buffer -load_pins [get_pins $leaf/$input] -buffer_cell $cell -location [::inst_centre $load] \
          -buffer_name ${name}_[incr inserted] -net_name ${name}_${inserted}_net
        lappend ::balance_new [::driver_inst [[$load findITerm $input] getNet]]
      }
      incr moved
    }
    estimate_parasitics -placement
    set groups [::clock_groups $clock_name]
    utl::info FLW 49 [format "%s balance round %d: %d branches delayed" $clock_name $round $moved]
    if {$moved == 0} break
  }
  # the new cells are kept from later repair once every round is done
  foreach cell $::balance_new {
    $cell setDoNotTouch 1
    lappend ::balance_all $cell
  }
  set means {}
  dict for {point group} $groups {
    lappend means [::mean [dict get $group arrivals]]
  }
  utl::info FLW 50 [format "%s: %d delay cells, branch means %.3f to %.3f ns" $clock_name $inserted \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

set_propagated_clock [all_clocks]
set ::balance_all {}

# clock gate outputs
# an sg13g2_slgcp_1 gate is weak, and its delay into a long wire is the part of
# a branch that the estimates before routing get most wrong: the vote lanes'
# gates, which drive nested gates 500 um away, came out 0.25 to 0.32 ns early
# on the first sized run's extraction against 0.13 to 0.17 ns for the other
# branches. In the sized plan each gate drives only a buffer beside it.
if {$::sized_plan} {
  set isolated 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set pins [::load_pins $net]
    if {![llength $pins]} continue
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [::inst_centre $inst] \
      -buffer_name clock_gate_out_$isolated -net_name clock_gate_out_${isolated}_net
    incr isolated
  }
  utl::info FLW 55 "$isolated clock gates drive a buffer beside them"
}

# spread leaves
# the builder can cluster registers 1,400 um apart under one leaf (ts_clk's
# reset synchronizer on the first sized run, 192 ps of clock slew at typical
# against 150). In the sized plan such a leaf is cloned beside its parent's
# other loads, one copy at the middle of each set of registers within 400 um,
# so that the sets keep the leaf's depth.
if {$::sized_plan} {
  set cloned 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pins [::load_pins $net 1]
    if {[llength $pins] < 2} continue
    set sets [::split_by_span $pins 400.0]
    if {[llength $sets] < 2} continue
    set parent [[$inst findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads + [llength $sets] - 1 > 8} {
      utl::warn FLW 54 "[$inst getName]: registers spread too far, and no room beside it for copies"
      continue
    }
    set index 0
    foreach members [lrange $sets 1 end] {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_span$index]
      set copy_net [odb::dbNet_create $block [$inst getName]_span${index}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm X] connect $copy_net
      foreach pin $members {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [::centroid $members] x y
      $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $copy setPlacementStatus PLACED
      incr index
    }
    lassign [::centroid [lindex $sets 0]] x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr cloned
    utl::info FLW 53 "[$inst getName]: registers spread over more than 400 um, [llength $sets] copies"
  }
  if {$cloned} {
    global_connect
  }
}

# far registers
# the builder can hang registers on a buffer of the tree's upper levels: on
# trial H's routed layout a buffer of the ungated tree at y = 1,081 um drove
# two registers 495 and 595 um away, and their clock pins saw 0.29 ns of slew
# at slow (sign-off's limit of 150 ps at typical came to about 0.21 ns at slow
# on the two layouts read, 120.5 ps against 0.166 ns on release 1.0.1's and
# 191.9 ps against 0.279 ns on the eleventh run's). In the sized plan each set
# of registers more than 250 um from the buffer that drives them gets a buffer
# of its own at its middle.
proc ::far_registers {limit} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [::inst_centre $inst] bx by
    set far {}
    foreach pin [::load_pins $net 1] {
      if {[string match sg13g2_*lgcp_* [get_property [$pin instance] ref_name]]} continue
      lassign [::pin_location $pin] x y
      if {abs($x - $bx) + abs($y - $by) > $limit} {
        lappend far $pin
      }
    }
    if {![llength $far]} continue
    foreach members [::split_by_span $far $limit] {
      set name clock_far_$added
      insert_buffer -load_pins $members -buffer_cell sg13g2_buf_4 -location [::centroid $members] \
        -buffer_name $name -net_name ${name}_net
      set own [::driver_inst [[[sta::sta_to_db_inst [[lindex $members 0] instance]] findITerm CLK] getNet]]
      $own setDoNotTouch 1
      lappend ::balance_all $own
      incr added
      utl::info FLW 56 [format "%s: %d registers more than %.0f um away, under %s" [$inst getName] \
        [llength $members] $limit [$own getName]]
    }
  }
  return $added
}

# buffers of the top row's registers
# the depth pads' registers are fixed in the top row, whose free sites
# placement blocks, and trial H's copy of a depth output leaf was legalized
# 200 um below its registers (0.22 ns of clock slew at slow after routing).
# In the sized plan a buffer whose loads are all registers fixed in the top
# row is fixed in the row too, at the free site nearest their middle, three
# sites clear of any cell, and the blockage gives way there. The subtree
# balancing puts no delay cell ahead of such a buffer, since placement would
# move that cell away from it too (trial of this step: a sg13g2_buf_2 of the
# subtree balancing drove 0.19 pF back to a depth leaf, 0.55 ns).
set ::top_row_fixed {}
if {$::sized_plan} {
  set far [::far_registers 250.0]
  utl::info FLW 57 "$far buffers for registers far from their tree buffer"

  set row_y [$row_box yMin]
  set margin [expr {3 * $site_width}]
  set taken {}
  foreach other [$block getInsts] {
    if {![$other isPlaced]} continue
    set obox [$other getBBox]
    if {[$obox yMax] > [$row_box yMin] && [$obox yMin] < [$row_box yMax]} {
      lappend taken [list [expr {[$obox xMin] - $margin}] [expr {[$obox xMax] + $margin}]]
    }
  }
  set top_fixed 0
  set ::top_row_fixed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set all_top 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set lbox [$load getBBox]
      if {[$load getPlacementStatus] ne "FIRM" || ![[$load getMaster] isSequential] || [$lbox yMin] != $row_y
          || [[$iterm getMTerm] getName] ne "CLK"} {
        set all_top 0
        break
      }
      lappend xs [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
    }
    if {!$all_top || ![llength $xs]} continue
    set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set step 0} {$step < 4000 && $best eq ""} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$middle + $sign * $step * $site_width}]
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set free 1
        foreach range $taken {
          lassign $range a b
          if {$b > $x && $a < $x + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set best $x
          break
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 58 "no free site in the top row for [$inst getName]"
      continue
    }
    ::fix_in_top_row $inst $top_row $best
    lappend taken [list [expr {$best - $margin}] [expr {$best + $width + $margin}]]
    lappend ::top_row_fixed [$inst getName]
    incr top_fixed
    utl::info FLW 59 [format "%s fixed in the top row, %.1f um from the middle of its %d registers" \
      [$inst getName] [ord::dbu_to_microns [expr {abs($best - $middle)}]] [llength $xs]]
  }
}

set ::balance_prefix clock_balance
::balance_clock clk_core 8
::balance_clock ts_clk 8

# subtree balancing
# the large branches keep the builder's own spread of up to 0.35 ns between
# their subtrees, so in the sized plan each buffer whose latest register is
# early against the latest register under a sibling is delayed by the
# difference, and the branches are then balanced again. A trim of each early
# leaf instead took 84 to 174 cells to reach the 95th percentile and 962 to
# reach the latest register.
proc ::subtree_balance {clock_name rounds} {
  set inserted 0
  set ::balance_new {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set latest [dict create]
    set parent_of [dict create]
    foreach register [::rising_registers $clock_name] {
      lassign $register pin inst arrival
      set node [::driver_inst [[$inst findITerm CLK] getNet]]
      while {$node ne ""} {
        set master [[$node getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        set name [$node getName]
        if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
          dict set latest $name $arrival
        }
        set up [::driver_inst [[$node findITerm A] getNet]]
        if {$up eq ""} break
        dict set parent_of $name [$up getName]
        set node $up
      }
    }
    set children [dict create]
    dict for {name parent} $parent_of {
      dict lappend children $parent $name
    }
    set moved 0
    dict for {parent kids} $children {
      if {[llength $kids] < 2} continue
      set target [tcl::mathfunc::max {*}[lmap kid $kids {dict get $latest $kid}]]
      foreach kid $kids {
        # a delay cell ahead of a buffer fixed in the top row would be
        # legalized away from it, into a long wire
        if {$kid in $::top_row_fixed} continue
        set need [expr {$target - [dict get $latest $kid]}]
        if {$need < $::balance_tolerance} continue
        set cell [::delay_cell $need 0.05]
        if {$cell eq ""} continue
        set load [[ord::get_db_block] findInst $kid]
        set name clock_subtree_${clock_name}_[incr inserted]
        insert_buffer -load_pins [get_pins $kid/A] -buffer_cell $cell -location [::inst_centre $load] \
          -buffer_name $name -net_name ${name}_net
        lappend ::balance_new [::driver_inst [[$load findITerm A] getNet]]
        incr moved
      }
    }
    utl::info FLW 51 [format "%s subtree round %d: %d subtrees delayed" $clock_name $round $moved]
    if {$moved == 0} break
  }
  foreach cell $::balance_new {
    $cell setDoNotTouch 1
    lappend ::balance_all $cell
  }
  utl::info FLW 52 "$clock_name: $inserted subtree delay cells"
}

if {$::sized_plan} {
  foreach cell $::balance_all {
    $cell setDoNotTouch 0
  }
  set ::balance_tolerance 0.1
  ::subtree_balance clk_core 3
  ::subtree_balance ts_clk 3
  foreach cell $::balance_all {
    $cell setDoNotTouch 0
  }
  set ::balance_prefix clock_rebalance
  ::balance_clock clk_core 4
  ::balance_clock ts_clk 4
}

# supplies of the balancing cells
# global_connect leaves a dont_touch instance alone, so the mark is lifted
# around it
foreach cell $::balance_all {
  $cell setDoNotTouch 0
}
global_connect
foreach cell $::balance_all {
  $cell setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 64 "$unconnected supply pins on no net after the clock balancing"
}

# nets into the output pads (the 133 MHz grade)
# With both corners loaded the flow times the depth bus against the slow
# corner's depth_clk latency at the fast one. At 7.5 ns that false setup miss
# drew this repair into the forwarded clock: on the grade's first trial it put
# two sg13g2_buf_1 between the divider and its pad, and sign-off then read the
# depth bus hold at -2.20 ns at slow. These nets stay held from here on.
if {[info exists ::env(HOLD_PAD_NETS)] && $::env(HOLD_PAD_NETS)} {
  set held 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm c2p] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  utl::info FLW 66 "$held nets into output pads held"
}

# setup and hold repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# clock slew at the registers
# sign-off's clock slew limit is 150 ps at typical, which came to about
# 0.21 ns at slow on the layouts read (see the far registers above). The flow
# has no typical corner, and the placement estimate read 0.16 ns at slow on
# trial H's two far registers, which saw 0.29 ns after routing, so the sized
# plan names each register clock pin over 0.12 ns at slow on that estimate
if {$::sized_plan} {
  estimate_parasitics -placement
  set over 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isSequential] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= 0.12} continue
    utl::warn FLW 60 [format "clock slew %.3f ns at slow at %s" $slew [get_full_name $pin]]
    incr over
  }
  utl::info FLW 61 "$over register clock pins over 0.12 ns of slew at slow"
}
