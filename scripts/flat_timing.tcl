set root [file dirname [file dirname [file normalize [info script]]]]

source [file join $root scripts timing_libraries.tcl]

proc fail {message} {
  puts "FAIL flat timing $::corner: $message"
  exit 1
}

set corner [setting FLAT_CORNER none]
set results [setting FLAT_RESULTS $root/build/flow/results/ihp-sg13g2/binturong/base]
set placed [setting FLAT_PLACED ""]
set netlist [setting FLAT_NETLIST $results/6_final.v]
set spef [setting FLAT_SPEF $results/6_final_$corner.spef]
set reports [setting FLAT_REPORTS $root/build/checks/flat_timing/$corner]
set func_sdc binturong_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
set sdc $root/constraints/$func_sdc

# libraries by corner, as timing_libraries.tcl gives them
set libraries [timing_libraries $corner]
if {$libraries eq {}} {
  fail "FLAT_CORNER must be slow or fast"
}

# inputs
if {$placed ne ""} {
  set rc $root/flow/layer_rc.tcl
  set inputs [concat $libraries [list $placed $rc $sdc]]
  if {[info commands estimate_parasitics] eq ""} {
    fail "estimated parasitics need openroad"
  }
} else {
  set inputs [concat $libraries [list $netlist $spef $sdc]]
}
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing $input"
  }
}
file mkdir $reports

# design and parasitics
# the corner carries the flow's name, so that the flow's wire parasitics apply
define_corners $corner
set ::env(CORNERS) $corner
foreach library $libraries {
  read_liberty $library
}
if {$placed ne ""} {
  # placement estimate, for work before the final SPEF exists, with ideal
  # clocks unless FLAT_TREE says that the database holds the clock tree
  read_db $placed
  set clock_tree_built [setting FLAT_TREE 0]
  read_sdc $sdc
  source $rc
  estimate_parasitics -placement
  set source "estimated from placement of [file tail $placed], [expr {$clock_tree_built ? "propagated" : "ideal"}] clocks"
} else {
  read_verilog $netlist
  link_design binturong_chip
  set clock_tree_built 1
  read_sdc $sdc
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set source "[file tail $spef], propagated clocks"

  # every loaded net must take its parasitics from the SPEF. Only the nets
  # between a port and its pad cell carry no wire, and the clock tree's dummy
  # loads drive nothing.
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set annotation [open $reports/annotation.rpt]
  set text [read $annotation]
  close $annotation
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $text -> {} drivers partial]} {
    fail "cannot read $reports/annotation.rpt"
  }
  if {$partial > 0} {
    fail "$partial nets only partly annotated by [file tail $spef], see annotation.rpt"
  }
  set unannotated 0
  foreach driver [split [string trim $drivers] \n] {
    set driver [string trim $driver]
    if {[get_ports -quiet $driver] ne ""} continue
    set pin [get_pins -quiet $driver]
    if {$pin eq "" || ([get_property $pin lib_pin_name] ne "pad" && [$pin net] ne "NULL")} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    fail "$unannotated loaded nets not annotated by [file tail $spef], see annotation.rpt"
  }
}
puts "flat timing $corner: [file tail $sdc], $source"

