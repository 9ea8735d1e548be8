set root [file dirname [file dirname [file normalize [info script]]]]

source [file join $root scripts timing_libraries.tcl]

set corner [setting CLOCK_CORNER slow]

proc fail {message} {
  puts "FAIL clock report $::corner: $message"
  exit 1
}

set odb [setting CLOCK_ODB ""]
set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
set estimate [setting CLOCK_PARASITICS placement]
set power [setting CLOCK_POWER ""]
set reports [setting CLOCK_REPORTS $root/build/checks/clock_report/$corner]
set func_sdc binturong_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
set sdc $root/constraints/$func_sdc
set rc $root/flow/layer_rc.tcl

set libraries [timing_libraries $corner]
if {$libraries eq {}} {
  fail "CLOCK_CORNER must be slow or fast"
}
if {$odb eq ""} {
  fail "CLOCK_ODB is not set"
}
if {$estimate ni {placement global_routing}} {
  fail "CLOCK_PARASITICS must be placement or global_routing"
}

# inputs
set inputs [concat $libraries [list $odb $sdc]]
if {$spef ne ""} {
  lappend inputs $spef
} else {
  lappend inputs $rc
}
if {$power ne ""} {
  lappend inputs $power
}
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing $input"
  }
}
file mkdir $reports

# design and parasitics
# one corner per session, because with both corners loaded a forwarded
# clock takes the slow corner's latency at the fast corner too
define_corners $corner
set ::env(CORNERS) $corner
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no design"
}
set clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set source [file tail $spef]
} else {
  source $rc
  if {[catch {estimate_parasitics -$estimate} message]} {
    fail "cannot estimate parasitics from $estimate: $message"
  }
  set source "estimated from $estimate"
}
# the path iterators read arrivals without searching for them
sta::find_timing
set scene [sta::cmd_scene]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# common queries
# the pad pins and bond pads on a port's net are inout, and are taken for
# neither drivers nor loads
proc direction {iterm} {
  if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
    return supply
  }
  return [string tolower [[$iterm getMTerm] getIoType]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[direction $iterm] eq "output"} {
      return $iterm
    }
  }
  return ""
}

proc outputs {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[direction $iterm] eq "output" ? $iterm : [continue]}
  }]
}

# antenna diodes sit on many nets and are no load of interest
proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[direction $iterm] ne "input" || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set iterm
  }]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master isPad]} {
    return 0
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tally {totals_name key value} {
  upvar $totals_name totals
  dict update totals $key total {
    lassign [expr {[info exists total] ? $total : {0 0.0}}] count sum
    set total [list [incr count] [expr {$sum + $value}]]
  }
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# names go out without the database's escapes, as sign-off writes them
proc write_table {name header rows} {
  set file [open [file join $::reports $name] w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [string map {\\ {}} [join $row \t]]
  }
  close $file
}

# latency of a sink, by clock
# the mean of its early and late arrival of the active edge, less the edge of
# the clock, so the 5% derates cancel. The timer names the source edge only in
# the path's tag text.
proc latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [expr {([$path arrival] - [[get_clocks $clock] time $edge]) * 1e9}]
      dict lappend found $clock [list $edge $delay]
    }
    $paths finish
  }
  return [dict map {clock arrivals} $found {
    set delays [lmap arrival $arrivals {lindex $arrival 1}]
    list [lindex $arrivals 0 0] \
      [expr {([tcl::mathfunc::min {*}$delays] + [tcl::mathfunc::max {*}$delays]) / 2}]
  }]
}

