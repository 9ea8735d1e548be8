read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# routed layout, about 1,200 pixels wide
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1200.0}]
gui::show "
  gui::fit
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Layers/TopMetal1} visible false
  gui::set_display_controls {Layers/TopMetal2} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  save_image -resolution $resolution $::env(LAYOUT_IMAGE)
" false
