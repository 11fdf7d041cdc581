# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk hclk}} {
    utl::error FLW 950 "[$inst getName] is clocked from '$root', neither clk nor hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Order along a path through the die
# ----------------------------------------------------------------------------

# Columns 10 um wide, walked up and down in turn, give each chain a compact
# region.
proc snake {entries} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {10 * $micron}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set column [expr {$x / $width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set chains [cut_chains [snake [dict get $flops clk]] [snake [dict get $flops hclk]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain root members
  if {![llength $members]} {
    utl::error FLW 951 "Chain $chain has no $root registers"
  }

  set members [tail_not_first_stage $chain $root $members]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low in the RTL; it now takes the chain's last QN
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous

  puts $report [format "%d %s %d %s %s" $chain $root [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  utl::info FLW 953 "Chain $chain: [llength $members] $root registers"
}
close $report