# clock network
# a sequential cell whose output carries the clock is a clock gate, and any
# other is a sink
set tree [dict create]
set sinks [dict create]
set branch_nets [dict create]
set uses {}
set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  set name [get_name $clock]
  lappend clocks $name
  foreach port [$clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pad ""
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
          set pad [$iterm getInst]
        }
      }
    }
    if {$pad eq ""} {
      fail "no input pad on the port of $name"
    }
    set root_net [[lindex [outputs $pad] 0] getNet]
    dict set tree [$pad getName] [dict create clock $name kind pad master [[$pad getMaster] getName]]
    dict set branch_nets [list $name [$pad getName]] [list $root_net]
    set pending [list [list $root_net [$pad getName] 0]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net gate stages
      set driver_inst [[driver $net] getInst]
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $tree $inst_name]} {
          fail "$inst_name is reached twice in the clock network"
        }
        set clocked 0
        foreach output [outputs $inst] {
          if {[llength [get_property [sta_pin $output] clocks]]} {
            set clocked 1
          }
        }
        if {[$master isBlock] || [$master isPad] || ([$master isSequential] && !$clocked)} {
          set clock_pin [expr {[$master isBlock] || [$master isPad] ? [[$iterm getMTerm] getSigType] eq "CLOCK"
            : [get_property [sta_pin $iterm] is_register_clock]}]
          if {!$clock_pin} {
            lappend uses "$inst_name/$pin"
            continue
          }
          dict set sinks "$inst_name/$pin" [dict create clock $name inst $inst pin $pin gate $gate \
            leaf [$driver_inst getName] stages $stages \
            kind [expr {[$master isBlock] ? "memory" : [$master isPad] ? "port" : "register"}]]
          dict set tree [$driver_inst getName] leaf 1
          continue
        }
        set cell [get_lib_cells -quiet */[$master getName]]
        if {[$master isSequential]} {
          set kind "clock gate"
        } elseif {[string match *dly* [$master getName]]} {
          set kind "delay cell"
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
          set kind inverter
        } elseif {$cell ne "" && [get_property $cell is_buffer]} {
          set kind buffer
        } else {
          set kind logic
        }
        set next_gate [expr {$kind eq "clock gate" ? $inst_name : $gate}]
        set driven 0
        foreach output [outputs $inst] {
          set output_net [$output getNet]
          if {$output_net eq "NULL" || [loads $output_net] eq {}} continue
          incr driven
          dict lappend branch_nets [list $name $next_gate] $output_net
          lappend pending [list $output_net $next_gate [expr {$stages + 1}]]
        }
        if {!$driven} {
          set kind "dummy load"
        }
        dict set tree $inst_name [dict create clock $name inst $inst kind $kind master [$master getName] \
          input $pin gate $gate stages [expr {$stages + 1}] \
          level [expr {$net eq $root_net ? "root" : "trunk"}] leaf 0]
      }
    }
  }
}
if {[dict size $sinks] == 0} {
  fail "no register is reached from the clock pads"
}

# clock nets in the SPEF
# a net that the SPEF misses would be timed with its pin load alone
if {$spef ne ""} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set annotation [open $reports/annotation.rpt]
  set text [read $annotation]
  close $annotation
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $text -> {} drivers partial]} {
    fail "cannot read $reports/annotation.rpt"
  }
  set unannotated [lmap driver [split [string trim $drivers] \n] {string map {\\ {}} [string trim $driver]}]
  set missed 0
  dict for {name cell} $tree {
    foreach output [outputs [$block findInst $name]] {
      if {[$output getNet] ne "NULL" && [loads [$output getNet]] ne {}
          && [string map {\\ {}} [pin_name $output]] in $unannotated} {
        incr missed
      }
    }
  }
  if {$missed || $partial} {
    fail "[file tail $spef] leaves $missed clock nets unannotated and $partial nets partly annotated, see annotation.rpt"
  }
}

# sink latencies
dict for {key sink} $sinks {
  set found [latencies [sta_pin [[dict get $sink inst] findITerm [dict get $sink pin]]]]
  set clock [dict get $sink clock]
  if {![dict exists $found $clock]} {
    fail "$key has no arrival of $clock"
  }
  lassign [dict get $found $clock] edge latency
  dict set sinks $key edge $edge
  dict set sinks $key latency $latency
}

# output limits of the cells
set limits [dict create]
set liberty [open [lindex $libraries 0]]
set cell ""
set pin ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} continue
  if {[regexp {^\s*max_capacitance\s*:\s*([-0-9.eE+]+)} $line -> value]} {
    dict set limits $cell/$pin $value
  }
}
close $liberty

proc name_prefix {name} {
  if {[string match *_split_* $name]} {
    return split
  }
  foreach prefix {clkbuf_leaf clkbuf_regs clkbuf clkload clock_balance macro_clock_buffer} {
    if {[string match $prefix* $name]} {
      return $prefix
    }
  }
  if {[string match _* $name]} {
    return unnamed
  }
  if {[string first . $name] >= 0} {
    return design
  }
  return other
}

