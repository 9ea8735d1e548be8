set constraints [file dirname [file normalize [info script]]]

# core clock
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# sensor forwarded clock
create_clock -name ts_clk -period 10.0 [get_ports ts_clk]

# register ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# depth bus forwarded clock
# the divider register toggles on the falling edges of clk_core, so depth_clk
# rises on edge 2 and falls on edge 4 of its master
create_generated_clock -name depth_clk -source [get_ports clk_core] -edges {2 4 6} \
  [get_ports depth_clk]

source [file join $constraints binturong_common.sdc]

# sensor timestamp bus
set sensor_inputs [get_ports {ts_data[*] ts_valid ts_line_start ts_shot_start}]
set_input_delay -clock ts_clk -max 4.5 $sensor_inputs
set_input_delay -clock ts_clk -min 1.0 $sensor_inputs

# depth bus
set depth_outputs [get_ports {depth_data[*] depth_valid depth_frame_start}]
set_output_delay -clock depth_clk -max 7.0 $depth_outputs
set_output_delay -clock depth_clk -min -1.5 $depth_outputs

# the output registers load only on the clk_core edge inside the high phase of
# depth_clk, so the board samples their data one and a half core periods after
# launch. The testbench checks that the depth outputs change at no other edge.
set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to $depth_outputs
set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to $depth_outputs

# register ring
set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_in ring_strobe}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_strobe}]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# reset
# rst_n asserts asynchronously in all three domains and is released through a
# synchronizer in each, so it is bounded by the shortest period and has no hold check
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sensor to core
# the Gray write pointer and the discard level pass synchronizers, and the FIFO
# words are read only after the pointer, so all are bounded by one core period
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk_core]

# core to sensor
# the Gray read pointer and the refuse level are bounded by one core period
# rather than one sensor period, so the pointer bits stay within one period of
# the side that writes them
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ts_clk]

# register ring to core
# settings held while the synchronized cfg_busy is high, toggles, the status
# acknowledge levels and the hold bits into the reset synchronizers are
# bounded by one core period
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# core to register ring
# counters and BIST results held behind a synchronized toggle or busy level are
# bounded by one ring period
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

# sensor to register ring
# the Gray DROPPED count and the overrun toggle are bounded by one sensor period
# rather than one ring period, so the count bits never skew by more than a step
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks ring_clk]

# register ring to sensor
# the hold bits into the sensor-side reset synchronizer and the overrun
# acknowledge level are bounded by one sensor period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ts_clk]

# test controls
# functional use holds test_mode, scan_en and the scan inputs low, so the
# chains are idle and scan_en keeps scan_out at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
