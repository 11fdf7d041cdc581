# ============================================================================
# scan_chains.tcl    Clock and synchronizer queries of the scan stitching
# ============================================================================

# Clock port that feeds a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Whether D comes straight from a port or from a register of another clock,
# as on the first stage of a synchronizer
proc first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [clock_root $clock] ne $root} { return 1 }
  }
  return 0
}

# A chain never ends on a first stage: the nearest other register of the
# chain's tail takes the last place
proc tail_not_first_stage {chain root members} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && [first_stage [lindex $members $index] $root]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 952 "Chain $chain holds only first stages"
  }
  if {$index != $last} {
    set tail [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $tail]
  }
  return $members
}

# Chains {number root members}: the clk order cut into seven equal chains,
# and the hclk order as chain 7
proc cut_chains {clk_order hclk_order} {
  set chains {}
  set length [expr {int(ceil([llength $clk_order] / 7.0))}]
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [list $chain clk [lrange $clk_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
  }
  lappend chains [list 7 hclk $hclk_order]
  return $chains
}
