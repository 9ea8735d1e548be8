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
# and hold on those parasitics with the ECO margins, legalization of the new
# and resized cells only, incremental global and detailed route, supply
# connection, then the antenna rounds that ORFS would otherwise have run
# before this hook (SKIP_ANTENNA_REPAIR_POST_DRT).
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

  # cells before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # legalization of new and resized cells only
  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  utl::info FLW 93 "route repair: $changed new or resized cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental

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
  ::route_repair_slacks "after, on estimates for the rerouted nets"
}

::route_repair