# clock cells
set cell_rows {}
set totals [dict create]
dict for {name cell} $tree {
  if {[dict get $cell kind] eq "pad"} continue
  set inst [dict get $cell inst]
  set level [expr {[dict get $cell level] eq "root" ? "root" : [dict get $cell leaf] ? "leaf" : "trunk"}]
  dict set tree $name level $level
  set output [lindex [outputs $inst] 0]
  set pin [sta_pin $output]
  set fanout 0
  set load -
  if {[$output getNet] ne "NULL"} {
    set fanout [llength [loads [$output getNet]]]
    set load [format %.4f [expr {[[$pin net] capacitance $scene max] * 1e12}]]
  }
  set slews [lmap side {slew_max_rise slew_max_fall} {get_property $pin $side}]
  if {"" in $slews} {
    fail "no slew at [get_full_name $pin]"
  }
  set limit -
  set master [dict get $cell master]
  if {[dict exists $limits $master/[[$output getMTerm] getName]]} {
    set limit [dict get $limits $master/[[$output getMTerm] getName]]
  }
  lassign [center $inst] x y
  lappend cell_rows [list [dict get $cell clock] $name [name_prefix $name] $master [dict get $cell kind] $level \
    [dict get $cell stages] [format %.2f [area $inst]] $fanout $load $limit \
    [format %.4f [tcl::mathfunc::max {*}$slews]] [format %.1f $x] [format %.1f $y]]
  tally totals [list [dict get $cell clock] $level [dict get $cell kind] $master] [area $inst]
}
write_table clock_cells_$corner.tsv \
  {clock instance prefix master kind level stages area_um2 fanout load_pf max_cap_pf slew_ns x_um y_um} \
  [lsort -index 1 $cell_rows]
write_table clock_totals.tsv {clock level kind master count area_um2} [lmap key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] count sum
  list {*}$key $count [format %.2f $sum]
}]

# balancing cells by group
# the tree stage names its balancing cells by step: clock_balance and
# clock_rebalance go in ahead of the first buffer of a branch below its gate
# or pad, clock_subtree ahead of one buffer of a branch. A group is the chain
# of one step ahead of one buffer, with its delay at this corner: the late
# rising arrival at the chain's output less that at its input
set delay_groups [dict create]
set branch_means [dict create]
set balancing_name {^(clock_balance|clock_rebalance|clock_subtree)_}
dict for {name cell} $tree {
  if {![regexp $balancing_name $name -> step]} continue
  set inst [dict get $cell inst]
  set before [driver [[$inst findITerm [dict get $cell input]] getNet]]
  if {[regexp $balancing_name [[$before getInst] getName]]} continue
  # the chain from its first cell to the cell it feeds, which is either not
  # a balancing cell or one that drives a group of its own (the flat plan's
  # *_own buffers). A link with loads beside the next balancing cell (the
  # depth_clk tap ECO's buffer) keeps the chain going through that cell.
  set chain {}
  set current $inst
  while {[regexp $balancing_name [$current getName]]} {
    set next [loads [[lindex [outputs $current] 0] getNet]]
    if {[llength $next] > 1} {
      set next [lmap load $next {
        if {![regexp $balancing_name [[$load getInst] getName]]} continue
        set load
      }]
    }
    if {[llength $next] != 1} break
    lappend chain $current
    set current [[lindex $next 0] getInst]
  }
  if {$chain eq {}} continue
  set start [get_property [sta_pin [$inst findITerm [dict get $cell input]]] arrival_max_rise]
  set end [get_property [sta_pin [lindex [outputs [lindex $chain end]] 0]] arrival_max_rise]
  if {$start eq "" || $end eq ""} {
    fail "$name: no arrival on its balancing chain"
  }
  set masters [lmap link $chain {[$link getMaster] getName}]
  set steps {}
  foreach link $chain {
    regexp $balancing_name [$link getName] -> link_step
    if {$link_step ni $steps} {
      lappend steps $link_step
    }
  }
  dict set delay_groups [list [dict get $cell clock] [dict get $cell gate] [$current getName] [join $steps +]] \
    [list [llength $chain] [expr {$end - $start}] [join [lsort $masters] " "] $inst]
}
# branch wire
set routed {}
foreach net [concat {*}[dict values $branch_nets]] {
  if {[$net getWire] ne "NULL"} {
    lappend routed [string map {\\ {}} [$net getName]]
  }
}
set wire_length [dict create]
if {$routed ne {}} {
  suppress_message GRT 240
  report_wire_length -net $routed -detailed_route -file $reports/wire_length.csv
  set table [open $reports/wire_length.csv]
  while {[gets $table line] >= 0} {
    if {[regexp {^drt:\s+(\S+)\s+([0-9.]+)} $line -> net length]} {
      dict set wire_length [string map {\\ {}} $net] $length
    }
  }
  close $table
  if {[dict size $wire_length] != [llength $routed]} {
    fail "report_wire_length gave [dict size $wire_length] of [llength $routed] routed clock nets"
  }
}
proc branch_wire {nets} {
  set sum 0.0
  set sources {}
  foreach net $nets {
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $::wire_length $name]} {
      set sum [expr {$sum + [dict get $::wire_length $name]}]
      lappend sources routed
    } else {
      set box [$net getTermBBox]
      set sum [expr {$sum + double([$box dx] + [$box dy]) / $::dbu}]
      lappend sources "pin box"
    }
  }
  return [list [format %.1f $sum] [join [lsort -unique $sources] " and "]]
}

