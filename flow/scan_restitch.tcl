# ============================================================================
# scan_restitch.tcl    Scan chains stitched again along the built clock tree
# ============================================================================

# Chains stitched by location alone hop between gated and free branches of
# the tree, and most of the hold misses after the tree were such steps from
# a scan output to the next scan input. Here the registers of each domain
# are taken leaf net by leaf net, latest clock arrival first, and by
# location within a leaf net, so that no step captures on a later clock
# than it launches on. The chains keep their ports, port buffers and count.
#
# Leaf nets follow each other in order of arrival wherever they lie, so a
# step between leaf nets may cross the die. On run 008's tree such a wire
# loaded a register's output with 40 fF and made a functional path 236 ps
# slower. A step longer than 20 um therefore leaves through a buffer of its
# own beside the launching register.

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]

# Net that feeds the first scan input of a chain, through the port buffers
proc chain_head {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  return "NULL"
}

# Load that takes a chain's last scan output towards scan_out: the port
# itself, or the input of the port buffer nearest the last register, as far
# back as the buffers drive nothing else. A port buffer that also drives
# functional loads stays with the register that it serves.
proc chain_tail {bterm} {
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq "NULL" || $loads != 1} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  return $load
}

# Driver of every input pin other than a scan input, as a list
proc functional_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {[[$iterm getMTerm] getName] ne "SI" && ![string match scan_hop_* [[$iterm getInst] getName]]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach load $loads { lappend drivers $load $driver }
  }
  return $drivers
}

# Buffers left without a load on the nets that scan inputs were taken from,
# with their nets, back towards the register that drove them
proc remove_dead_buffers {nets} {
  set removed 0
  set gone {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $gone $net] || [$net getBTermCount] > 0} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set gone $net 1
    if {$input ne "NULL"} { lappend nets $input }
    incr removed
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Order along the tree
# ----------------------------------------------------------------------------

set leaves {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set root [clock_root $clock]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  lassign [$inst getLocation] x y
  dict lappend leaves $root [list [[$clock getNet] getName] $arrival $x $y $inst]
}

proc tree_order {entries} {
  set members {}
  set sums {}
  foreach entry $entries {
    lassign $entry leaf arrival x y inst
    dict lappend members $leaf [list $x $y $inst]
    dict set sums $leaf [expr {[dict exists $sums $leaf] ? [dict get $sums $leaf] + $arrival : $arrival}]
  }
  set keyed {}
  dict for {leaf list} $members {
    lappend keyed [list [expr {[dict get $sums $leaf] / [llength $list]}] $leaf]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members [lindex $entry 1]]]] {
      lappend order [lindex $member 2]
    }
  }
  return $order
}

