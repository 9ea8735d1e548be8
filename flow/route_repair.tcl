# timing repair on the routed layout (POST_DETAIL_ROUTE_TCL)
#
# Runs in the detailed router's own session, after its first route. The
# router keeps its copy of the design in step with every database edit, as it
# does for the diodes of an antenna round, so the repaired nets are routed
# again incrementally. A database read into a new session was not: the router
# then saw non-orthogonal stubs (DRT-1010) or hundreds of thousands of
# violations on untouched routes (see the run record of the ECO trial).
#
# Steps: extraction as sign-off extracts, repair of slew, capacitance, setup
# and hold on those parasitics with the ECO margins, the memory diodes back
# on their pins' nets, legalization of the new and resized cells only,
# incremental global and detailed route, supply connection, then the antenna
# rounds that ORFS would otherwise have run before this hook
# (SKIP_ANTENNA_REPAIR_POST_DRT).
#
# Kept out of the repair:
# - the clock network: the repair does not buffer or size clock nets, and no
#   clock cell moves (ECO round 1 lost setup and hold by moving branch
#   buffers);
# - the nets into the output pads: with both corners in one session, the
#   forwarded depth_clk takes the slow corner's latency at the fast corner
#   too, so the depth bus outputs read hold misses that sign-off, one corner
#   at a time, does not see.

source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

proc ::route_repair_slacks {label} {
  foreach corner {slow fast} {
    utl::info FLW 90 [format "route repair %s, %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::info FLW 91 [format "route repair %s: %d slew, %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# master of each cell, before an edit
proc ::cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# legalization of the cells that are new or resized since the snapshot, the
# rest locked in place, then supply connection and the end of the incremental
# global route; returns the number of such cells
proc ::legalize_changed {block before} {
  set locked {}
  set origins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set origins $inst [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # long moves, where the rows near the resizer's point are full
  dict for {inst origin} $origins {
    lassign $origin x0 y0
    lassign [$inst getLocation] x y
    set moved [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    if {$moved > 20} {
      utl::warn FLW 89 [format "route repair: %s (%s) moved %.1f um in legalization" \
        [$inst getName] [[$inst getMaster] getName] $moved]
    }
  }

  check_placement -verbose
  global_connect
  global_route -end_incremental
  return [dict size $origins]
}

# antenna violations that the diode rounds leave
# A diode that the router joins above the violating layer does not count on
# that layer: in the fourth and fifth runs one net, from a hold delay cell to a
# buf_1 input 181 um away over Metal2, kept a ratio of 209.99 against 200 after
# three rounds. The gate's own area counts: each input still in violation gets
# the smallest cell of its family (same name up to the drive suffix) whose
# gate area brings the worst ratio to ANTENNA_GATE_TARGET of the limit, and its
# nets are routed again.

# gate area of each input pin, from the cells' LEF: dict master pin area
proc ::lef_gate_areas {lef} {
  set areas [dict create]
  set macro ""
  set pin ""
  set f [open $lef]
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$macro ne "" && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      if {![dict exists $areas $macro $pin] || [dict get $areas $macro $pin] < $area} {
        dict set areas $macro $pin $area
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name]} {
      if {$name eq $pin} { set pin "" }
      if {$name eq $macro} { set macro ""; set pin "" }
    }
  }
  close $f
  return $areas
}

# violating pins of a check_antennas report: dict inst/pin {master worst-ratio-over-limit}
proc ::antenna_report_pins {report} {
  set pins [dict create]
  set pin ""
  set ratio ""
  set f [open $report]
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set ratio ""
    } elseif {[regexp {area ratio:\s+([0-9.eE+-]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.eE+-]+).*\(VIOLATED\)} $line -> limit]} {
      if {$pin eq "" || $ratio eq "" || $limit <= 0} {
        close $f
        utl::error FLW 96 "antenna report $report: a violation without its pin or ratio: $line"
      }
      set over [expr {$ratio / $limit}]
      if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $over} {
        dict set pins $pin [list $master $over]
      }
    }
  }
  close $f
  return $pins
}

