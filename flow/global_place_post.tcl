# after global placement: scan stitching by location, then the memory input
# buffers, so that the repair of the resizing stage sees both
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir macro_inputs.tcl]
