set constraints [file dirname [file normalize [info script]]]

# tester clock
# the tester drives one 25 MHz clock on all three clock pads, so the three
# clocks are in phase and timed against each other
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name ts_clk -period 40.0 [get_ports ts_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source [file join $constraints binturong_common.sdc]

# scan chains
set_input_delay -clock clk_core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# functional pins
# the tester holds the functional inputs and masks the functional outputs while
# it shifts, so their paths are not timed in this mode. Each port is referred to
# the clock of its own interface, so none of them counts as a crossing.
set sensor_inputs [get_ports {ts_data[*] ts_valid ts_line_start ts_shot_start}]
set ring_inputs [get_ports {ring_in ring_strobe}]
set depth_outputs [get_ports {depth_data[*] depth_clk depth_valid depth_frame_start}]
set_input_delay -clock ts_clk 0.0 $sensor_inputs
set_input_delay -clock ring_clk 0.0 $ring_inputs
set_output_delay -clock clk_core 0.0 $depth_outputs
set_output_delay -clock ring_clk 0.0 [get_ports ring_out]
set_false_path -from [concat $sensor_inputs $ring_inputs]
set_false_path -to [concat $depth_outputs [get_ports ring_out]]

# reset
# the tester holds rst_n high while it shifts, and with test_mode high rst_n
# reaches every register directly, so it keeps an asynchronous bound of one period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# functional crossings
# with scan_en high every register loads its scan data pin, so a data pin fed
# from another domain carries nothing while the chains shift. Its hold check is
# cut, and the scan paths through the lockup latches stay fully timed.
foreach {launch capture} {ts_clk clk_core ring_clk clk_core clk_core ts_clk ring_clk ts_clk clk_core ring_clk ts_clk ring_clk} {
  set data_pins [get_pins -of_objects [all_registers -cells -clock $capture] -filter "name == D"]
  set_false_path -hold -from [get_clocks $launch] -to $data_pins
}

# test controls
# shift mode holds test mode and scan shift on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
