# final stage: the extracted parasitics of each corner, as sign-off extracts
read_db $::env(FINAL_ODB)
source [file join [file dirname [info script]] extraction.tcl]
::lef_cut_resistance
::write_corner_spef $::env(SPEF_PREFIX)
