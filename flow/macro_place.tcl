package require json

set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set block [ord::get_db_block]

# macros by master and generate index
set pattern(vote) {g_lane\\?\[([0-9]+)\\?\]\.u_vote_lane\.u_vote_ram\.u_macro$}
set pattern(line_buffer) {g_bank\\?\[([0-9]+)\\?\]\.u_lb_ram\.u_macro$}
set master(vote) RM_IHPSG13_1P_512x64_c2_bm_bist
set master(line_buffer) RM_IHPSG13_1P_64x64_c2_bm_bist

foreach inst [$block getInsts] {
  foreach group {vote line_buffer} {
    if {[[$inst getMaster] getName] eq $master($group)
        && [regexp $pattern($group) [$inst getName] -> index]} {
      set found($group,$index) $inst
    }
  }
}

# vote bank k goes where the lane of its rows sits
foreach macro [dict get $plan macros] {
  set key [dict get $macro group],[dict get $macro index]
  if {![info exists found($key)]} {
    utl::error FLW 20 "no $master([dict get $macro group]) for [dict get $macro group] [dict get $macro index]"
  }
  set inst $found($key)
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient] -exact
  $inst setPlacementStatus FIRM
  unset found($key)
}
if {[array size found] > 0} {
  utl::error FLW 21 "macros without a place in the floorplan: [array names found]"
}

# keep-outs
# the halos in front of the pin edges stay clear of cells for pin access, the
# sliver between the upper vote row and L0 takes no cells at all, and the band
# behind L1 takes only the depth pad registers
foreach blockage [dict get $plan blockages] {
  create_blockage -region [dict get $blockage region]
}
