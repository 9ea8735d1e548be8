# congestion map after global routing, for review before detailed routing
set block [ord::get_db_block]
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1400.0}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $resolution $::env(REPORTS_DIR)/5_1_congestion.png
" false
