# synthesis reads a copy of this file from its results folder
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints binturong_func.sdc]]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}

# the speed grade's functional constraints (FUNC_SDC), by default the 115 MHz part's
set func_sdc binturong_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
source [file join $constraints $func_sdc]

# test controls
# the flow leaves the test pins free, so that the scan paths, the scan enable
# and the reset bypasses get their repairs too
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]

# test_mode is a strap that is static while the chip runs, so it keeps a
# bound of one shift period and no hold check
set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan chains and enable
# timed from the tester's edge in every domain, so that their hold sides are
# repaired, and bounded by the shift budget of 30 ns (a 40 ns period less the
# tester's 10 ns) rather than by the functional periods
foreach clock {clk_core ts_clk ring_clk} {
  set_input_delay -clock $clock 0.0 -add_delay [get_ports {scan_en scan_in[*]}]
  set_output_delay -clock $clock 0.0 -add_delay [get_ports {scan_out[*]}]
}
set_max_delay 30.0 -from [get_ports {scan_en scan_in[*]}]
set_max_delay 30.0 -to [get_ports {scan_out[*]}]

# scan inputs' hold allowance
# the chains' first registers lie far from the scan pads, on long wires whose
# delay the global-route estimate put 0.23 ns above sign-off's extraction at
# the fast corner (scan_in[3] into chain 3 on the second sign-off run's
# layout: +0.206 ns at global route, -0.023 ns at sign-off). The flow repairs
# these hold paths against an input 0.3 ns earlier than the tester's edge;
# sign-off's shift mode times them from the edge itself.
foreach clock {clk_core ts_clk ring_clk} {
  set_input_delay -clock $clock -min -0.3 -add_delay [get_ports {scan_in[*]}]
}
