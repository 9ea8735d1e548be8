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

# repair
# buffers added here are timed on placement estimates until they are routed
# the cells' Liberty allows a fanout of 8, which repair_design enforces only
# when the constraints state it; hold buffers added at global route had put
# two nets over it (11 and 9 loads)
set_max_fanout 8 [current_design]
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
