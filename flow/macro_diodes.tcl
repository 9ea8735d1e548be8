# antenna diodes at the memories
# check_antennas judges a memory pin by its abstract, but the GDS holds the
# memory's own wire behind the pin, and there a driver or diode counts only
# from the metal that joins it. Every memory input therefore gets a diode in
# front of its pin, and every gate that a memory output drives gets one beside
# it. A repair that buffers such a net calls ::add_macro_diodes again for the
# pins left without one, and legalizes the new diodes with its own cells.

source [file join [file dirname [file normalize [info script]]] memory_pins.tcl]

proc ::macro_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lappend targets [list $iterm block]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
          lappend targets [list $load load]
        }
      }
    }
  }
  return $targets
}

proc ::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a diode serves the pin that it was placed for while both share a net
proc ::macro_diode_pin {diode} {
  set property [odb::dbStringProperty_find $diode macro_diode_pin]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc ::missing_macro_diodes {block} {
  set served [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set pin [::macro_diode_pin $inst]
    set net [[$inst findITerm A] getNet]
    if {$pin ne "" && $net ne "NULL"} {
      dict set served [list [$net getName] $pin] 1
    }
  }
  set missing {}
  foreach target [::macro_diode_targets $block] {
    set iterm [lindex $target 0]
    if {![dict exists $served [list [[$iterm getNet] getName] [::pin_name $iterm]]]} {
      lappend missing $target
    }
  }
  return $missing
}

# new diodes, placed at their pins for the legalizer; returns them
proc ::add_macro_diodes {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 160 "no sg13g2_antennanp for the memory diodes"
  }
  set index 0
  set added {}
  set kinds {block 0 load 0}
  foreach target [::missing_macro_diodes $block] {
    lassign $target iterm kind
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    if {$kind eq "block"} {
      lassign [::memory_pin_point [$iterm getInst] [list $iterm] [$master getHeight]] x y
      set x [expr {$x - [$master getWidth] / 2}]
      set y [expr {$y - [$master getHeight] / 2}]
    } else {
      set box [[$iterm getInst] getBBox]
      set x [$box xMax]
      set y [$box yMin]
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    odb::dbStringProperty_create $diode macro_diode_pin [::pin_name $iterm]

    # the tree stage marks clock nets dont_touch
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    dict incr kinds $kind
    lappend added $diode
  }
  utl::info FLW 161 "memory diodes: [dict get $kinds block] at memory inputs, [dict get $kinds load] at gates that memories drive"
  return $added
}

# legalization of the new diodes alone, the other cells locked in place
proc ::legalize_macro_diodes {block diodes} {
  set origins [dict create]
  foreach diode $diodes {
    dict set origins $diode [$diode getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $origins $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set farthest 0
  dict for {diode origin} $origins {
    lassign $origin x0 y0
    lassign [$diode getLocation] x y
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
  }
  utl::info FLW 162 [format "memory diodes: %d legalized, the farthest %.1f um from its pin" \
    [dict size $origins] [ord::dbu_to_microns $farthest]]
}
