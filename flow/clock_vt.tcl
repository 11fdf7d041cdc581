# ============================================================================
# clock_vt.tcl    Clock buffers' threshold voltage by branch arrival, routed block
# ============================================================================

# Runs in the flow variant eco after the ECO round, on its routed database
# and the parasitics that the round extracted from it. The clock tree is
# built on placement estimates, and once routed and extracted its branches
# part further than the estimate showed: in run 019 the store gate's
# second-level buffer clkbuf_2_2_0_u_linebuf.stored_clock drove 206
# registers that all came after the clk register mean (418.0 to 448.4 ps
# against 402.3 ps at SS), and clkbuf_2_0_1_clk_regs drove 1,125 that all
# came before it (371.6 to 391.7 ps); skew 76.8 ps against 75 ps.
#
# A buffer of the same size in another threshold-voltage flavour has the
# same footprint and the same pin shapes (the ASAP7 LEFs differ in the
# implant layer only), so it takes the place of the routed buffer with no
# change to any wire, and the extracted parasitics stay valid. In each round
# the chain of clock buffers above the latest register is climbed as far as
# every register below the buffer still comes after the mean, and that
# buffer takes the next faster flavour (R to L, L to SL); the chain above
# the earliest register is climbed the same way among registers that all
# come before the mean, and that buffer takes the next slower flavour (SL
# to L, L to R). A branch that lies wholly on one side of the mean and is
# moved by a few picoseconds towards it cannot pass the other end. Rounds
# end once the skew is at most the target, after three rounds, or when no
# buffer is left to change. A round whose change takes the worst setup
# slack at the slow corner or the worst hold slack at the fast corner below
# zero (or below its value before the round, where that was negative) is
# undone, and the rounds end.
#
# flow/eco_clock_vt.tcl reads the round's database and parasitics, calls
# clock_vt::balance and saves the database.
#
# Registers are those of clk that make check-clock counts: skew is read at
# each register's clock pin midway between early and late, as sign-off
# reads port budgets, with the registers behind the flow's port clock
# buffers left out.
source /opt/signoff/sdc.tcl

namespace eval clock_vt {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

# {register arrival (ps, slow) ...} of the functional clk registers, and
# the driver of each register's clock net
proc clock_vt::arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {$name eq ""} {
    utl::error FLW 996 "clock vt: clk has no propagated latency"
  }
  set result {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstDriverInst]
    if {$driver eq "NULL" || [string match port_clock_buf_* [$driver getName]]} continue
    lappend result [list $driver [expr {[dict get $corners slow] * 1e12}]]
  }
  return $result
}

# Parent (driver of the input net) of every clock buffer and gate
proc clock_vt::parents {block} {
  set parents [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[[$input getNet] getSigType] ne "CLOCK"} continue
    dict set parents $inst [[$input getNet] getFirstDriverInst]
  }
  return $parents
}

# The master of the same cell in the flavour one step in a direction, or ""
proc clock_vt::flavour {inst direction} {
  variable faster
  variable slower
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF[^_]*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} { return "" }
  set steps [expr {$direction eq "faster" ? $faster : $slower}]
  if {![dict exists $steps $vt]} { return "" }
  set master [[ord::get_db] findMaster $stem[dict get $steps $vt]]
  if {$master eq "NULL"} { return "" }
  return $master
}

# Worst setup slack at the slow corner and worst hold slack at the fast one, ps
proc clock_vt::slacks {} {
  set result {}
  foreach {corner kind} {slow max fast min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend result $worst
  }
  return $result
}

# Usage: clock_vt::balance TARGET_PS; returns {inst old_master new_master ...}
proc clock_vt::balance {target} {
  set block [ord::get_db_block]
  set parents [clock_vt::parents $block]
  set swaps {}
  set changed [dict create]
  lassign [clock_vt::slacks] setup hold
  # Three rounds of change; the fourth pass only measures
  for {set round 1} {$round <= 4} {incr round} {
    set registers [clock_vt::arrivals]
    set times [lmap entry $registers { lindex $entry 1 }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    utl::info FLW 995 [format "clock vt round %d: clk skew %.1f ps at slow (%.1f to %.1f ps, mean %.1f ps), setup %.2f ps (slow), hold %.2f ps (fast)" \
      $round [expr {$high - $low}] $low $high $mean $setup $hold]
    if {$high - $low <= $target || $round == 4} break

    # Earliest and latest register below each buffer or gate of the tree
    set below [dict create]
    foreach entry $registers {
      lassign $entry inst time
      while {$inst ne "NULL" && [dict exists $parents $inst]} {
        if {[dict exists $below $inst]} {
          lassign [dict get $below $inst] first last
          dict set below $inst [list [expr {min($first, $time)}] [expr {max($last, $time)}]]
        } else {
          dict set below $inst [list $time $time]
        }
        set inst [dict get $parents $inst]
      }
    }

    set round_swaps {}
    foreach {side direction} {late faster early slower} {
      set pick [lindex [lsort -real -index 1 [expr {$side eq "late" ? "-decreasing" : "-increasing"}] $registers] 0]
      set inst [lindex $pick 0]
      # The chain of buffers whose registers all lie on this side of the mean
      set chain {}
      while {$inst ne "NULL" && [dict exists $below $inst]} {
        lassign [dict get $below $inst] first last
        if {$side eq "late" && $first <= $mean} break
        if {$side eq "early" && $last >= $mean} break
        lappend chain $inst
        set inst [dict get $parents $inst]
      }
      # The highest of them with a flavour left in that direction
      foreach inst [lreverse $chain] {
        if {[dict exists $changed $inst]} continue
        set master [clock_vt::flavour $inst $direction]
        if {$master eq ""} continue
        lassign [dict get $below $inst] first last
        lappend round_swaps [list $inst [[$inst getMaster] getName] [$master getName] $first $last]
        break
      }
    }
    if {![llength $round_swaps]} break

    foreach swap $round_swaps {
      lassign $swap inst old new first last
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
    }
    lassign [clock_vt::slacks] round_setup round_hold
    if {$round_setup < min(0.0, $setup) || $round_hold < min(0.0, $hold)} {
      foreach swap $round_swaps {
        lassign $swap inst old new
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
      }
      utl::warn FLW 997 [format "clock vt round %d undone: setup %.2f ps, hold %.2f ps" $round $round_setup $round_hold]
      break
    }
    foreach swap $round_swaps {
      lassign $swap inst old new first last
      utl::info FLW 994 [format "clock vt: %s %s to %s (its registers %.1f to %.1f ps)" [$inst getName] $old $new $first $last]
      dict set changed $inst 1
      lappend swaps [$inst getName] $old $new
    }
    set setup $round_setup
    set hold $round_hold
  }
  return $swaps
}
