if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -setup 0.30 [get_clocks ts_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board
# every signal port meets a pad cell, whose own tables give the drive, and the
# depth bus's 10 pF board load is taken for the ring and scan outputs as well
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