# branch arrivals
# registers with no gate above them form the pad's branch
set groups [dict create]
dict for {key sink} $sinks {
  if {[dict get $sink kind] ne "register"} continue
  dict lappend groups [list [dict get $sink clock] [dict get $sink gate] [dict get $sink edge]] $key
}
set branch_rows {}
dict for {group keys} $groups {
  lassign $group clock head edge
  set latencies [lsort -real [lmap key $keys {dict get $sinks $key latency}]]
  if {$edge eq "rise"} {
    dict set branch_means [list $clock $head] [mean $latencies]
  }
  set stages [lsort -integer [lmap key $keys {dict get $sinks $key stages}]]
  set xs {}
  set ys {}
  foreach key $keys {
    lassign [center [dict get $sinks $key inst]] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [center [$block findInst $head]] head_x head_y
  set distance [expr {abs($head_x - [mean $xs]) + abs($head_y - [mean $ys])}]
  lassign [branch_wire [dict get $branch_nets [list $clock $head]]] wire wire_source
  lappend branch_rows [list $clock $head [dict get $tree $head kind] $edge [llength $keys] \
    [format %.3f [lindex $latencies 0]] [format %.3f [mean $latencies]] [format %.3f [lindex $latencies end]] \
    [lindex $stages 0] [lindex $stages end] [format %.1f $distance] $wire $wire_source]
}
write_table branches_$corner.tsv \
  {clock head head_kind edge registers min_ns mean_ns max_ns stages_min stages_max manhattan_um wire_um wire_source} \
  [lsort -index 1 [lsort -index 0 $branch_rows]]


# whether each chain is still needed on these parasitics, with the balancing's
# tolerance of 0.1 ns: a branch chain if its branch's mean rising-register
# latency (from the branch arrivals above), less the chain's delay, lies more than that before the clock's
# latest branch mean; a subtree chain if the latest register under the buffer
# it feeds, less its delay, lies more than that before the latest register
# under the chain's siblings
set tolerance 0.1
set latest_under [dict create]
dict for {key sink} $sinks {
  if {[dict get $sink kind] ne "register" || [dict get $sink edge] ne "rise"} continue
  set latency [dict get $sink latency]
  set node [[driver [[[dict get $sink inst] findITerm [dict get $sink pin]] getNet]] getInst]
  for {set step 0} {$step < 64 && $node ne "" && ![[$node getMaster] isPad]} {incr step} {
    set name [$node getName]
    if {![dict exists $latest_under $name] || [dict get $latest_under $name] < $latency} {
      dict set latest_under $name $latency
    }
    set inputs [lmap iterm [$node getITerms] {expr {[direction $iterm] eq "input" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 && ![string match sg13g2_*lgcp_* [[$node getMaster] getName]]} break
    if {[string match sg13g2_*lgcp_* [[$node getMaster] getName]]} {
      set inputs [list [$node findITerm CLK]]
    }
    set up [driver [[lindex $inputs 0] getNet]]
    if {$up eq ""} break
    set node [$up getInst]
  }
}
set latest_branch [dict create]
dict for {key value} $branch_means {
  set clock [lindex $key 0]
  if {![dict exists $latest_branch $clock] || [dict get $latest_branch $clock] < $value} {
    dict set latest_branch $clock $value
  }
}
set group_rows {}
dict for {key value} $delay_groups {
  lassign $key clock gate feeds step
  lassign $value count delay masters head
  set needed unmeasured
  if {[string match *clock_subtree* $step]} {
    set reason "subtree balancing: at the tree (placement estimate) the latest register under this buffer\
      came before the latest under a sibling buffer by more than the tolerance"
    set siblings {}
    foreach iterm [loads [[$head findITerm [dict get $tree [$head getName] input]] getNet]] {
      set sibling [[$iterm getInst] getName]
      if {$sibling ne [$head getName] && [dict exists $latest_under $sibling]} {
        lappend siblings [dict get $latest_under $sibling]
      }
    }
    if {$siblings ne {} && [dict exists $latest_under $feeds]} {
      set needed [expr {[dict get $latest_under $feeds] - $delay < [tcl::mathfunc::max {*}$siblings] - $tolerance ? "yes" : "no"}]
    }
  } else {
    set reason "branch balancing: at the tree (placement estimate) the registers of this branch came before\
      the clock's target arrival by more than the tolerance"
    if {[dict exists $branch_means [list $clock $gate]]} {
      set needed [expr {[dict get $branch_means [list $clock $gate]] - $delay < [dict get $latest_branch $clock] - $tolerance ? "yes" : "no"}]
    }
  }
  lappend group_rows [list $clock $gate $feeds $step $count [format %.3f $delay] $needed $masters $reason]
}
write_table delay_groups_$corner.tsv {clock gate_or_pad feeds step cells delay_ns needed masters reason} \
  [lsort -index 1 [lsort -index 0 $group_rows]]

# memory clock pins
set memory_rows {}
dict for {key sink} $sinks {
  if {[dict get $sink kind] ne "memory"} continue
  lappend memory_rows [list [dict get $sink clock] $key [dict get $sink gate] [dict get $sink leaf] \
    [dict get $sink stages] [format %.3f [dict get $sink latency]]]
}
write_table memory_clocks_$corner.tsv {clock pin gate leaf stages latency_ns} [lsort -index 1 $memory_rows]

# rising-edge spread
set spread_rows {}
foreach clock $clocks {
  set latencies {}
  dict for {key sink} $sinks {
    if {[dict get $sink clock] eq $clock && [dict get $sink kind] eq "register" && [dict get $sink edge] eq "rise"} {
      lappend latencies [dict get $sink latency]
    }
  }
  if {$latencies eq {}} {
    fail "no rising-edge register on $clock"
  }
  set latencies [lsort -real $latencies]
  lappend spread_rows [list $clock [llength $latencies] {*}[lmap value [list [lindex $latencies 0] \
    [percentile $latencies 0.01] [percentile $latencies 0.99] [lindex $latencies end] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]] {format %.3f $value}]]
}
write_table spread_$corner.tsv {clock registers min_ns p1_ns p99_ns max_ns spread_ns} $spread_rows

# forwarded clocks
set forwarded {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set name [get_name $clock]
  foreach port [$clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set register ""
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} continue
        foreach input [$pad getITerms] {
          if {[direction $input] eq "input" && [$input getNet] ne "NULL" && [driver [$input getNet]] ne ""} {
            set register [[driver [$input getNet]] getInst]
          }
        }
      }
    }
    set sink ""
    dict for {key candidate} $sinks {
      if {$register ne "" && [dict get $candidate inst] eq $register} {
        set sink $candidate
      }
    }
    set at_port [latencies $port]
    if {$sink eq "" || ![dict exists $at_port $name]} {
      fail "the source of $name is not traced to a register of the clock network"
    }
    lappend forwarded [format "%s: from %s (%s, %s edge, %.3f ns) through its pad, %.3f ns at the port" \
      $name [$register getName] [dict get $sink clock] [dict get $sink edge] [dict get $sink latency] \
      [lindex [dict get $at_port $name] 1]]
  }
}

