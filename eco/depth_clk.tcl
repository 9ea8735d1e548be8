# depth_clk tap ECO on the route repair's final database
#
# The divider's clock inverter is moved from a leaf of clk_core's ungated
# branch to a new buffer on the input of that branch's last balancing delay
# cell, because behind the whole chain depth_clk reaches its pad too late
# against the gated depth data (hold +0.438 ns at slow on release 1.1). The
# tap must stay ungated, since the divider toggles outside frames and during
# BIST.
#
# The same stage mends, on the same route, the last electrical misses of the
# start: every signal pin over the flow's slew limit at either corner of the
# start's extraction gets a buffer beside its driver that drives that pin
# alone, with its memory diode, and the inverter gets a diode beside it in the
# top row.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow row_blockage.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow macro_diodes.tcl]
load_design 5_depth_start.odb 5_depth_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# the project's setting proc, kept local because this stage is restarted
# only when this script or its makefile changes
proc ::eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc ::um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc ::is_clock_gate {master} {
  return [string match *lgcp* [$master getName]]
}

set buffer_name [::eco_setting ECO_DEPTH_BUFFER sg13g2_buf_8]
set buffer_master [$db findMaster $buffer_name]
set skip [::eco_setting ECO_DEPTH_SKIP 1]
if {$buffer_master eq "NULL"} {
  utl::error FLW 120 "no master $buffer_name"
}

# the divider register: the fixed register that drives depth_clk's pad
set bterm [$block findBTerm depth_clk]
if {$bterm eq "NULL"} {
  utl::error FLW 121 "no depth_clk port"
}
set pad {}
foreach iterm [[$bterm getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
set driver [::net_driver [[$pad findITerm c2p] getNet]]
if {$driver eq {} || ![[[$driver getInst] getMaster] isSequential]} {
  utl::error FLW 122 "the pad of depth_clk is not driven by a register"
}
set divider [$driver getInst]
set clock_pin [$divider findITerm CLK]
set inverter_out [::net_driver [$clock_pin getNet]]
set inverter [$inverter_out getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
  utl::error FLW 123 "the clock of [$divider getName] is not driven by an inverter"
}
set inverter_in [$inverter findITerm A]
set old_net [$inverter_in getNet]

# walk from the inverter back to clk_core's pad; every cell on the way is a
# buffer or a balancing delay cell, and none is a clock gate
set path {}
set net $old_net
while {1} {
  set iterm [::net_driver $net]
  if {$iterm eq {}} {
    utl::error FLW 124 "net [$net getName] on the way to clk_core has no driver"
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isPad]} {
    break
  }
  if {[::is_clock_gate $master]} {
    utl::error FLW 125 "[$inst getName] on the way from the divider to clk_core is a clock gate"
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    utl::error FLW 126 "[$inst getName] ([$master getName]) on the way to clk_core has no input A"
  }
  lappend path $inst
  set net [$input getNet]
}
if {[[[$iterm getInst] findITerm p2c] getNet] ne $net || [$iterm getInst] ne [$block findInst u_pad_clk_core]} {
  utl::error FLW 127 "the way back from the divider does not end at clk_core's pad"
}

# the balancing chain: the delay cells named by the tree stage, nearest the
# tree first
set chain {}
foreach inst $path {
  if {[string match clock_balance_* [$inst getName]]} {
    lappend chain $inst
  }
}
utl::info FLW 128 "depth_clk: divider [$divider getName], inverter [$inverter getName] on [$old_net getName]; [llength $path] cells back to the pad, [llength $chain] of them balancing cells"
foreach inst $path {
  set box [$inst getBBox]
  utl::info FLW 129 [format "depth_clk: way back: %s (%s) at (%s, %s) on %s" [$inst getName] \
    [[$inst getMaster] getName] [::um [$box xMin]] [::um [$box yMin]] [[[$inst findITerm A] getNet] getName]]
}
if {[llength $chain] <= $skip} {
  utl::error FLW 130 "the balancing chain has [llength $chain] cells; the tap skips $skip"
}
set skipped [lindex $chain [expr {$skip - 1}]]
set tap [[$skipped findITerm A] getNet]
set tap_driver [[::net_driver $tap] getInst]
utl::info FLW 131 "depth_clk: tap [$tap getName], the input of [$skipped getName] ([[$skipped getMaster] getName]), driven by [$tap_driver getName] ([[$tap_driver getMaster] getName])"

# signal pins over their slew limit on the start's extraction
# the route repair judges slews on its own extraction before its last
# reroute, and release 1.3's start left a vote memory's A_REN 0.026 ns over
read_spef -corner slow $::env(RESULTS_DIR)/5_depth_start_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_depth_start_fast.spef
set report $::env(REPORTS_DIR)/5_depth_slew_start.rpt
report_check_types -max_slew -violators -no_line_splits -digits 4 > $report
set slew_pins {}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line end] ne "(VIOLATED)"} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    utl::error FLW 137 "depth_clk: slew report names no pin: $line"
  }
  if {[lsearch -exact $slew_pins $pin] < 0} {
    lappend slew_pins $pin
  }
}
close $stream
utl::info FLW 138 "depth_clk: [llength $slew_pins] pins over their slew limit on the start, pad cells' pins included"

