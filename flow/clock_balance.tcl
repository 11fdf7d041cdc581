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