# hold cells
# any delay cell off the clock network counts with the repair's hold* cells
proc endpoints {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach output [outputs $current] {
      if {[$output getNet] eq "NULL"} continue
      foreach iterm [loads [$output getNet]] {
        if {[is_buffer [$iterm getInst]]} {
          lappend pending [$iterm getInst]
        } else {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc startpoint {inst} {
  set current $inst
  while {1} {
    set inputs [lmap iterm [$current getITerms] {expr {[direction $iterm] eq "input" ? $iterm : [continue]}}]
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL" || [driver $net] eq ""} {
      return ""
    }
    set current [[driver $net] getInst]
    if {![is_buffer $current]} {
      return [driver $net]
    }
  }
}

proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isPad]} {
    return port
  } elseif {[$master isBlock]} {
    return memory
  } elseif {[$master isSequential] && ($pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D"))} {
    return scan
  } elseif {[$master isSequential]} {
    return register
  }
  return logic
}

set registers [dict create]
dict for {key sink} $sinks {
  if {[dict get $sink kind] eq "register"} {
    dict set registers [[dict get $sink inst] getName] $key
  }
}

# a cell on a pad's path counts as port, then memory, then scan
set hold_rows {}
set hold_kinds [dict create]
set scan_rows {}
set links [dict create]
set mixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $tree $name]} continue
  if {![string match hold* $name] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  set ends [endpoints $inst]
  set start [startpoint $inst]
  set feeds [lsort -unique [lmap iterm $ends {endpoint_kind $iterm}]]
  if {[llength $feeds] > 1} {
    incr mixed
  }
  set kind functional
  if {"port" in $feeds || ($start ne "" && [[[$start getInst] getMaster] isPad])} {
    set kind port
  } elseif {"memory" in $feeds} {
    set kind memory
  } elseif {"scan" in $feeds} {
    set kind scan
  }
  dict set hold_kinds $name $kind
  lappend hold_rows [list $name [[$inst getMaster] getName] [format %.2f [area $inst]] $kind \
    [join $feeds ,] [expr {$start eq "" ? "-" : [pin_name $start]}] [join [lmap iterm $ends {pin_name $iterm}] ,]]
  if {$kind ne "scan"} continue

  # clock branches of the scan link's two registers
  set launch ""
  if {$start ne "" && [dict exists $registers [[$start getInst] getName]]} {
    set launch [dict get $sinks [dict get $registers [[$start getInst] getName]]]
  }
  foreach iterm $ends {
    if {[endpoint_kind $iterm] ne "scan"} continue
    set capture_name [[$iterm getInst] getName]
    if {$launch eq "" || ![dict exists $registers $capture_name]} {
      lappend scan_rows [list $name [expr {$start eq "" ? "-" : [[$start getInst] getName]}] - - - - \
        $capture_name - - - - -]
      continue
    }
    set capture [dict get $sinks [dict get $registers $capture_name]]
    set launch_name [[dict get $launch inst] getName]
    lappend scan_rows [list $name \
      $launch_name [dict get $launch clock] [dict get $launch gate] [dict get $launch leaf] \
      [format %.3f [dict get $launch latency]] \
      $capture_name [dict get $capture clock] [dict get $capture gate] [dict get $capture leaf] \
      [format %.3f [dict get $capture latency]] \
      [format %.3f [expr {[dict get $capture latency] - [dict get $launch latency]}]]]
    dict lappend links [list $launch_name $capture_name] $name
  }
}
if {$hold_rows eq {}} {
  fail "no hold cell in [file tail $odb]"
}
write_table hold_cells.tsv {instance master area_um2 kind feeds start endpoints} $hold_rows
write_table scan_hold_$corner.tsv {instance launch launch_clock launch_gate launch_leaf launch_ns \
  capture capture_clock capture_gate capture_leaf capture_ns capture_minus_launch_ns} $scan_rows