# summary
set failed 0
foreach {check sense} {setup max hold min} {
  set wns [worst_slack -$sense]
  set tns [total_negative_slack -$sense]
  if {$wns eq "" || ![string is double $wns]} {
    fail "no $check slack was found"
  }
  set ok [expr {$wns >= 0.0}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s flat timing %s %s: WNS %.3f ns, TNS %.3f ns" \
    [expr {$ok ? "PASS" : "FAIL"}] $corner $check $wns $tns]
}

# ports through their pads
# rst_n is false for hold, so only its setup side is checked
set groups {
  timestamp_bus {ts_data[*] ts_valid ts_line_start ts_shot_start} {max min}
  depth_bus {depth_data[*] depth_valid depth_frame_start} {max min}
  register_ring {ring_in ring_strobe ring_out} {max min}
  reset {rst_n} {max}
}
foreach {group names senses} $groups {
  set ports [get_ports $names]
  set file $reports/ports_$group.rpt
  report_checks -path_delay min_max -through $ports -group_path_count 4 \
    -fields {input_pin slew cap} -digits 3 > $file
  foreach sense $senses {
    set paths [find_timing_paths -path_delay $sense -through $ports -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "FAIL flat timing $corner ports $group $sense: no constrained path"
      incr failed
      continue
    }
    set worst [lindex $paths 0]
    set pads [lsort -unique [lmap pin [[$worst path] pins] {
      set name [get_full_name $pin]
      if {![string match u_pad_* $name]} continue
      lindex [split $name /] 0
    }]]
    set slack [sta::time_sta_ui [$worst slack]]
    set ok [expr {$slack >= 0.0 && [llength $pads] > 0}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s flat timing %s ports %s %s: worst slack %.3f ns through %s" \
      [expr {$ok ? "PASS" : "FAIL"}] $corner $group $sense $slack \
      [expr {[llength $pads] ? [join $pads ", "] : "no pad cell"}]]
  }
}

# clock insertion delay and skew, once the tree is built
# the sinks are the clock pins of registers and memories, and the port of a
# forwarded clock. A sink's latency is the mean of its early and late arrival
# of the active edge, less the clock's edge, so the 5% derates cancel out.
proc latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set found {}
  # the timer's Tcl interface names a path's clock and source edge only in
  # its tag text, so they are read from there
  foreach side {min max} {
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set delay [expr {([$path arrival] - [[get_clocks $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
      dict lappend found $clock $delay
    }
    $paths finish
  }
  dict map {clock delays} $found {
    list [expr {([tcl::mathfunc::min {*}$delays] + [tcl::mathfunc::max {*}$delays]) / 2}] $active
  }
}

proc spread {delays} {
  set delays [lsort -real -index 0 $delays]
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $delays {lindex $sink 0}]] / [llength $delays]}]
  return [list [llength $delays] [lindex $delays 0] [lindex $delays end] $mean \
    [expr {[lindex $delays end 0] - [lindex $delays 0 0]}]]
}

if {$clock_tree_built} {
  set sinks [dict create]
  set pins [all_registers -clock_pins]
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[$source is_top_level_port] && [get_property $source direction] eq "output"} {
        lappend pins $source
      }
    }
  }
  foreach pin $pins {
    dict for {clock latency} [latencies $pin] {
      lassign $latency delay active
      dict lappend sinks $clock [list $delay [get_full_name $pin] $active]
    }
  }
  set table [open $reports/clocks.rpt w]
  puts $table [format "%-10s %-7s %6s %8s %8s %8s %8s  %s" clock edges sinks min mean max skew "earliest and latest sink"]
  foreach name {clk_core ts_clk ring_clk depth_clk} {
    if {![dict exists $sinks $name]} {
      puts "FAIL flat timing $corner clock $name: no sink found"
      incr failed
      continue
    }
    # all sinks, then the rising-edge sinks alone, without the lockup latches
    # and the falling-edge pad registers
    set all [dict get $sinks $name]
    set rising [lmap sink $all {expr {[lindex $sink 2] eq "rise" ? $sink : [continue]}}]
    foreach {label delays} [list all $all rising $rising] {
      if {$delays eq {}} continue
      lassign [spread $delays] count first last mean skew
      puts [format "flat timing %s clock %s, %s sinks: %d, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $corner $name $label $count [lindex $first 0] [lindex $last 0] $mean $skew]
      puts $table [format "%-10s %-7s %6d %8.3f %8.3f %8.3f %8.3f  %s, %s" $name $label $count \
        [lindex $first 0] $mean [lindex $last 0] $skew [lindex $first 1] [lindex $last 1]]
    }
  }
  close $table
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 3 > $reports/hold.rpt
report_tns -max > $reports/tns.rpt
report_tns -min >> $reports/tns.rpt

puts "flat timing $corner: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed), reports in $reports"
exit [expr {$failed ? 1 : 0}]
