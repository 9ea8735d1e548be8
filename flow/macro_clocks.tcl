set block [ord::get_db_block]

# memory clock pins
# the tree builder gives macro pins a tree of their own, which clocks a memory
# well ahead of the registers at its pins, so the pins leave their gated clock
# here and cts.tcl puts them on that clock's register tree once it is built
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 40 "[$inst getName]/$pin is on no net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 41 "[llength $::macro_clock_pins] memory clock pins held off the tree"
