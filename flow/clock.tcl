# ============================================================================
# clock.tcl    Clock tree preparation
# ============================================================================

# The platform estimates clock wires at M1's resistance; the tree runs on M5
# and above
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their clock pins leave the net here
# and join the register tree after it is built.
set ::flow_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::flow_sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 970 "[dict size $::flow_sram_clocks] SRAM clock pins held off the tree"

# The tree builder can leave a leaf buffer where the rows end at a macro's
# edge: in run 015 a leaf buffer and its dummy load, whose sinks lay on both
# sides of an SRAM, sat on the core's top edge over the SRAM, 30.4 um from
# the nearest free site, and the legalizer's default reach of 500 sites
# (27 um) left them unplaced (DPL-0036). Legalization from here on reaches
# 80 um across and 40 um up or down; it still moves each cell to the
# nearest free site.
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {80 40}
    }
    uplevel 1 [list ::flow_detailed_placement {*}$args]
  }
}

# Each clock gate stands at the centre of its registers, so that the tree
# below it starts where its sinks are (run 015: the line buffer's store
# gate stood 44 um from its 768 registers' centre, and their arrivals
# spread over 67 ps)
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {round($sx / double($count))}] [expr {round($sy / double($count))}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 969 "$moved clock gates placed at the centre of their registers"
