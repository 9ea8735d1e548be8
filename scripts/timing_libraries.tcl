# Liberty of the chip's flat timing, by corner, for flat_timing.tcl (the
# check) and board_margins.tcl (the board sheet's report), so that both time
# the layout with the same views.
# The cells' Liberty is the flow's own copy, with which the layout was built
# and is signed off. The kit's later release has other delay tables and pin
# capacitances in 81 cells. The kit's memory Liberty exists at -55 C only, so
# the fast corner reads it with the cells and pads at -40 C.

# an environment variable, or the default where it is unset or empty
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the Liberty files of a corner, slow or fast; an empty list for any other
proc timing_libraries {corner} {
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
      return {}
    }
  }
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
  set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
  return [list \
    $platform/lib/sg13g2_stdcell_$cells.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$pads.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memories.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib]
}
