set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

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
set sdc $root/constraints/binturong_func.sdc

# libraries by corner
# the kit's memory Liberty exists at -55 C only, so the fast corner reads it
# with the cells and pads at -40 C
switch $corner {
  slow {
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set memories slow_1p08V_125C
  }
  fast {
    set cells fast_1p32V_m40C
    set pads fast_1p32V_3p6V_m40C
    set memories fast_1p32V_m55C
  }
  default {
    fail "FLAT_CORNER must be slow or fast"
  }
}
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$pads.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memories.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib]

# inputs
if {$placed ne ""} {
  set rc [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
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
foreach library $libraries {
  read_liberty $library
}
if {$placed ne ""} {
  # placement estimate with ideal clocks, for work before the final SPEF exists
  read_db $placed
  set clock_tree_built 0
  read_sdc $sdc
  source $rc
  estimate_parasitics -placement
  set source "estimated from placement of [file tail $placed], ideal clocks"
} else {
  read_verilog $netlist
  link_design binturong_chip
  set clock_tree_built 1
  read_sdc $sdc
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set source "[file tail $spef], propagated clocks"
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

report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 3 > $reports/hold.rpt
report_tns -max > $reports/tns.rpt
report_tns -min >> $reports/tns.rpt

puts "flat timing $corner: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed), reports in $reports"
exit [expr {$failed ? 1 : 0}]
