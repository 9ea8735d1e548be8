set block [ord::get_db_block]

# nets under a gated clock, through the tree's buffers, that drive registers
proc ::register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        incr registers
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# memory clock pins onto the register tree
# both pins of a memory join the leaf of their own gated clock that lies
# nearest to them and still has room for two loads under the fanout limit of 8
set pins_by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry macro pin net_name
  dict lappend pins_by_macro [list $macro $net_name] $pin
}
dict for {key pins} $pins_by_macro {
  lassign $key macro net_name
  set inst [$block findInst $macro]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 44 "the clock net $net_name of $macro is gone after the tree"
  }
  set best ""
  foreach leaf [::register_leaves $root] {
    set loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads + [llength $pins] > 8} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 42 "no leaf of $net_name has room for the clock pins of $macro"
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $best
  }
  utl::info FLW 43 "$macro clock on [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its pins"
}

# constraints with the tree built
# SDC_FILE is no longer set at this stage, so the flow passes the path on
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)

# port registers onto the mean arrival
# a delay cell goes ahead of each leaf buffer of the given registers, so that
# the leaf keeps its drive and the clock pins their slew
proc ::delay_leaves {registers delay_cell name} {
  set block [ord::get_db_block]
  set leaves {}
  set count 0
  foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    if {![[$inst getMaster] isSequential]} continue
    incr count
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [[$iterm getInst] getName] 1
      }
    }
  }
  set index 0
  foreach leaf [dict keys $leaves] {
    set buffer [$block findInst $leaf]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      utl::error FLW 45 "$leaf drives port registers and is no clock buffer"
    }
    insert_buffer -load_pins [get_pins $leaf/A] -buffer_cell $delay_cell \
      -buffer_name ${name}_$index -net_name ${name}_net_$index
    set_dont_touch [get_cells ${name}_$index]
    incr index
  }
  utl::info FLW 46 "$name: $index delay cells ahead of the leaves of $count port registers"
}

estimate_parasitics -placement

# the depth output registers hang on a short gated branch that reaches them
# about 0.7 ns (slow) ahead of the mean arrival of clk_core, beyond the 0.5 ns
# allowed at port registers and 0.5 ns short of hold against depth_clk
set depth_registers [get_fanin -to [get_ports {depth_data[*] depth_valid depth_frame_start}] \
  -startpoints_only -only_cells]
::delay_leaves $depth_registers sg13g2_dlygate4sd3_1 depth_clock_delay

# the timestamp pad registers sit on the first leaves of ts_clk, 0.4 ns (slow)
# ahead of its mean arrival, which the FIFO's gated entries set
set timestamp_registers [get_fanout -from [get_ports {ts_data[*] ts_valid ts_line_start ts_shot_start}] \
  -endpoints_only -only_cells]
::delay_leaves $timestamp_registers sg13g2_dlygate4sd1_1 timestamp_clock_delay

# setup and hold repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
