source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# database fixes on the routed layout, with no new routing
# The first ECO round (repair on the extracted parasitics, branch buffers
# moved to their loads, incremental routing) lost setup and hold: the moved
# buffers lengthened the nets behind their delay cells, and clk_core's latest
# register arrival rose from 3.35 to 4.52 ns (slow). It also left 18 antenna
# violations, since it had no antenna round. This stage keeps only the fixes
# that need no routing. A later trial read the routed database back into the
# detailed router to reroute the nets of a repair, and the router saw 480,821
# violations (shorts and minimum areas on the untouched routes) at its first
# pass. Timing repair on the routed layout therefore runs inside the detailed
# router's own session (route_repair.tcl, a hook of the route stage).

# supplies
# the repair steps after the clock tree insert cells whose supply pins stay on
# no net until the final report's global_connect, which leaves a dont_touch
# instance alone. Every cell is connected here, with the mark lifted around it
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
utl::info FLW 63 "ECO: $unconnected supply pins on no net after global_connect"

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

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close [open $::env(RESULTS_DIR)/5_eco.ok w]