proc ::antenna_gates {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_2_antenna_gates.log
  if {[check_antennas -report_file $report] == 0} {
    utl::info FLW 95 "route repair: no antenna violation left for gate sizing"
    return
  }
  set areas [::lef_gate_areas $::env(SC_LEF)]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { lappend masters [$master getName] }
  }
  set dont_use $::env(DONT_USE_CELLS)

  global_route -start_incremental
  set before [::cell_masters $block]
  set sized 0
  dict for {pin entry} [::antenna_report_pins $report] {
    lassign $entry master over
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
      utl::error FLW 97 "antenna report: pin name $pin without an instance"
    }
    if {![dict exists $areas $master $term] || ![regexp {^(.*_)[0-9]+$} $master -> family]} {
      utl::warn FLW 98 "antenna: $pin ($master) has no larger cell of its family; left as it is"
      continue
    }
    set need [expr {[dict get $areas $master $term] * $over / $::env(ANTENNA_GATE_TARGET)}]
    set best ""
    foreach name $masters {
      set suffix [string range $name [string length $family] end]
      if {[string first $family $name] != 0 || ![string is digit -strict $suffix]} continue
      if {![dict exists $areas $name $term] || [dict get $areas $name $term] < $need} continue
      set barred 0
      foreach pattern $dont_use { if {[string match $pattern $name]} { set barred 1 } }
      if {$barred} continue
      set width [[[ord::get_db] findMaster $name] getWidth]
      if {$best eq "" || $width < $best_width} {
        set best $name
        set best_width $width
      }
    }
    if {$best eq ""} {
      utl::warn FLW 98 "antenna: $pin ($master) has no cell of its family with $need um2 of gate; left as it is"
      continue
    }
    # with both corners loaded, each cell has one Liberty cell per corner
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells $best] 0]
    utl::info FLW 99 [format "antenna: %s %s to %s, ratio %.3f of the limit" $pin $master $best $over]
    incr sized
  }
  if {$sized == 0} {
    global_route -end_incremental
    return
  }
  ::legalize_changed $block $before
  detailed_route {*}$::all_args
  utl::info FLW 95 "route repair: $sized cells sized for antenna, [check_antennas] nets still in violation"
}

# memory diodes back on their pins' nets
# The repair counts a diode's pin against the fanout limit of 8, which
# sign-off sets aside, so it splits some memory nets and leaves diodes behind
# on the old net. After the repair each such diode is moved to the net of the
# pin that it was placed for, unless it is the old net's last load, and a pin
# still without a diode gets a new one. No repair may follow these edits: the
# repair commands stop on parasitics that an edit left invalid (EST-0104).
proc ::restore_macro_diodes {block} {
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set pin [::macro_diode_pin $inst]
    if {$pin ne ""} {
      dict set diodes $pin $inst
    }
  }
  set moved 0
  set kept 0
  foreach target [::missing_macro_diodes $block] {
    set iterm [lindex $target 0]
    set name [::pin_name $iterm]
    if {![dict exists $diodes $name]} continue
    set diode_pin [[dict get $diodes $name] findITerm A]
    set old_net [$diode_pin getNet]
    set loads 0
    foreach other [$old_net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads < 2} {
      incr kept
      continue
    }
    set net [$iterm getNet]
    set held [list [$old_net isDoNotTouch] [$net isDoNotTouch]]
    $old_net setDoNotTouch 0
    $net setDoNotTouch 0
    $diode_pin disconnect
    $diode_pin connect $net
    $old_net setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    incr moved
  }
  utl::info FLW 163 "route repair: $moved memory diodes moved back to their pins' nets, $kept kept as their nets' last load"
  ::add_macro_diodes $block
}

proc ::route_repair {} {
  set block [ord::get_db_block]
  set prefix $::env(RESULTS_DIR)/5_2_repair

  # parasitics
  # estimates first, so that the nets the repair changes are estimated from
  # their incremental global routes; then every net takes its extracted
  # values. The cut resistances go back to the flow's values afterwards.
  estimate_parasitics -global_routing
  set replaced [::lef_cut_resistance]
  ::write_corner_spef $prefix
  set tech [ord::get_db_tech]
  foreach {layer ohms} $replaced {
    [$tech findLayer $layer] setResistance $ohms
  }
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
  ::route_repair_slacks "before"

  # nets into the output pads
  set held_nets {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
  utl::info FLW 92 "route repair: [llength $held_nets] nets into output pads held"

  set before [::cell_masters $block]

  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  ::restore_macro_diodes $block

  set changed [::legalize_changed $block $before]
  utl::info FLW 93 "route repair: $changed new or resized cells"

  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  detailed_route {*}$::all_args

  # antenna rounds, as ORFS runs them
  set rounds 0
  while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
  utl::info FLW 94 "route repair: $rounds antenna rounds after the repair"
  ::antenna_gates
  ::route_repair_slacks "after, on estimates for the rerouted nets"
}

::route_repair
