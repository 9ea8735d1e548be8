package require json

set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set block [ord::get_db_block]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# pads
# a signal pad is the pad cell on its port's net, a supply pad is found by name
proc pad_instance {block name supply} {
  if {$supply} {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      utl::error FLW 10 "no supply pad u_pad_$name"
    }
    return $inst
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 11 "no port $name"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 12 "no pad cell on port $name"
}

foreach pad [dict get $plan pads] {
  set inst [pad_instance $block [dict get $pad name] [dict get $pad supply]]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $pad master]} {
    utl::error FLW 13 "[$inst getName] is $master, the pad table gives [dict get $pad master]"
  }
  place_pad -row IO_[string toupper [dict get $pad edge]] -location [dict get $pad location] [$inst getName]
}

# corners and fillers
place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment
global_connect

# bond pads
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*

remove_io_rows
