# extraction as sign-off extracts, for the final stage (parasitics.tcl) and
# the repair on the routed layout (route_repair.tcl)

# cut resistance
# the flow's set_layer_rc changes it in the database, so the values of the
# technology LEF are put back, as sign-off extracts with them. The procedure
# returns the values it replaced, as pairs of layer and ohms.
proc ::lef_cut_resistance {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set tech [ord::get_db_tech]
  set replaced {}
  set lef [open $platform/lef/sg13g2_tech.lef]
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      set db_layer [$tech findLayer $layer]
      lappend replaced $layer [$db_layer getResistance]
      $db_layer setResistance $ohms
    }
  }
  close $lef
  return $replaced
}

# extraction
# the kit's rules are nominal only, so the corners take the spread of its other
# rule sets on capacitance, 12% up at the slow corner and down at the fast one.
# adjust_rc scales the extracted values, not the last adjusted ones.
# Writes PREFIX_slow.spef and PREFIX_fast.spef.
proc ::write_corner_spef {prefix} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
}
