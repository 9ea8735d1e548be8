source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# constraints and extracted parasitics
# the stage's SDC is read again so that the port budgets see the routed tree
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
set_propagated_clock [all_clocks]
# nets that the repair changes fall back to placement estimates
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_PREFIX)_slow.spef
read_spef -corner fast $::env(ECO_SPEF_PREFIX)_fast.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# placement before the change
proc ::placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [::placement_of $inst] $nets]
}

# clock buffers of the balancing
# each branch's own buffer went in beside one of its registers, and a branch
# whose registers lie 400 um apart got 232 ps of clock slew (typical corner,
# 150 allowed): the buffer moves to the middle of its loads at the tree's size
set tree_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clock_balance_*_own* [$inst getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} continue
  $inst setDoNotTouch 0
  $inst swapMaster $tree_buffer
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr moved
}
utl::info FLW 61 "ECO: $moved branch buffers moved to their loads and sized as the tree's"

# repair
# buffers added here are timed on placement estimates until they are routed
# the cells' Liberty allows a fanout of 8, which repair_design enforces only
# when the constraints state it; hold buffers added at global route had put
# two nets over it (11 and 9 loads)
set_max_fanout 8 [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# wires of every net whose pins were added, removed, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [::placement_of $inst]} {
    dict unset before $name
    continue
  }
  dict unset before $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name entry} $before {
  foreach net_name [lindex $entry 1] {
    dict set touched $net_name 1
  }
}
set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 60 "ECO: wires of $destroyed nets removed for rerouting"

# routing
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# ports on Metal5
# the specification keeps every signal, ports included, on Metal1 to Metal5.
# Each signal port sits on its bond pad, whose pin reaches every metal, so the
# port's pin is drawn on that pad's Metal5 in place of TopMetal2
set metal5 [[ord::get_db_tech] findLayer Metal5]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes eq {}} continue
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
    incr ports
  }
}
utl::info FLW 62 "ECO: $ports port pins moved from TopMetal2 to Metal5 on their bond pads"

# fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
