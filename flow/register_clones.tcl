# register clones at the memories
# Each register named in MEMORY_CLONES (by its output net) gets one copy at
# every memory that its output reaches, on the same data, clock and reset,
# and that copy alone drives the memory's pins; a register that drives
# nothing else is moved to the first memory itself. At 7.5 ns the BIST data
# register, one flop whose output crossed the die to all eleven memories
# through some 25 repeaters, missed setup at the vote memories by 0.55 ns at
# the 133 MHz grade's trial global route. The copies move that wire to the
# register's own input path, which has a whole cycle.
source [file join [file dirname [file normalize [info script]]] memory_pins.tcl]
set block [ord::get_db_block]
set offset [ord::microns_to_dbu 4]
set count 0

foreach name $::env(MEMORY_CLONES) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 170 "register clones: no net $name"
  }
  set register {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq {} || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
    utl::error FLW 171 "register clones: $name is not driven by a register"
  }

  # the net's pins on each memory
  set memories [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      dict lappend memories [$inst getName] $iterm
    }
  }
  if {[dict size $memories] < 2} {
    utl::error FLW 172 "register clones: $name reaches [dict size $memories] memories"
  }

  # with no other load the register itself serves the first memory
  set others [expr {[llength [$net getITerms]] - 1}]
  dict for {memory iterms} $memories {
    incr others [expr {-[llength $iterms]}]
  }
  set first 1

  dict for {memory iterms} $memories {
    lassign [::memory_pin_point [$block findInst $memory] $iterms $offset] x y

    set register_master [$register getMaster]
    if {$first && $others == 0} {
      set clone $register
    } else {
      set clone [odb::dbInst_create $block $register_master "[$register getName]_clone_$count"]
      foreach iterm [$register getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      set output [odb::dbNet_create $block "${name}_clone_$count"]
      [$clone findITerm Q] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      incr count
    }
    $clone setLocation [expr {$x - [$register_master getWidth] / 2}] [expr {$y - [$register_master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    set first 0
  }
}
global_connect
utl::info FLW 173 "register clones: $count copies at the memories of [llength $::env(MEMORY_CLONES)] register(s)"