# placement windows beside the tap's driver and each slow pin's driver,
# freed of filler cells
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [ord::microns_to_dbu 30]
set anchor [$tap_driver getBBox]
set x0 [$anchor xMin]
set y0 [$anchor yMin]
set windows [list [list $x0 $y0]]
set slew_drivers {}
set core_pins {}
foreach pin $slew_pins {
  set iterm [sta::sta_to_db_pin $pin]
  # the pad cells' board side is timed into the board load, not repaired
  if {[[[$iterm getInst] getMaster] isPad]} continue
  lappend core_pins $pin
  set driver [::net_driver [$iterm getNet]]
  if {$driver eq {} || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    utl::error FLW 139 "depth_clk: [get_full_name $pin] is not on a driven signal net"
  }
  lappend slew_drivers $driver
  set box [[$driver getInst] getBBox]
  lappend windows [list [$box xMin] [$box yMin]]
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x y
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width &&
        [$box yMax] > $y - 2 * $row_height && [$box yMin] < $y + 3 * $row_height} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 132 "depth_clk: $removed filler cells removed in [llength $windows] windows"

global_route -start_incremental

# the new buffer and net; the net takes the old clock net's routing rule
set buffer [odb::dbInst_create $block $buffer_master depth_clk_tap_buffer]
set new_net [odb::dbNet_create $block depth_clk_tap]
$new_net setSigType CLOCK
if {[$old_net getNonDefaultRule] ne "NULL"} {
  $new_net setNonDefaultRule [$old_net getNonDefaultRule]
}
# the inverter and the clock nets carry the tree stage's dont_touch, lifted
# for the reconnection only
set touched [list $inverter $tap $old_net]
set lifted {}
foreach object $touched {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend lifted $object
  }
}
[$buffer findITerm A] connect $tap
[$buffer findITerm X] connect $new_net
$inverter_in disconnect
$inverter_in connect $new_net
foreach object $lifted {
  $object setDoNotTouch 1
}
$buffer setLocation $x0 $y0
$buffer setPlacementStatus PLACED

