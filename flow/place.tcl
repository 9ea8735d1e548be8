package require json

set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

# macro channels
# the gaps between macro columns carry the vote request, the readout data and
# the clock across the macro rows, so the placer keeps logic out of them and
# leaves them to wires, repair buffers and the clock tree
foreach channel [dict get $plan channels] {
  create_blockage -region [dict get $channel region] -soft
}
