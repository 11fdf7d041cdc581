# ============================================================================
# clock_split.tcl    Late leaf buffers fed from a new branch, on the routed block
# ============================================================================

# Sourced by the ECO stage with the routed block's extracted parasitics read
# at the slow corner. The tree is built on placement estimates (clock wires
# on M5); routed, some second-level nets are long enough that their far
# leaf buffers see a slow edge. Run 019 extracted at SS: the store gate's
# net clknet_2_2_0 ran 220 um on M4 and M5 to twelve loads, its far leaf
# inputs saw 175 ps of slew and arrived 50 ps after its near leaves, and
# their registers were the latest of clk (448.4 ps against a mean of 402.3).
#
# Each leaf buffer whose latest register lies more than split_limit after
# the clk register mean leaves its net: the late leaves of one driver are
# fed by a new buffer of the driver's cell, placed at their centroid and
# driven from the driver's own input net, so that one buffer stage stays
# between the gate and the registers. The new net is a clock net and takes
# the tree's routing layers. Leaves reached through the ECO stage's own
# clock-pin buffers are not moved.
#
# The ECO stage runs this only with ECO_SPLIT_LIMIT set. In run 020, at 36
# ps, the moved leaves came 35 to 55 ps earlier, but another second-level
# net of the store gate ended 15 ps later after the second routing, and the
# leaves left on a split net came 29.5 ps earlier than the repair, working
# on the parasitics read before the change, had seen (hold -7.7 ps at FF).
#
# Usage: split_late_leaves LIMIT_PS CORNER; returns the number of new buffers.
# Latencies are measured as sign-off measures them for the port budgets
# and as make check-clock measures skew: midway between early and late.
source /opt/signoff/sdc.tcl

proc split_late_leaves {split_limit corner} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  if {$name eq ""} {
    utl::error FLW 993 "clock split: clk has no propagated latency"
  }
  set mean [dict get $means $corner]
  set limit [expr {$mean + $split_limit * 1e-12}]

  # Latest register behind each leaf buffer
  set leaf_late {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [[$iterm getNet] getFirstDriverInst]
    if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} continue
    set time [dict get $corners $corner]
    if {![dict exists $leaf_late $leaf] || [dict get $leaf_late $leaf] < $time} {
      dict set leaf_late $leaf $time
    }
  }

  # Late leaves grouped by the driver of their input net
  set groups {}
  dict for {leaf time} $leaf_late {
    if {$time <= $limit} continue
    set input [[$leaf findITerm A] getNet]
    set driver [$input getFirstDriverInst]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} continue
    dict lappend groups $driver $leaf
  }

  set index 0
  dict for {driver leaves} $groups {
    set feed [[$driver findITerm A] getNet]
    set old [[$driver findITerm Y] getNet]
    set sx 0
    set sy 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      incr sx $x
      incr sy $y
    }
    while {[$block findInst eco_clock_split_$index] ne "NULL" || [$block findNet eco_clock_split_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$index]
    $buffer setLocation [expr {$sx / [llength $leaves]}] [expr {$sy / [llength $leaves]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_clock_split_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set names {}
    foreach leaf $leaves {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $net
      lappend names [format "%s (%.1f ps)" [$leaf getName] [expr {[dict get $leaf_late $leaf] * 1e12}]]
    }
    utl::info FLW 991 [format "ECO: %d of %d loads of %s moved to eco_clock_split_%d, fed from %s: %s" \
      [llength $leaves] [expr {[llength [$old getITerms]] - 1 + [llength $leaves]}] [$driver getName] $index \
      [$feed getName] [join $names ", "]]
    incr index
  }
  utl::info FLW 992 [format "ECO: %d leaf groups more than %.1f ps after the clk register mean (%.1f ps at %s) given a branch" \
    [dict size $groups] $split_limit [expr {$mean * 1e12}] $corner]
  return [dict size $groups]
}