set chains [cut_chains [tree_order [dict get $leaves clk]] [tree_order [dict get $leaves hclk]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Every functional pin keeps its driver; this is compared after stitching
set functional_before [functional_drivers]

# Chain ends first, before any scan input moves
set ends {}
foreach entry $chains {
  set chain [lindex $entry 0]
  set head [chain_head [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set tail [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
  if {$head eq "NULL"} {
    utl::error FLW 955 "Chain $chain: scan_in\[$chain\] reaches no scan input"
  }
  lappend ends [list $head $tail]
}

set report [open $::env(REPORTS_DIR)/scan_chains_tree.txt w]
set released {}
# The flow sources this file inside a procedure, so the settings that the
# procedure below shares are global
set ::scan_hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ::scan_hop_length [expr {20 * [$block getDbUnitsPerMicron]}]
set ::scan_hops 0
set ::scan_hop_count 0

# Net that takes a step from the launching register to a scan input or
# port at (x, y): its own output, or buffers for a long step. A long step
# gets a buffer every 60 um along the way, since one buffer beside the
# launching register drove 230 um of wire in run 015 and broke the slew
# limit at the scan input once extracted (0.330 ns at SS).
set ::scan_hop_spacing [expr {60 * [$block getDbUnitsPerMicron]}]
proc step_source {launch net x y} {
  if {$launch eq ""} { return $net }
  lassign [$launch getLocation] lx ly
  set distance [expr {abs($x - $lx) + abs($y - $ly)}]
  if {$distance <= $::scan_hop_length} { return $net }
  set block [ord::get_db_block]
  set stages [expr {max(1, int(ceil($distance / double($::scan_hop_spacing))))}]
  set source $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    # Along the x leg, then the y leg
    set along [expr {$stage * $distance / double($stages)}]
    set dx [expr {abs($x - $lx)}]
    if {$along <= $dx} {
      set bx [expr {$lx + ($x >= $lx ? 1 : -1) * $along}]
      set by $ly
    } else {
      set bx $x
      set by [expr {$ly + ($y >= $ly ? 1 : -1) * ($along - $dx)}]
    }
    # Instance and net take different names: a Verilog netlist holds both
    # in one name space
    while {[$block findInst scan_hop_$::scan_hops] ne "NULL"} { incr ::scan_hops }
    set hops $::scan_hops
    set buffer [odb::dbInst_create $block $::scan_hop_master scan_hop_$hops]
    $buffer setLocation [expr {round($bx)}] [expr {round($by)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block scan_hop_net_$hops]
    [$buffer findITerm Y] connect $source
    incr ::scan_hops
  }
  incr ::scan_hop_count
  return $source
}
foreach entry $chains end $ends {
  lassign $entry chain root members
  lassign $end previous tail

  set members [tail_not_first_stage $chain $root $members]

  set launch ""
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend released [$si getNet] }
    $si disconnect
    lassign [$inst getLocation] x y
    $si connect [step_source $launch $previous $x $y]
    set previous [[$inst findITerm QN] getNet]
    set launch $inst
  }
  if {[$tail getNet] ne "NULL"} { lappend released [$tail getNet] }
  $tail disconnect
  if {[string match *dbBTerm* $tail]} {
    set box [$tail getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    lassign [[$tail getInst] getLocation] x y
  }
  $tail connect [step_source $launch $previous $x $y]
  puts $report [format "%d %s %d %s %s" $chain $root [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  utl::info FLW 956 "Chain $chain: [llength $members] $root registers along the tree"
}
close $report

# A chain's tail may be the input of a buffer that serves only scan_out
# (run 015: a max-cap buffer of design repair), which takes the new last
# register as its driver by design
set tails {}
foreach end $ends {
  set tail [lindex $end 1]
  if {![string match *dbBTerm* $tail]} {
    dict set tails "[[$tail getInst] getName]/[[$tail getMTerm] getName]" 1
  }
}
set functional_after [dict create {*}[functional_drivers]]
set moved 0
foreach {load driver} $functional_before {
  if {[dict exists $tails $load]} continue
  if {![dict exists $functional_after $load] || [dict get $functional_after $load] ne $driver} {
    if {$moved < 10} { puts "  $load was driven by $driver" }
    incr moved
  }
}
if {$moved} {
  utl::error FLW 959 "Stitching changed the drivers of $moved functional pins"
}
utl::info FLW 957 "[remove_dead_buffers [lsort -unique $released]] buffers left without loads removed"
utl::info FLW 958 "$::scan_hop_count steps longer than 20 um leave through $::scan_hops buffers, one every 60 um at most"

# A scan_out port that moved onto a new net leaves its name on the old net,
# which can still carry the old last register's functional loads. A Verilog
# netlist would join that net to the port again (run 012: 24 registers
# failed equivalence), so the old net takes a name of its own.
set renamed 0
set index 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  while {[$block findNet scan_released_net_$index] ne "NULL"} { incr index }
  $net rename scan_released_net_$index
  incr renamed
}
utl::info FLW 954 "$renamed nets named after ports that they no longer reach renamed"