# power
set power_rows {}
if {$power ne ""} {
  set table [open $power]
  set header [gets $table]
  if {$header ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
    fail "$power does not start with the power table's header"
  }
  set watts [dict create]
  set number 1
  while {[gets $table line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "cannot read line $number of $power"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $table

  set missing {}
  foreach name [concat [dict keys $tree] [dict keys $hold_kinds]] {
    if {![dict exists $watts [string map {\\ {}} $name]]} {
      lappend missing [string map {\\ {}} $name]
    }
  }
  if {$missing ne {}} {
    fail "[llength $missing] cells of the clock network or hold cells are not in $power, first [lindex $missing 0]"
  }

  # groups
  set gate_masters [lsort -unique [lmap cell [dict values $tree] {
    expr {[dict get $cell kind] eq "clock gate" ? [dict get $cell master] : [continue]}
  }]]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} continue
    set value [dict get $watts $name]
    dict unset watts $name
    set master [$inst getMaster]
    if {[dict exists $tree [$inst getName]]} {
      set cell [dict get $tree [$inst getName]]
      if {[dict get $cell kind] eq "pad"} {
        tally groups [list "clock pad" [dict get $cell clock] - pad [$master getName]] $value
      } else {
        tally groups [list "clock network" [dict get $cell clock] [dict get $cell level] [dict get $cell kind] \
          [$master getName]] $value
      }
    } elseif {[dict exists $hold_kinds [$inst getName]]} {
      tally groups [list "hold cells" - - [dict get $hold_kinds [$inst getName]] [$master getName]] $value
    } elseif {[$master isPad]} {
      tally groups [list pads - - - -] $value
    } elseif {[$master isBlock]} {
      tally groups [list memories - - - -] $value
    } elseif {[$master getName] in $gate_masters} {
      tally groups [list "clock gates off the network" - - - -] $value
    } elseif {[$master isSequential]} {
      tally groups [list registers - - - -] $value
    } else {
      tally groups [list other - - - -] $value
    }
  }
  # rows of the table that the layout does not have
  dict for {name value} $watts {
    tally groups [list "not in the layout" - - - -] $value
  }
  set power_rows [lmap key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count sum
    list {*}$key $count $sum
  }]
  write_table power.tsv {group clock level kind master count total_mw} [lmap row $power_rows {
    lreplace $row end end [mw [lindex $row end]]
  }]
}

