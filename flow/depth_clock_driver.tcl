# forwarded clock driver
# The register that makes depth_clk is fixed under its pad in the top row,
# and its output also feeds the divider's own logic and the scan chain in the
# band below. On the fourth route's layout that net carried 0.25 pF at the
# slow corner (1.57 ns of slew at the register), which put the depth_clk edge
# at its pad 0.27 ns later than on the third route's layout, and the depth bus
# missed its hold at the pads by 0.139 ns. The loads other than the pad now
# hang on a buffer fixed beside the register, so the register drives only
# the pad's input next to it. The data registers keep their nets: a faster
# data edge would take from the same hold margin.
set block [ord::get_db_block]
set bterm [$block findBTerm depth_clk]
if {$bterm eq "NULL"} {
  utl::error FLW 80 "no depth_clk port"
}
set pad {}
foreach iterm [[$bterm getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
if {$pad eq {}} {
  utl::error FLW 81 "no pad cell on depth_clk"
}
set net [[$pad findITerm c2p] getNet]
set register {}
set others {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set register [$iterm getInst]
  } elseif {[$iterm getInst] ne $pad} {
    lappend others $iterm
  }
}
if {$register eq {} || ![[$register getMaster] isSequential] || [$register getPlacementStatus] ne "FIRM"} {
  utl::error FLW 82 "the pad of depth_clk is not driven by a fixed register"
}
if {[llength $others] == 0} {
  utl::error FLW 83 "the depth_clk register drives only its pad; nothing to move"
}

# the site west of the register, in its row
set master [[ord::get_db] findMaster sg13g2_buf_2]
set box [$register getBBox]
set row {}
foreach candidate [$block getRows] {
  if {[[$candidate getBBox] yMin] == [$box yMin]} {
    set row $candidate
  }
}
set site_width [[$row getSite] getWidth]
set x [expr {[$box xMin] - [$master getWidth]}]
set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site_width * $site_width}]
foreach inst [$block getInsts] {
  if {$inst eq $register || ![$inst isPlaced]} continue
  set other [$inst getBBox]
  if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] && [$other xMax] > $x && [$other xMin] < [$box xMin]} {
    utl::error FLW 84 "the site west of [$register getName] holds [$inst getName]"
  }
}
# the blockage over the row's free sites gives way to the buffer
source [file join [file dirname [file normalize [info script]]] row_blockage.tcl]
::open_row_blockage $block $x [expr {$x + [$master getWidth]}] [$box yMin] [$box yMax]

set buffer [odb::dbInst_create $block $master depth_clk_internal_buffer]
set internal [odb::dbNet_create $block depth_clk_internal]
foreach iterm $others {
  $iterm disconnect
  $iterm connect $internal
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $internal
$buffer setOrient [$row getOrient]
$buffer setLocation $x [$box yMin]
$buffer setPlacementStatus FIRM
# kept from resizing, which would widen it into the blockage; its supplies are
# connected first, since global_connect passes over it once it is marked
global_connect
$buffer setDoNotTouch 1
utl::info FLW 85 "[llength $others] loads of [$register getName] moved behind depth_clk_internal_buffer, fixed beside it"
