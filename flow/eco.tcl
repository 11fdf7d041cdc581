# ============================================================================
# eco.tcl    Scripted change on the routed block
# ============================================================================

# Runs in the flow variant eco on a copy of the routed, filled database. An
# edit of the netlist, if any, stands in the file named by ECO_EDIT_TCL; the
# round then repairs timing, legalizes only what moved, and routes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port names
# ----------------------------------------------------------------------------

# Restitching the scan chains along the tree moves each scan_out port onto a
# net of its own and leaves the port's name on the old net, which can still
# carry functional loads. A Verilog netlist would join that net to the port,
# so it takes a new name here.
set renamed 0
set index 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  while {[$block findNet released_net_$index] ne "NULL"} { incr index }
  $net rename released_net_$index
  incr renamed
}
utl::info FLW 984 "ECO: $renamed nets named after ports they do not reach renamed"

# ----------------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------------

# One extraction read into each corner: extracted once in a session of two
# corners, the fast corner kept no parasitics and read hold 50 ps short of
# sign-off's on the scan-in ports
# The SPEF is kept: the clock flavour step after the round (eco_clock_vt.tcl)
# reads the closing one.
proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
extract_both_corners $::env(RESULTS_DIR)/6_0_routed.spef

# ----------------------------------------------------------------------------
# Edit and repair
# ----------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set before [llength [$block getInsts]]
set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Late leaf buffers
# ----------------------------------------------------------------------------

# Skew among the clk registers is held to 75 ps at SS on the extracted
# block. With ECO_SPLIT_LIMIT set (in ps), leaf buffers whose latest
# register lies more than that after the mean are fed from a new branch
# (clock_split.tcl). Off by default: in run 020, at 36 ps, the step fed
# the store gate's far leaves and three leaves of one column-delay entry
# gate from new branches, but after the second routing another second-level
# net of the store gate ended 15 ps later than before (skew 78.8 ps against
# run 019's 76.8 ps), and hold, met at +10.0 ps after repair on the
# parasitics the session had, read -7.7 ps once extracted: the leaves left
# on the split net came 29.5 ps earlier at SS.
if {[info exists ::env(ECO_SPLIT_LIMIT)] && $::env(ECO_SPLIT_LIMIT) ne ""} {
  source [file join [file dirname [info script]] clock_split.tcl]
  split_late_leaves $::env(ECO_SPLIT_LIMIT) slow
}

# ----------------------------------------------------------------------------
# Clock pins with a slow edge
# ----------------------------------------------------------------------------

# Sign-off holds each register's clock pin to 60 ps of slew at TT. The
# tree builder can cluster a register with others far from it: in run 017
# a register of the SAO-ahead low-word gate stood 78 um from its leaf
# buffer, and its routed wire gave 63.4 ps at TT and 67.1 ps at SS (the
# slow corner reads 6 to 7% over TT on these pins). Every register clock
# pin over 55 ps at SS is therefore driven alone by a buffer halfway along
# its wire from the leaf buffer. Hold and setup repair below see the
# buffer's delay.
set clock_slew_limit 55.0
set clock_fixes 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "CLK"} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstDriverInst]
  if {$driver eq "NULL"} continue
  lassign [$driver getLocation] dx dy
  lassign [[$iterm getInst] getLocation] rx ry
  while {[$block findInst eco_clock_buf_$clock_fixes] ne "NULL"} { incr clock_fixes }
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [list [get_full_name $pin]] \
    -location [list [expr {($dx + $rx) / 2.0 / $micron}] [expr {($dy + $ry) / 2.0 / $micron}]] \
    -buffer_name eco_clock_buf_$clock_fixes -net_name eco_clock_net_$clock_fixes
  utl::info FLW 987 [format "ECO: %s at %.1f ps (slow), %.1f um from %s, driven alone from halfway" \
    [get_full_name $pin] $slew [expr {(abs($dx - $rx) + abs($dy - $ry)) / double($micron)}] [$driver getName]]
  incr clock_fixes
}
utl::info FLW 988 "ECO: $clock_fixes register clock pins over $clock_slew_limit ps of slew at SS given a buffer"

if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}

# ECO_REPAIR=0 keeps the netlist as routed, for a sign-off run ahead of
# the repair round. The extracted wires break slew limits that estimates
# kept (run 015: 37 pins at SS, on two long scan steps and one select net
# of 152 loads), so design repair runs first, with a small margin since
# the parasitics are now the layout's own. Routing the whole block again
# moved setup by up to 6.7 ps (run 017: +2.8 ps repaired, -3.9 ps routed),
# so setup is repaired with a 10 ps margin.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  repair_design -slew_margin 5 -cap_margin 5 -verbose
  set ::env(SETUP_SLACK_MARGIN) 10
  repair_timing_helper
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells move: the others are locked while they are
# legalized around, and placed again afterwards
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name]} continue
  if {[lindex [dict get $before_places $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets that reach a new, moved or resized cell lose their old wiring and are
# routed again. The repair may already have taken a changed net's wiring.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before_places $name] && [dict get $before_places $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
utl::info FLW 981 "ECO: [dict size $touched] nets reach a new, moved or resized cell"

# ----------------------------------------------------------------------------
# Route, fill and save
# ----------------------------------------------------------------------------

# The detailed router, given the routed wires of the unchanged nets and
# fresh guides, flagged 1,750,838 markers by 30% of its first pass (run
# 017), as it did in run 007. Once any net has changed, every signal net is
# therefore routed again from its guides, unless ECO_INCREMENTAL=1 keeps
# the unchanged wiring; with no change the wiring stands.
set rerouted [dict size $touched]
set added [expr {[llength [$block getInsts]] - $before}]
utl::info FLW 980 "ECO: $added instances added"

# Extraction re-encodes every routed wire as one path through its vias,
# which leaves minimum-area and corner-spacing faults in the wires and
# wrong via enclosures in the GDS stream (run 017: 32,796 M2 minimum-area
# faults in sign-off's rule check, 48,970 V1 enclosure markers in its
# deck, 20 wires missing from the GDS). The database is therefore saved
# from the router's own wiring, or taken over unchanged, before the
# closing extraction.
if {$rerouted == 0 && $added == 0} {
  utl::info FLW 983 "ECO: no net changed, the routed database stands"
  file copy -force $::env(RESULTS_DIR)/6_0_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_0_routed.spef $::env(RESULTS_DIR)/6_1_fill.spef
} else {
  global_route -end_incremental -allow_congestion
  orfs_write_db $::env(RESULTS_DIR)/6_0_repaired.odb
  if {![info exists ::env(ECO_INCREMENTAL)] || !$::env(ECO_INCREMENTAL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  extract_both_corners $::env(RESULTS_DIR)/6_1_fill.spef
}
