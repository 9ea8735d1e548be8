# after global placement: scan stitching by location, then the memory input
# buffers and the forwarded clock's driver, so that the repair of the
# resizing stage sees them
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir macro_inputs.tcl]
source [file join $flow_dir depth_clock_driver.tcl]
