set block [ord::get_db_block]
set chain_count 4
set column_width [ord::microns_to_dbu 40]

proc ::driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# follows a net back through buffers, inverters and clock gates to its
# source, and gives the first clock gate passed as well
proc ::source_of {net} {
  set inverted 0
  set gate ""
  for {set step 0} {$step < 64} {incr step} {
    set driver [::driver_of $net]
    if {$driver eq ""} { return [list [expr {$net eq "NULL" ? "none" : [$net getName]}] $inverted $gate] }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_*lgcp_* {
        if {$gate eq ""} { set gate [$inst getName] }
        set net [[$inst findITerm CLK] getNet]
      }
      default { return [list [$inst getName] $inverted $gate] }
    }
  }
  return [list [$net getName] $inverted $gate]
}

proc ::output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

proc ::pad_pin {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [[$iterm getInst] findITerm $pin] }
  }
  utl::error FLW 2 "scan_stitch: no pad on $port"
}

proc ::drives_pad {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isPad]} { return 1 }
  }
  return 0
}

proc ::place_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# registers by clock domain and edge
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [::source_of [[$inst findITerm CLK] getNet]] root inverted gate
  dict set gate_of $inst $gate
  dict lappend domains [list $root $inverted] $inst
}

# registers that must not end a chain segment: the first stage of a
# synchronizer, whose output may feed nothing but the next stage
set first_stages {}
dict for {domain insts} $domains {
  foreach inst $insts { dict set domain_of $inst [lindex $domain 0] }
}
dict for {domain insts} $domains {
  foreach inst $insts {
    lassign [::source_of [[$inst findITerm D] getNet]] source
    set driver [$block findInst $source]
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]
        || ([dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [lindex $domain 0])} {
      dict set first_stages $inst 1
    }
  }
}

# order by location
# domains go west to east by their mean position, and each domain is walked in
# columns, up one and down the next. A falling-edge domain follows the
# rising-edge domain of its own clock, so that the lockup latch in front of it
# is on that clock too and the flow repairs its hold path.
set position {}
dict for {domain insts} $domains {
  set sum 0
  foreach inst $insts { incr sum [lindex [$inst getLocation] 0] }
  dict set position $domain [expr {$sum / [llength $insts]}]
}
set ordered {}
dict for {domain mean} $position {
  lassign $domain root falling
  if {$falling && [dict exists $position [list $root 0]]} {
    set mean [dict get $position [list $root 0]]
  }
  lappend ordered [list $mean $falling $domain]
}
# in the sized clock plan a domain is walked one clock gate's registers at a
# time, gates by their mean position from west to east, so that neighbours in
# a chain share a branch of the tree and the hold repair has no skew between
# branches to cover
set by_branch [expr {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) eq "sized"}]

set registers {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
  set domain [lindex $entry 2]
  set branch_x [dict create]
  set branch_count [dict create]
  foreach inst [dict get $domains $domain] {
    set branch [expr {$by_branch ? [dict get $gate_of $inst] : ""}]
    dict set branch_of $inst $branch
    dict incr branch_x $branch [lindex [$inst getLocation] 0]
    dict incr branch_count $branch
  }
  set branch_rank [dict create]
  set rank 0
  foreach item [lsort -real -index 1 [lmap {branch sum} $branch_x {list $branch [expr {double($sum) / [dict get $branch_count $branch]}]}]] {
    dict set branch_rank [lindex $item 0] [incr rank]
  }
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set rank [dict get $branch_rank [dict get $branch_of $inst]]
    # every other branch is walked from east to west, to keep the jumps short
    if {$rank % 2 == 0} {
      set column [expr {-$column}]
    }
    lappend keyed [list $rank $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend registers [list [lindex $item 3] $domain]
  }
}

# balanced chains
# no chain starts on a falling-edge register, since the tester changes scan_in
# after the rising edge and that register would take the bit half a cycle early
set total [llength $registers]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  while {$end < $total && [lindex $registers $end 1 1]} { incr end }
  lappend chains [lrange $registers $start [expr {$end - 1}]]
  set start $end
}

# move synchronizer first stages away from the end of each segment
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  for {set at 0} {$at <= $last} {incr at} {
    lassign [lindex $members $at] inst domain
    if {$at < $last && [lindex $members $at+1 1] eq $domain} continue
    if {![dict exists $first_stages $inst]} continue
    for {set other [expr {$at - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $members $other] candidate candidate_domain
      if {$candidate_domain ne $domain} { set other -1; break }
      if {![dict exists $first_stages $candidate]} break
    }
    if {$other < 0} {
      utl::error FLW 3 "scan_stitch: chain $chain segment ends on synchronizer stage [$inst getName]"
    }
    set swapped [lindex $members $other]
    lset members $other [lindex $members $at]
    lset members $at $swapped
    incr moved
  }
  lset chains $chain $members
}

# stitch
set scan_enable [[[lindex $registers 0 0] findITerm SCE] getNet]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set latches 0
set branch_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [::pad_pin "scan_in\[$chain\]" p2c]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set previous [$scan_in getNet]
  set previous_inst ""
  set previous_domain ""
  set index 0

  foreach member [lindex $chains $chain] {
    lassign $member inst domain

    if {$previous_inst eq "" && [lindex $domain 1]} {
      utl::error FLW 6 "scan_stitch: chain $chain starts on falling-edge register [$inst getName]"
    }

    # lockup latch at a change of clock or edge
    # it is open while the clock of the register before it is low, so it holds
    # that register's old value through its launch edge. From a falling to a
    # rising edge there is none: the rising edge comes half a period after the
    # launch and before the next one, and a latch would add a stage.
    if {$previous_inst ne "" && $domain ne $previous_domain
        && !([lindex $previous_domain 1] && ![lindex $domain 1])} {
      set name "scan_lockup_${chain}_$index"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      ::place_beside $latch $previous_inst
      ::place_beside $tie $previous_inst
      incr latches
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [::output_net $inst]
    # a register that drives a pad keeps its output net short: the scan branch,
    # which may run to the next register far away, starts from a buffer
    # beside it
    if {[::drives_pad $previous]} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_branch_${chain}_$index"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_branch_${chain}_${index}_net"]
      [$buffer findITerm X] connect $previous
      ::place_beside $buffer $inst
      incr branch_buffers
    }
    set previous_inst $inst
    set previous_domain $domain
    incr index
  }

  # scan_out stays low while scan_en is low
  set scan_out [::pad_pin "scan_out\[$chain\]" c2p]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [::driver_of $old_net]
    if {$tie ne "" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gate_net
  $scan_out connect $gate_net
  ::place_beside $gate $previous_inst

  utl::info FLW 4 "scan_stitch: chain $chain has $index registers"
}

utl::info FLW 5 "scan_stitch: $total registers in $chain_count chains, $latches lockup latches, $moved synchronizer stages moved off segment ends, $branch_buffers scan branches from pad registers buffered"