# slew buffers, one beside each driver for all of its slow pins
set groups [dict create]
set drivers [dict create]
foreach pin $core_pins driver $slew_drivers {
  dict lappend groups [::pin_name $driver] $pin
  dict set drivers [::pin_name $driver] $driver
}
set slew_buffer_master [$db findMaster [::eco_setting ECO_SLEW_BUFFER sg13g2_buf_4]]
set new_cells [list $buffer]
set slew_nets {}
set index 0
dict for {driver_name pins} $groups {
  set driver [dict get $drivers $driver_name]
  set net [$driver getNet]
  set box [[$driver getInst] getBBox]

  # a memory pin's diode moves with it
  set pin_names [lmap pin $pins {::pin_name [sta::sta_to_db_pin $pin]}]
  set loads $pins
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [::macro_diode_pin $inst] in $pin_names} {
      lappend loads [get_pins [$inst getName]/A]
    }
  }
  insert_buffer -buffer_cell [$slew_buffer_master getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name depth_slew_buffer_$index -net_name depth_slew_net_$index
  set inst [[::net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
  if {$inst eq [$driver getInst] || [$inst getMaster] ne $slew_buffer_master} {
    utl::error FLW 140 "depth_clk: no buffer was inserted for [get_full_name [lindex $pins 0]]"
  }
  lappend new_cells $inst
  lappend slew_nets $net [[$inst findITerm X] getNet]
  utl::info FLW 141 "depth_clk: [$inst getName] ([$slew_buffer_master getName]) drives [join [lmap pin $pins {get_full_name $pin}] {, }] from [[$driver getInst] getName]"
  incr index
}

# memory diodes that the slew buffers' nets lack
# a memory's diode lands beyond the 40 um halo in front of its pins, so the
# fillers give way up to 60 um from the pin
set missing [::missing_macro_diodes $block]
if {$missing ne {}} {
  set removed 0
  set reach [ord::microns_to_dbu 60]
  foreach target $missing {
    set box [[lindex $target 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    foreach inst [$block getInsts] {
      if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width &&
          [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  utl::info FLW 144 "depth_clk: $removed filler cells removed for [llength $missing] memory diodes"
  set new_cells [concat $new_cells [::add_macro_diodes $block]]
}

# diode at the inverter's input
# the tap's net runs about 1.2 mm to the inverter, and the antenna rounds put
# their diodes 200 um away, since the divider's slot in the top row is full;
# the row blockage beside the slot is opened for the diode instead
set diode_master [$db findMaster sg13g2_antennanp]
set inverter_box [$inverter getBBox]
set row_y [$inverter_box yMin]
set diode_width [$diode_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set diode_x {}
for {set step 0} {$step < 40 && $diode_x eq {}} {incr step} {
  foreach x [list [expr {[$inverter_box xMax] + $step * $site_width}] \
      [expr {[$inverter_box xMin] - $diode_width - $step * $site_width}]] {
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $x + $diode_width && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
    set in_row 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $row_y && [$box xMin] <= $x && [$box xMax] >= $x + $diode_width} {
        set in_row 1
      }
    }
    if {$free && $in_row} {
      set diode_x $x
      break
    }
  }
}
if {$diode_x eq {}} {
  utl::error FLW 142 "depth_clk: no free site for a diode within 40 sites of [$inverter getName]"
}
::open_row_blockage $block $diode_x [expr {$diode_x + $diode_width}] $row_y [expr {$row_y + $row_height}]
set diode [odb::dbInst_create $block $diode_master depth_clk_tap_diode]
$diode setOrient [$inverter getOrient]
$diode setLocation $diode_x $row_y
$diode setPlacementStatus FIRM
[$diode findITerm A] connect $new_net
utl::info FLW 143 [format "depth_clk: %s placed at (%s, %s) beside %s" [$diode getName] [::um $diode_x] [::um $row_y] [$inverter getName]]

# only the new buffers move
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set box [$buffer getBBox]
utl::info FLW 133 [format "depth_clk: %s (%s) placed at (%s, %s)" [$buffer getName] [$buffer_master getName] \
  [::um [$box xMin]] [::um [$box yMin]]]

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies of the new cells, with the dont_touch marks lifted around them
set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}

# the touched nets are routed again
foreach net [concat [list $tap $old_net $new_net] $slew_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 134 "depth_clk: nets routed again: [$tap getName] [$old_net getName] [$new_net getName] [lmap net $slew_nets {$net getName}]"

# detailed route and the route stage's antenna rounds
set route_args [list -output_drc $::env(REPORTS_DIR)/5_depth_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_depth.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
# the diodes need free sites, which the filler cells of the start take, so
# the fillers are lifted for the rounds and placed again after them
set rounds 0
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_depth_antennas_routed.log]} {
  remove_fillers
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_depth_antennas.log]
utl::info FLW 135 "depth_clk: $rounds antenna rounds, $antennas nets in violation"
if {![design_is_routed]} {
  utl::error FLW 136 "depth_clk: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close [open $::env(RESULTS_DIR)/5_depth.ok w]
