# scan flops
# replaced before the power grid is built, since scan_replace fails on IHP
# SG13G2 once the grid exists
scan_replace

# scan enable
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
  }
}

set replaced 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  if {[string match sg13g2_sdf* $master]} {
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
    incr replaced
  }

  # synthesis ties the test enable of the clock gates that it infers
  if {$master eq "sg13g2_slgcp_1"} {
    set enable [$inst findITerm SCE]
    set tie_net [$enable getNet]
    if {$tie_net eq "NULL"} continue
    set tied 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied 1
        set tie [$iterm getInst]
      }
    }
    if {!$tied} continue
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

utl::info FLW 1 "scan_replace: $replaced scan flops and $gates inferred clock gates on [$scan_enable getName]"
