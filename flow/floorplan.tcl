set flow_dir [file dirname [file normalize [info script]]]

# scan flops before the grid
source [file join $flow_dir scan_replace.tcl]

report_design_area
