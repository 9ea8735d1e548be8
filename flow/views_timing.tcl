set root [file dirname [file dirname [file normalize [info script]]]]
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set work $out/check
set func_sdc binturong_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
set sdc $root/constraints/$func_sdc

proc fail {message} {
  puts "FAIL timing views $::step $::corner: $message"
  exit 1
}

proc require {args} {
  foreach path $args {
    if {![file readable $path]} {
      fail "missing $path"
    }
  }
}

# libraries by corner
# the kit's memory Liberty exists at -55 C only, so the fast corner reads it
# with the cells and pads at -40 C
switch $corner {
  slow {
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set memories slow_1p08V_125C
  }
  typical {
    set cells typ_1p20V_25C
    set pads typ_1p2V_3p3V_25C
    set memories typ_1p20V_25C
  }
  fast {
    set cells fast_1p32V_m40C
    set pads fast_1p32V_3p6V_m40C
    set memories fast_1p32V_m55C
  }
  default {
    fail "VIEWS_CORNER must be slow, typical or fast"
  }
}
# the cells' Liberty is the flow's own copy, as flat timing reads it
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set libraries [list \
  $platform/lib/sg13g2_stdcell_$cells.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$pads.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memories.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib]
set model $out/binturong_chip_$corner.lib
file mkdir $work

# port checks compared between the flat design and the model
# each row is the worst path from or to the ports, rising or falling. The
# model's clock-to-output arcs hold the late delay only, so at the depth bus,
# whose capture clock depth_clk leaves the chip too, the late data arrival
# (setup) and the late depth_clk arrival (hold) are compared, and the slacks
# are shown without being compared.
set port_checks {
  {ts_data[*]} from max slack yes
  {ts_data[*]} from min slack yes
  {ts_valid ts_line_start ts_shot_start} from max slack yes
  {ts_valid ts_line_start ts_shot_start} from min slack yes
  {depth_data[*]} to max arrival yes
  {depth_data[*]} to min clock yes
  {depth_valid depth_frame_start} to max arrival yes
  {depth_valid depth_frame_start} to min clock yes
  {depth_data[*] depth_valid depth_frame_start} to max slack no
  {depth_data[*] depth_valid depth_frame_start} to min slack no
  {ring_in ring_strobe} from max slack yes
  {ring_in ring_strobe} from min slack yes
  ring_out to max slack yes
  ring_out to min slack no
}

proc port_figures {} {
  set figures {}
  foreach {names direction sense measure compared} $::port_checks {
    set paths [find_timing_paths -$direction [get_ports $names] -path_delay $sense -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $sense path $direction $names"
    }
    set path [lindex $paths 0]
    switch $measure {
      slack {set value [$path slack]}
      arrival {set value [$path data_arrival_time]}
      clock {set value [$path target_clk_delay]}
    }
    lappend figures [sta::time_sta_ui $value]
  }
  return $figures
}

proc read_constraints {} {
  # propagated clocks, as for the routed design
  set ::clock_tree_built 1
  read_sdc $::sdc
  # the model carries no on-chip variation, so both sides are compared without it
  unset_timing_derate
}