# summary
proc sum_power {match} {
  set sum 0.0
  foreach row $::power_rows {
    if {[string match $match [join [lrange $row 0 3] |]]} {
      set sum [expr {$sum + [lindex $row end]}]
    }
  }
  return [mw $sum]
}

proc by_kind {cells} {
  set parts {}
  foreach {kind label} {buffer buffers inverter inverters "delay cell" "delay cells" "dummy load" "dummy loads"
      logic "logic cells"} {
    set chosen [lmap cell $cells {expr {[dict get $cell kind] eq $kind ? $cell : [continue]}}]
    if {$chosen eq {}} continue
    set sum [tcl::mathop::+ 0.0 {*}[lmap cell $chosen {area [dict get $cell inst]}]]
    lappend parts [format "%s %d (%.1f um2)" $label [llength $chosen] $sum]
  }
  return [join $parts ", "]
}

set lines {}
lappend lines "clock report $corner: [file tail $odb], parasitics $source, propagated clocks"
lappend lines "latency is the mean of the early and late arrival of the active edge at the pin, less the clock's edge"

lappend lines "" "clock network"
set network_cells [lmap cell [dict values $tree] {expr {[dict get $cell kind] eq "pad" ? [continue] : $cell}}]
foreach clock [concat $clocks all] {
  set cells [lmap cell $network_cells {
    expr {$clock eq "all" || [dict get $cell clock] eq $clock ? $cell : [continue]}
  }]
  set gates [lmap cell $cells {expr {[dict get $cell kind] eq "clock gate" ? $cell : [continue]}}]
  set others [lmap cell $cells {expr {[dict get $cell kind] eq "clock gate" ? [continue] : $cell}}]
  set levels [lmap level {root trunk leaf} {
    format "%s %d" $level [llength [lmap cell $others {expr {[dict get $cell level] eq $level ? $cell : [continue]}}]]
  }]
  lappend lines [format "%s: %d cells, %.1f um2 (%s; %s), %d clock gates (%.1f um2)" $clock [llength $others] \
    [tcl::mathop::+ 0.0 {*}[lmap cell $others {area [dict get $cell inst]}]] [by_kind $others] [join $levels ", "] \
    [llength $gates] [tcl::mathop::+ 0.0 {*}[lmap cell $gates {area [dict get $cell inst]}]]]
}
set prefixes [dict create]
set masters [dict create]
foreach row $cell_rows {
  dict incr prefixes [lindex $row 2]
  dict incr masters [lindex $row 3]
}
lappend lines "by name: [join [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $prefixes] {list $prefix $count}] {, }]"
lappend lines "by master: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {list $master $count}] {, }]"
set worst_load {0 -}
set worst_slew {0 -}
foreach row $cell_rows {
  lassign $row clock name prefix master kind level stages cell_area fanout load limit slew
  if {$load ne "-" && $limit ne "-" && $load / $limit > [lindex $worst_load 0]} {
    set worst_load [list [expr {$load / $limit}] "$load of $limit pF at $name"]
  }
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew "$slew ns at $name"]
  }
}
lappend lines "highest load against the output limit: [lindex $worst_load 1]; highest output slew: [lindex $worst_slew 1]"
set used [llength $uses]
if {$used} {
  lappend lines "$used data pins on the clock network, first [lindex $uses 0]"
}
lappend lines {*}$forwarded

set group_cells [tcl::mathop::+ 0 {*}[lmap row $group_rows {lindex $row 4}]]
set subtree_rows [lmap row $group_rows {expr {[string match *clock_subtree* [lindex $row 3]] ? $row : [continue]}}]
set subtree_cells [tcl::mathop::+ 0 {*}[lmap row $subtree_rows {lindex $row 4}]]
lappend lines [format "balancing: %d groups, %d cells (branches %d groups, %d cells; subtrees %d groups, %d cells),\
  in delay_groups_%s.tsv" [llength $group_rows] $group_cells [expr {[llength $group_rows] - [llength $subtree_rows]}] \
  [expr {$group_cells - $subtree_cells}] [llength $subtree_rows] $subtree_cells $corner]
foreach answer {yes no unmeasured} {
  set rows [lmap row $group_rows {expr {[lindex $row 6] eq $answer ? $row : [continue]}}]
  set counts($answer) [format "%d groups, %d cells" [llength $rows] [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 4}]]]
}
lappend lines "balancing still needed on these parasitics (tolerance $tolerance ns): $counts(yes);\
  not needed: $counts(no); not measured: $counts(unmeasured)"
