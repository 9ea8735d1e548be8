# memory input buffers
# A net that reaches the inputs of several memories (the BIST controller's
# broadcast address, data and enables, and the line buffer's shared write
# data) gets one buffer at each memory, beside that memory's pins, driving
# only those pins. Each memory input then sees a short stub from its own
# buffer, and the repair buffers the trunk between the buffers against the
# cells' limits. On the routed layout of the second sign-off run, twelve
# memory inputs broke the memories' input transition limit of 0.595 ns at the
# slow corner (worst 1.265 ns) on nets of one buffer that ran to three
# memories in different rows, round the ends of the rows.
source [file join [file dirname [file normalize [info script]]] memory_pins.tcl]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
if {$buffer_master eq "NULL"} {
  utl::error FLW 70 "no sg13g2_buf_4 for the memory input buffers"
}
set offset [ord::microns_to_dbu 4]

# groups of one net's pins on one memory
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # clock pins get their buffers in the clock tree stage
    if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
    set memories {}
    set constant 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set constant 1
      }
      if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} {
        lappend memories [[$other getInst] getName]
      }
    }
    if {$constant || [llength [lsort -unique $memories]] < 2} continue
    dict lappend groups [list [$net getName] [$inst getName]] $iterm
  }
}

# one buffer for each group, just outside the memory's edge at the middle of
# the group's pins
set index 0
dict for {key iterms} $groups {
  lassign $key net_name inst_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  lassign [::memory_pin_point $inst $iterms $offset] x y

  set buffer [odb::dbInst_create $block $buffer_master macro_input_buffer_$index]
  set stub [odb::dbNet_create $block macro_input_$index]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $stub
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $stub
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
utl::info FLW 71 "$index memory input buffers on [llength [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]] nets shared by several memories"
