# ============================================================================
# clock_balance.tcl    Clock-gate branches moved onto the registers' mean
# ============================================================================

# The tree builder balances each clock gate as one sink of the free tree,
# but the depth of the tree below a gate follows its register count. In run
# 015 the gradient unit's gates reached their registers 34 ps before the
# mean and the CDEF lane gate 48 ps after it (SS, extracted). Each gate
# whose registers' mean lies more than 12 ps off is fed from another net of
# the free tree near it or through delay buffers, whichever estimate lands
# nearest the mean. The estimate is checked and corrected in up to three
# rounds. Leaf buffers of the free tree moved the same way drove the
# branches apart, round by round (run 018).

proc gate_branch_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} { return $sinks }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend sinks {*}[gate_branch_sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  return $sinks
}

set balance_limit 12.0
set balance_reach [expr {40 * $micron}]
set balance_wire_ps 0.3
set balance_buffer_ps 20.0

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [gate_branch_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks]} { dict set gates $inst $sinks }
}

set balance_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement

  # Mean late arrival at the clk registers, as each branch is measured
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK" || ![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]

  # Free-tree nets that a gate can be fed from, by their driver
  set feeds {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[ungated_port [$output getNet]] ne "clk"} continue
    lappend feeds [list $inst [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }

  set moves 0
  set early 1e9
  set late -1e9
  dict for {gate sinks} $gates {
    set sum 0.0
    foreach pin $sinks {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set offset [expr {$sum / [llength $sinks] - $mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {abs($offset) <= $balance_limit} continue

    set clock_pin [$gate findITerm CLK]
    set arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set target [expr {$arrival - $offset}]
    lassign [$gate getLocation] gx gy

    # Delay buffers on the present feed, or another net of the free tree
    set best [list "" 0 [expr {abs($offset)}] ""]
    if {$offset < 0} {
      for {set stages 1} {$stages <= 3} {incr stages} {
        set miss [expr {abs($arrival + $stages * $balance_buffer_ps - $target)}]
        if {$miss < [lindex $best 2]} { set best [list [$clock_pin getNet] $stages $miss ""] }
      }
    }
    foreach feed $feeds {
      lassign $feed driver net time
      if {$net eq [$clock_pin getNet]} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
      if {$distance > $balance_reach} continue
      set miss [expr {abs($time + $balance_buffer_ps + $balance_wire_ps * $distance / double($micron) - $target)}]
      if {$miss < [lindex $best 2]} { set best [list $net 1 $miss $driver] }
    }
    lassign $best net chain miss feed_driver
    if {$net eq "" || $miss > abs($offset) - 5} continue

    # A gate moved to another net is fed through a buffer beside that net's
    # driver, so that its wire loads no net of the tree: the timer, after
    # a pin joined an existing net, kept that net's other loads at their
    # old parasitics, and a fresh session put the free registers 21 ps
    # later than the flow had measured them
    if {$feed_driver ne ""} {
      lassign [$feed_driver getLocation] bx by
    } else {
      set bx $gx
      set by $gy
    }
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    set source $net
    for {set stage 0} {$stage < $chain} {incr stage} {
      while {[$block findInst gate_delay_$balance_buffers] ne "NULL"} { incr balance_buffers }
      set buffer [odb::dbInst_create $block $buffer_master gate_delay_$balance_buffers]
      $buffer setLocation $bx [expr {$by + round(($stage + 1) * 0.27 * $micron)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      set source [odb::dbNet_create $block gate_delay_net_$balance_buffers]
      $source setSigType CLOCK
      [$buffer findITerm Y] connect $source
      incr balance_buffers
    }
    $clock_pin connect $source
    incr moves

    # Buffers of an earlier round that now drive nothing
    while {[string match gate_delay_net_* [$previous getName]] && [llength [$previous getITerms]] == 1} {
      set orphan [[lindex [$previous getITerms] 0] getInst]
      set upstream [[$orphan findITerm A] getNet]
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $previous
      set previous $upstream
    }
  }
  utl::info FLW 979 [format "Gate balance round %d: branch means %+.1f to %+.1f ps from the %d registers' mean of %.1f ps (slow), %d gates moved" \
    $round $early $late $count $mean $moves]
  if {!$moves} break
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Leaf buffers far behind the mean
# ----------------------------------------------------------------------------

# A leaf buffer whose registers stand apart from the rest of the tree ends
# a long wire: in run 018 the line buffer's access flops beside the SRAMs
# hung on two leaves 90 to 150 um from their driver and reached their
# registers 47 and 49 ps after the mean, while the rest of the tree ended
# 34 ps after it. A repeater halfway along made them later still (the wire
# is not what costs); fed from a net one to three levels up the tree,
# through a buffer beside that net's driver, they landed between 31 ps
# after and 31 ps before the mean. Each leaf more than 35 ps behind the
# mean is therefore tried on each of the three nets above its driver's,
# and stays on the one that brings its registers nearest the mean, if that
# is at least 5 ps nearer. Only buffers are passed on the way up, so a
# leaf behind a clock gate stays behind it. With the limit at 25 ps, 27
# leaves moved, most of them onto the root nets of two gates, whose other
# registers were then 8 to 12 ps later: the trials are taken one leaf at a
# time, so the limit keeps to the few leaves outside the tree's spread.
set leaf_limit 35.0

proc leaf_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc leaf_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clk_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK" || ![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Buffers driving the net, upward from the leaf's own driver
proc leaf_ancestors {leaf count} {
  set ancestors {}
  set inst $leaf
  while {[llength $ancestors] < $count} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    lappend ancestors $driver
    set inst $driver
  }
  return $ancestors
}

estimate_parasitics -placement
set mean [clk_register_mean]
set late_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] ne "CLOCK"} continue
  set pins [leaf_register_pins [$output getNet]]
  if {![llength $pins]} continue
  set offset [expr {[leaf_mean $pins] - $mean}]
  if {$offset > $leaf_limit} { lappend late_leaves [list $inst $pins $offset] }
}

set leaf_moves 0
foreach entry $late_leaves {
  lassign $entry leaf pins offset
  set input [$leaf findITerm A]
  set home [$input getNet]
  set best [list "" [expr {abs($offset) - 5.0}]]
  set results {}
  foreach ancestor [lrange [leaf_ancestors $leaf 4] 1 end] {
    # Trial: the leaf on the ancestor's net through a buffer beside it
    while {[$block findInst leaf_feed_$balance_buffers] ne "NULL"} { incr balance_buffers }
    set name leaf_feed_$balance_buffers
    lassign [$ancestor getLocation] ax ay
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $ax [expr {$ay + round(0.27 * $micron)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$ancestor findITerm Y] getNet]
    set feed [odb::dbNet_create $block leaf_feed_net_$balance_buffers]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set trial [expr {[leaf_mean $pins] - [clk_register_mean]}]
    lappend results [format "%s %+.1f" [$ancestor getName] $trial]
    if {abs($trial) < [lindex $best 1]} { set best [list $ancestor [expr {abs($trial)}]] }
    # Undone before the next trial
    $input disconnect
    $input connect $home
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
  }
  set ancestor [lindex $best 0]
  if {$ancestor ne ""} {
    while {[$block findInst leaf_feed_$balance_buffers] ne "NULL"} { incr balance_buffers }
    lassign [$ancestor getLocation] ax ay
    set buffer [odb::dbInst_create $block $buffer_master leaf_feed_$balance_buffers]
    $buffer setLocation $ax [expr {$ay + round(0.27 * $micron)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$ancestor findITerm Y] getNet]
    set feed [odb::dbNet_create $block leaf_feed_net_$balance_buffers]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    $input disconnect
    $input connect $feed
    incr balance_buffers
    incr leaf_moves
  }
  utl::info FLW 985 [format "Leaf %s: %d registers %+.1f ps from the mean; on the nets above: %s; %s" \
    [$leaf getName] [llength $pins] $offset [join $results ", "] \
    [expr {$ancestor eq "" ? "left in place" : "fed from [$ancestor getName]'s net"}]]
}
if {$leaf_moves} {
  global_connect
  detailed_placement
}
utl::info FLW 986 "[llength $late_leaves] leaf buffers over $leaf_limit ps behind the registers' mean, $leaf_moves fed from higher up"