lappend lines "" "sinks"
foreach row $spread_rows {
  lassign $row clock count first low high last spread
  lappend lines "$clock: $count rising-edge registers, $first to $last ns, 1% $low ns, 99% $high ns, spread $spread ns"
}
foreach clock $clocks {
  set falling [lmap sink [dict values $sinks] {
    expr {[dict get $sink clock] eq $clock && [dict get $sink kind] eq "register" && [dict get $sink edge] eq "fall" \
      ? "[[dict get $sink inst] getName] [format %.3f [dict get $sink latency]] ns" : [continue]}
  }]
  if {$falling ne {}} {
    lappend lines "$clock falling edge: [join $falling {, }]"
  }
}
set memory_latencies [lsort -real [lmap row $memory_rows {lindex $row end}]]
if {$memory_latencies ne {}} {
  lappend lines "memories: [llength $memory_latencies] clock pins, [lindex $memory_latencies 0] to [lindex $memory_latencies end] ns"
}
set means [lsort -real [lmap row $branch_rows {expr {[lindex $row 3] eq "rise" ? [lindex $row 6] : [continue]}}]]
lappend lines "branches: [llength $branch_rows] groups of registers by clock gate or pad and edge,\
  rising-edge means from [lindex $means 0] to [lindex $means end] ns"

lappend lines "" "hold cells"
set kind_parts {}
set hold_area 0.0
foreach kind {port memory scan functional} {
  set rows [lmap row $hold_rows {expr {[lindex $row 3] eq $kind ? $row : [continue]}}]
  set kind_area [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 2}]]
  set hold_area [expr {$hold_area + $kind_area}]
  lappend kind_parts [format "%s %d (%.1f um2)" $kind [llength $rows] $kind_area]
}
lappend lines [format "%d cells, %.1f um2: %s" [llength $hold_rows] $hold_area [join $kind_parts ", "]]
lappend lines "$mixed cells feed more than one kind of endpoint and count once, as port, memory, scan in that order"
set traced [lmap row $scan_rows {expr {[lindex $row 2] eq "-" ? [continue] : $row}}]
set leaf_cells [llength [lmap row $traced {expr {[lindex $row 4] ne [lindex $row 9] ? $row : [continue]}}]]
set gate_cells [llength [lmap row $traced {expr {[lindex $row 3] ne [lindex $row 8] ? $row : [continue]}}]]
set leaf_links 0
set gate_links 0
dict for {link cells} $links {
  set row [lsearch -inline -index 0 $traced [lindex $cells 0]]
  incr leaf_links [expr {[lindex $row 4] ne [lindex $row 9]}]
  incr gate_links [expr {[lindex $row 3] ne [lindex $row 8]}]
}
lappend lines [format "scan: %d cells on %d links, %d of them traced to both registers" \
  [dict size [dict filter $hold_kinds value scan]] [dict size $links] [llength $traced]]
lappend lines "scan links with different leaf drivers: $leaf_cells cells on $leaf_links links"
lappend lines "scan links under different clock gates: $gate_cells cells on $gate_links links"
if {$traced ne {}} {
  set differences [lsort -real [lmap row $traced {lindex $row end}]]
  lappend lines [format "scan capture minus launch: %.3f to %.3f ns, median %.3f ns" \
    [lindex $differences 0] [lindex $differences end] [percentile $differences 0.5]]
}

if {$power ne ""} {
  lappend lines "" "power, typical corner and workload activity, from [file tail $power]"
  set network [sum_power "clock network|*"]
  set parts [lmap kind {buffer inverter "delay cell" "dummy load" "clock gate"} {
    format "%s %s" $kind [sum_power "clock network|*|*|$kind"]
  }]
  lappend lines "clock network: $network mW ([join $parts {, }]), [sum_power {clock pad|*}] mW more in its pads"
  foreach clock $clocks {
    lappend lines "  $clock: [sum_power "clock network|$clock|*"] mW\
      (root [sum_power "clock network|$clock|root|*"], trunk [sum_power "clock network|$clock|trunk|*"],\
      leaf [sum_power "clock network|$clock|leaf|*"])"
  }
  lappend lines "hold cells: [sum_power {hold cells|*}] mW ([join [lmap kind {port memory scan functional} {
    format "%s %s" $kind [sum_power "hold cells|-|-|$kind"]
  }] {, }])"
  set rest [lmap group {registers "clock gates off the network" memories pads other "not in the layout"} {
    format "%s %s" $group [sum_power "$group|*"]
  }]
  lappend lines "others: [join $rest {, }]"
  lappend lines "total: [sum_power *] mW"
}

set summary [open $reports/summary.txt w]
foreach line $lines {
  set line [string map {\\ {}} $line]
  puts $line
  puts $summary $line
}
close $summary
