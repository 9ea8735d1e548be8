set root [file dirname [file dirname [file normalize [info script]]]]

source [file join $root scripts timing_libraries.tcl]

proc fail {message} {
  puts "FAIL pulse width: $message"
  exit 1
}

set corner [setting PULSE_CORNER none]
set results [setting PULSE_RESULTS $root/build/flow/results/ihp-sg13g2/binturong/depth]
set database [setting PULSE_DB $results/6_final.odb]
set spef [setting PULSE_SPEF $results/6_final_$corner.spef]
set duties [setting PULSE_DUTY "0.20 0.67"]
set func_sdc binturong_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
set sdc $root/constraints/$func_sdc

# inputs
set libraries [timing_libraries $corner]
if {$libraries eq {}} {
  fail "PULSE_CORNER must be slow or fast"
}
foreach duty $duties {
  if {![string is double -strict $duty] || $duty <= 0.0 || $duty >= 1.0} {
    fail "PULSE_DUTY '$duty' is not a high phase between 0 and 1"
  }
}
foreach input [concat $libraries [list $database $spef $sdc]] {
  if {![file readable $input]} {
    fail "missing $input"
  }
}

# minimum pulse widths from the Liberty text
# the timer keeps the min_pulse_width tables but reports no pulse-width check
# for clk_core, so the tables are read here. rise_constraint bounds the high
# pulse and fall_constraint the low pulse.
proc pulse_minimums {library} {
  set channel [open $library]
  set text [regsub -all {\\[ \t]*\n} [read $channel] " "]
  close $channel
  set minimums [dict create]
  set cell ""
  set pin ""
  set pulse 0
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set pulse 0
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      set pulse 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set pulse 0
    } elseif {[regexp {timing_type\s*:\s*"?min_pulse_width\y} $line]} {
      set pulse 1
      set side ""
    } elseif {$pulse && [regexp {^\s*(rise|fall)_constraint\y} $line -> edge]} {
      set side [expr {$edge eq "rise" ? "high" : "low"}]
      set index {}
    } elseif {$pulse && $side ne "" && [regexp {index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
      set index [regexp -all -inline {[-+.0-9eE]+} $numbers]
    } elseif {$pulse && $side ne "" && [regexp {values\s*\(\s*"([^"]*)"} $line -> numbers]} {
      dict set minimums $cell/$pin $side [list $index [regexp -all -inline {[-+.0-9eE]+} $numbers]]
      set side ""
    } elseif {[regexp {^\s*internal_power\s*\(} $line]} {
      set pulse 0
    }
  }
  return $minimums
}

# a one-dimensional table at a slew, linear between and beyond its points
proc lookup {table slew} {
  lassign $table index values
  if {[llength $values] == 1 || [llength $index] < 2} {
    return [lindex $values 0]
  }
  set point 0
  while {$point < [llength $index] - 2 && $slew > [lindex $index $point+1]} {
    incr point
  }
  set x0 [lindex $index $point]
  set x1 [lindex $index $point+1]
  set y0 [lindex $values $point]
  set y1 [lindex $values $point+1]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set minimums [dict create]
foreach library $libraries {
  set minimums [dict merge $minimums [pulse_minimums $library]]
}

# design and parasitics
define_corners $corner
foreach library $libraries {
  read_liberty $library
}
read_db $database
set clock_tree_built 1
read_sdc $sdc
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set period [get_property [get_clocks clk_core] period]

# clock pins of clk_core
# physical-only cells have no Liberty port, and the timer crashes on a pin
# filter over them, so the pins are found from the Liberty cells instead
set clock_pins {}
foreach lib_cell [get_lib_cells */*] {
  set ports [get_lib_pins -quiet -of_objects $lib_cell -filter "is_clock==1"]
  if {$ports eq ""} continue
  set cell [get_name $lib_cell]
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
  if {$instances eq ""} continue
  foreach port $ports {
    foreach pin [get_pins -of_objects $instances -filter "lib_pin_name == [get_name $port]"] {
      lappend clock_pins [list $pin $cell/[get_name $port]]
    }
  }
}

# pin properties read before the first timing update crash the timer
worst_slack -max
set sinks {}
foreach entry $clock_pins {
  lassign $entry pin type
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  if {![dict exists $minimums $type]} {
    fail "[get_full_name $pin] ($type): no minimum pulse width in Liberty for either edge"
  }
  lappend sinks $entry
}
if {$sinks eq {}} {
  fail "no clock pin of clk_core found"
}

proc wrap {width period} {
  expr {$width - $period * floor($width / $period)}
}

set failed 0
set lowest 0.0
set highest 1.0
foreach duty $duties {
  create_clock -name clk_core -period $period -waveform [list 0 [expr {$period * $duty}]] [get_ports clk_core]
  set_propagated_clock [get_clocks clk_core]
  worst_slack -max

  # pulses at each pin
  # both edges take the same path, so each pulse is taken from the late
  # arrivals of both edges and from the early arrivals of both, whichever is
  # shorter, and never from a late edge against an early one
  set worst [dict create]
  foreach entry $sinks {
    lassign $entry pin type
    set late [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
    set early [expr {[get_property $pin arrival_min_fall] - [get_property $pin arrival_min_rise]}]
    set inverted [expr {$late < 0.0}]
    set late [wrap $late $period]
    set early [wrap $early $period]
    set pulses [list high [expr {min($late, $early)}] low [expr {$period - max($late, $early)}]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set group [expr {$inverted ? "$type, inverted" : $type}]
    dict incr worst $group,pins
    foreach side {high low} {
      set pulse [dict get $pulses $side]
      if {[dict exists $minimums $type $side]} {
        set minimum [lookup [dict get $minimums $type $side] $slew]
      } else {
        set minimum ""
      }
      set margin [expr {$minimum eq "" ? $pulse : $pulse - $minimum}]
      if {![dict exists $worst $group,$side] || $margin < [lindex [dict get $worst $group,$side] 2]} {
        dict set worst $group,$side [list $pulse $minimum $margin [get_full_name $pin]]
      }
    }
  }

  # table by cell type
  # the high pulse of a pin that follows the pad grows with the high phase,
  # and that of an inverted pin shrinks, so each margin gives one end of the
  # range at one period of margin per unit of duty cycle. A pulse with no
  # minimum in Liberty ends the range where it vanishes.
  puts ""
  puts [format "pulse width, %s corner, %s, clk_core high phase %.2f%% (%.3f ns of %.3f ns)" \
    $corner [file tail $spef] [expr {$duty * 100}] [expr {$period * $duty}] $period]
  puts [format "%-44s %5s %7s %7s %7s %7s %7s %7s  %s" "clock pin" pins high min margin low min margin "high phase limits"]
  set notes {}
  foreach group [lsort -unique [lmap key [dict keys $worst] {lindex [split $key ,] 0}]] {
    foreach label [list $group "$group, inverted"] {
      if {![dict exists $worst $label,pins]} continue
      set inverted [string match "*, inverted" $label]
      set row [format "%-44s %5d" $label [dict get $worst $label,pins]]
      set from ""
      set to ""
      foreach side {high low} {
        lassign [dict get $worst $label,$side] pulse minimum margin pin
        if {$minimum eq ""} {
          append row [format " %7.3f %7s %7s" $pulse - -]
          lappend notes "$label $side pulse: no minimum in Liberty"
        } else {
          append row [format " %7.3f %7.3f %7.3f" $pulse $minimum $margin]
        }
        if {$margin < 0.0} {
          incr failed
          lappend notes "$label $side pulse: FAIL, $pin is [format %.3f [expr {-$margin}]] ns short"
        }
        if {($side eq "high") != $inverted} {
          set end [expr {max(0.0, $duty - $margin / $period)}]
          set lowest [expr {max($lowest, $end)}]
          set from [format "from %.1f%%" [expr {$end * 100}]]
        } else {
          set end [expr {min(1.0, $duty + $margin / $period)}]
          set highest [expr {min($highest, $end)}]
          set to [format "to %.1f%%" [expr {$end * 100}]]
        }
      }
      puts "$row  $from $to"
    }
  }
  foreach note $notes {
    puts $note
  }

  # forwarded clock at its pad
  # depth_clk rises and falls on falling edges of clk_core, so its own pulses
  # do not depend on the high phase of clk_core
  set pad [get_pins u_pad_depth_clk/pad]
  set skew [expr {[get_property $pad arrival_max_fall] - [get_property $pad arrival_max_rise]}]
  set high [expr {$period + [wrap [expr {$skew + $period / 2}] $period] - $period / 2}]
  puts [format "depth_clk at its pad: high %.3f ns, low %.3f ns of %.3f ns (late arrivals, no pulse-width check)" \
    $high [expr {2 * $period - $high}] [expr {2 * $period}]]
}

puts ""
puts [format "pulse width %s: every minimum met from %.1f%% to %.1f%% high phase of clk_core" \
  $corner [expr {$lowest * 100}] [expr {$highest * 100}]]
if {$failed} {
  fail "$failed pulses below their Liberty minimum at $corner"
}
puts "pulse width $corner: PASS"
exit 0