switch $step {
  model {
    # the model session reads the routed database with this corner's libraries only
    require {*}$libraries $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $sdc
    foreach library $libraries {
      read_liberty $library
    }
    read_db $::env(VIEWS_ODB)

    # constraints without driving cells
    # write_timing_model adds a clock port's driving cell into every arc, so a
    # copy of the constraints is read with set_driving_cell taken out. The
    # constraints time the inputs with set_input_transition only.
    set model_sdc $work/sdc_$corner
    file mkdir $model_sdc
    set dropped 0
    foreach file [glob $root/constraints/*.sdc] {
      set input [open $file]
      set lines [split [read $input] \n]
      close $input
      set kept {}
      set skipping 0
      foreach line $lines {
        if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
          if {!$skipping} {
            incr dropped
          }
          set skipping [regexp {\\$} $line]
          continue
        }
        lappend kept $line
      }
      set output [open $model_sdc/[file tail $file] w]
      puts -nonewline $output [join $kept \n]
      close $output
    }
    puts "timing model $corner: $dropped set_driving_cell command(s) taken out of the constraints"
    set clock_tree_built 1
    read_sdc $model_sdc/$::func_sdc

    # depth_clk as an output
    # as a generated clock on its own port it would leave the model only arcs
    # from depth_clk to itself, so the model session drops it, and the model
    # gives depth_clk's delay from the falling edge of clk_core
    unset_output_delay [get_ports {depth_data[*] depth_valid depth_frame_start}]
    delete_generated_clock [get_clocks depth_clk]

    read_spef $::env(VIEWS_SPEF)
    report_parasitic_annotation
    write_timing_model -library_name binturong_chip_$corner -cell_name binturong_chip $model
    puts "timing model $corner: [file tail $model] from [file tail $::env(VIEWS_SPEF)]"
  }

  flat {
    require {*}$libraries $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $sdc
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design binturong_chip
    read_constraints
    if {[catch {read_spef $::env(VIEWS_SPEF)} message]} {
      fail "cannot read $::env(VIEWS_SPEF): $message"
    }
    set output [open $work/flat_$corner.txt w]
    puts $output [port_figures]
    close $output
    puts "flat timing $corner: port figures in $work/flat_$corner.txt"
  }

  compare {
    require $model $work/flat_$corner.txt $sdc
    set input [open $work/flat_$corner.txt]
    set flat [string trim [read $input]]
    close $input

    # the model as the one instance of a board-level top with the chip's ports
    read_liberty $model
    set input [open $model]
    set text [read $input]
    close $input
    set ports [dict create]
    foreach {-> name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend ports $bus [list $direction $bit]
      } else {
        dict set ports $name [list [list $direction ""]]
      }
    }
    set declarations {}
    set connections {}
    foreach name [dict keys $ports] {
      set bits [dict get $ports $name]
      set direction [lindex $bits 0 0]
      set range ""
      if {[lindex $bits 0 1] ne ""} {
        set indices [lmap bit $bits {lindex $bit 1}]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend declarations "  $direction $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set board $work/board_$corner.v
    set output [open $board w]
    puts $output "module binturong_board ([join [dict keys $ports] {, }]);"
    puts $output [join $declarations \n]
    puts $output "  binturong_chip u_chip (\n[join $connections ,\n]\n  );"
    puts $output "endmodule"
    close $output
    read_verilog $board
    link_design binturong_board
    read_constraints

    # flat and model figures side by side
    set model_figures [port_figures]
    if {[llength $flat] != [llength $model_figures]} {
      fail "flat_$corner.txt has [llength $flat] figures, [llength $model_figures] were expected"
    }
    set tolerance $::env(VIEWS_TOLERANCE)
    set failed 0
    set report [open $work/compare_$corner.txt w]
    set heading [format "%-50s %-6s %-8s %9s %9s %9s  %s" ports check figure flat model difference result]
    puts $heading
    puts $report $heading
    foreach {names direction sense measure compared} $port_checks flat_value $flat model_value $model_figures {
      set difference [expr {$model_value - $flat_value}]
      if {$compared ne "yes"} {
        set result "late only, not compared"
      } elseif {abs($difference) <= $tolerance} {
        set result PASS
      } else {
        set result FAIL
        incr failed
      }
      set line [format "%-50s %-6s %-8s %9.3f %9.3f %9.3f  %s" "$direction $names" \
        [expr {$sense eq "max" ? "setup" : "hold"}] $measure $flat_value $model_value $difference $result]
      puts $line
      puts $report $line
    }
    close $report
    puts [format "timing model %s against flat timing: %s (%d over %.3f ns)" $corner \
      [expr {$failed ? "FAIL" : "PASS"}] $failed $tolerance]
    exit [expr {$failed ? 1 : 0}]
  }

  default {
    fail "VIEWS_STEP must be model, flat or compare"
  }
}
