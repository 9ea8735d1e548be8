# flow settings
# read line by line, since some values in the file are not valid Tcl, and with
# the flow's scripts named from FLOW_HOME rather than from the file's folder
set settings [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings] \n] {
  if {[regexp {^set env\((\w+)\) "(.*)"$} $line -> name value]} {
    set ::env($name) [string map [list {$::env(FLOW_HOME)} $::env(FLOW_HOME)] $value]
  }
}
close $settings
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out $::env(PLACE_REPORT_DIR)
file mkdir $out
set block [ord::get_db_block]
set failures {}

# constraints
# the source constraints are read again on the placed netlist, so that one that
# matches nothing shows up here rather than being dropped by write_sdc
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]
if {$unmatched > 0} {
  lappend failures "$unmatched constraint(s) match nothing"
}

# the forwarded depth_clk port is the source of its own generated clock, so it
# carries no output delay and is the one endpoint left unconstrained
set clock_outputs {depth_clk}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained {}
set listing 0
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoints?} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {$name ni $clock_outputs} {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoint(s): [lrange $unconstrained 0 9]"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % 5 || [$box yMin] % 5} {
    lappend failures "illegal macro [$inst getName]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
  lappend failures "placement: $message"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pin(s) on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# timing at placement
estimate_parasitics -placement
utl::redirectFileBegin $out/timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_min_period
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# congestion
# a global route on the placed cells, before the clock tree, on the flow's layers
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $out/congestion.rpt

# picture
set image [file join $out place.png]
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1200.0}]
gui::show "
  gui::fit
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  save_image -resolution $resolution $image
" false

if {[llength $failures]} {
  utl::error FLW 30 "placement checks failed: [join $failures {; }]"
}
utl::info FLW 31 "placement checks passed"
