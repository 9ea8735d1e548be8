# Board timing margins: the worst slack of each row of the board timing
# sheet, from flat timing of the final netlist and its extracted SPEF through
# the pad cells, at one corner and in one mode. A report generator for the
# sheet, not a check: flat_timing.tcl is the check.
#
#   BOARD_CORNER  slow | fast
#   BOARD_MODE    func | shift
#   BOARD_HIGH    optional clk_core high phase as a fraction of its period
#                 (the constraints time 0.5)
#   BOARD_NETLIST, BOARD_SPEF  the final netlist and the corner's SPEF
#
# sta -no_init -exit scripts/board_margins.tcl
set root [file dirname [file dirname [file normalize [info script]]]]

source [file join $root scripts timing_libraries.tcl]
proc fail {message} {
  puts "FAIL board margins: $message"
  exit 1
}

set corner [setting BOARD_CORNER none]
set mode [setting BOARD_MODE func]
set high [setting BOARD_HIGH ""]
set netlist [setting BOARD_NETLIST ""]
set spef [setting BOARD_SPEF ""]
set libraries [timing_libraries $corner]
if {$libraries eq {}} {
  fail "BOARD_CORNER must be slow or fast"
}
if {$mode ni {func shift}} {
  fail "BOARD_MODE must be func or shift"
}
set sdc $root/constraints/binturong_$mode.sdc
foreach input [concat $libraries [list $netlist $spef $sdc]] {
  if {$input eq "" || ![file readable $input]} {
    fail "missing input '$input'"
  }
}

define_corners $corner
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design binturong_chip
set clock_tree_built 1
read_sdc $sdc
if {$high ne ""} {
  set period [get_property [get_clocks clk_core] period]
  create_clock -name clk_core -period $period -waveform [list 0 [expr {$period * $high}]] [get_ports clk_core]
  set_propagated_clock [get_clocks clk_core]
}
read_spef $spef

if {$mode eq "func"} {
  set rows {
    ts_data {ts_data[*]} {max min}
    timestamp_controls {ts_valid ts_line_start ts_shot_start} {max min}
    depth_bus {depth_data[*] depth_valid depth_frame_start} {max min}
    ring_inputs {ring_in ring_strobe} {max min}
    ring_out {ring_out} {max min}
    rst_n {rst_n} {max}
  }
} else {
  set rows {
    scan_in {scan_in[*]} {max min}
    scan_out {scan_out[*]} {max min}
    rst_n {rst_n} {max}
  }
}
puts [format "board margins, %s, %s corner%s, %s" $mode $corner \
  [expr {$high eq "" ? "" : ", clk_core high phase $high"}] [file tail $spef]]
# the worst path of one row and sense, given as find_timing_paths arguments
proc report_worst {row sense args} {
  set paths [find_timing_paths -path_delay $sense {*}$args -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "$row $sense: no constrained path"
  }
  set worst [lindex $paths 0]
  set pins [[$worst path] pins]
  puts [format "%-20s %-5s %8.3f ns  %s -> %s" $row [expr {$sense eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [$worst slack]] [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}
foreach {row names senses} $rows {
  foreach sense $senses {
    report_worst $row $sense -through [get_ports $names]
  }
}
# inside the chip: into the falling-edge register that divides depth_clk
# from clk_core (its own toggle path)
if {$mode eq "func"} {
  foreach sense {max min} {
    report_worst depth_clk_divider $sense -to [get_pins {u_core.u_depth_out.depth_clk$_DFF_NN0_/D}]
  }
}
# the forwarded clock against its data: clock arrival at the divider's clock
# pin (the falling edge of clk_core, inverted), at the depth output
# registers' clock pins (rising edge), and depth_clk's rising edge at its pad,
# each counted from the clk_core edge at its pad that makes it
if {$mode eq "func"} {
  set half [expr {[get_property [get_clocks clk_core] period] * ($high eq "" ? 0.5 : $high)}]
  set divider [get_pins {u_core.u_depth_out.depth_clk$_DFF_NN0_/CLK}]
  if {[llength $divider] != 1} {
    fail "no clock pin of the depth_clk divider"
  }
  set registers [get_pins -quiet {u_core.u_depth_out.depth_data*/CLK u_core.u_depth_out.depth_valid*/CLK u_core.u_depth_out.depth_frame_start*/CLK}]
  if {[llength $registers] != 10} {
    fail "[llength $registers] clock pins of depth output registers, not 10"
  }
  set early ""
  set late ""
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$early eq "" || $arrival < $early} { set early $arrival }
    if {$late eq "" || $arrival > $late} { set late $arrival }
  }
  puts [format "%-20s %-5s %8.3f ns  after the falling edge of clk_core" depth_clk_divider clock \
    [expr {[get_property $divider arrival_max_rise] - $half}]]
  puts [format "%-20s %-5s %8.3f to %.3f ns  after the rising edge of clk_core" depth_registers clock $early $late]
  puts [format "%-20s %-5s %8.3f ns  after the falling edge of clk_core" depth_clk_pad rise \
    [expr {[get_property [get_pins u_pad_depth_clk/pad] arrival_max_rise] - $half}]]
}
# the whole chip in this mode: worst setup and hold of any path, which bound
# the duty cycle where no port row does. Pulse width is not given: OpenSTA
# reports no pulse-width check for a clock that an exception starts from.
report_worst chip max
report_worst chip min
