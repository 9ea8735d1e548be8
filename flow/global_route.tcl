set block [ord::get_db_block]
set tech [ord::get_db_tech]

# routing tracks on the cell grid
# the platform's tracks miss the 0.48 um sites and the 0.42 um pin rows of the
# cells, so both directions are laid again on that grid before pin access
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# layer capacities
# a light derating, because the nets between the array band and the north
# band must pass the L1 memories, over which no vertical track is free, and
# heavier derating sent them on detours of several millimetres around the core
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# memory diodes
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]
::legalize_macro_diodes $block [::add_macro_diodes $block]
check_placement -verbose
global_connect
