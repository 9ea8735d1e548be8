# Layout picture of the clock network (make clock-image)
#
# Reads CLOCK_IMAGE_ODB and writes CLOCK_IMAGE, about 900 pixels wide. Signal
# and supply routing is hidden. The clock network, traced from the clock pads
# through buffers, inverters, delay cells and clock gates up to the first
# register or memory pin, is drawn in colour: its routed nets and buffers in
# one (yellow), its clock gates and delay cells in two more, though at this
# scale a cell is only a few pixels; the two memory kinds keep the two colours
# of the flow's layout picture. The trace fails if a clock pad is missing or
# no clock buffer or gate is found.

foreach name {CLOCK_IMAGE_ODB CLOCK_IMAGE} {
  if {![info exists ::env($name)]} {
    puts stderr "clock_image: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CLOCK_IMAGE_ODB)]} {
  puts stderr "clock_image: no database at $::env(CLOCK_IMAGE_ODB)"
  exit 1
}
read_db $::env(CLOCK_IMAGE_ODB)
set block [ord::get_db_block]

# clock pads of the specification's clocks
set pads {u_pad_clk_core u_pad_ts_clk u_pad_ring_clk}
set queue {}
foreach pad $pads {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    puts stderr "clock_image: clock pad $pad not found"
    exit 1
  }
  set out [$inst findITerm p2c]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    puts stderr "clock_image: clock pad $pad drives no net"
    exit 1
  }
  lappend queue [$out getNet]
}

# nets and cells of the clock network
set nets [dict create]
set buffers {}
set gates {}
set delays {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $nets $name]} continue
  dict set nets $name 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      if {$pin ne "CLK"} continue
      lappend gates [$inst getName]
      set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_dlygate* $master]} {
      lappend delays [$inst getName]
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend buffers [$inst getName]
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend buffers [$inst getName]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}
if {[llength $buffers] == 0 || [llength $gates] == 0} {
  puts stderr "clock_image: no clock buffers or gates traced from the clock pads"
  exit 1
}
puts [format "clock_image: %d nets, %d buffers and inverters, %d clock gates, %d delay cells" \
  [dict size $nets] [llength $buffers] [llength $gates] [llength $delays]]

set vote_macros {}
set line_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *512x64* $master]} {
    lappend vote_macros [$inst getName]
  } elseif {[string match *64x64* $master]} {
    lappend line_macros [$inst getName]
  }
}

set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 900.0}]
set ::clock_nets [dict keys $nets]
set ::clock_buffers $buffers
set ::clock_gates $gates
set ::clock_delays $delays
set ::vote_macros $vote_macros
set ::line_macros $line_macros
gui::show "
  gui::fit
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Layers/TopMetal1} visible false
  gui::set_display_controls {Layers/TopMetal2} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  foreach name \$::vote_macros { gui::highlight_inst \$name 2 }
  foreach name \$::line_macros { gui::highlight_inst \$name 4 }
  foreach name \$::clock_nets { gui::highlight_net \$name 1 }
  foreach name \$::clock_buffers { gui::highlight_inst \$name 1 }
  foreach name \$::clock_gates { gui::highlight_inst \$name 7 }
  foreach name \$::clock_delays { gui::highlight_inst \$name 6 }
  save_image -resolution $resolution $::env(CLOCK_IMAGE)
" false
