# ============================================================================
# eco.tcl    Scripted change on the routed block
# ============================================================================

# Runs in the flow variant eco on a copy of the routed, filled database. An
# edit of the netlist, if any, stands in the file named by ECO_EDIT_TCL; the
# round then repairs timing, legalizes only what moved, and routes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]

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

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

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

if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}
# ECO_REPAIR=0 keeps the netlist as routed, for a sign-off run ahead of
# the repair round
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  repair_timing_helper
}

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
set rerouted [dict size $touched]
utl::info FLW 981 "ECO: $rerouted nets reach a new, moved or resized cell"

# The global grid of a routed block reads as congested; the nets above get
# new guides
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Route, fill and save
# ----------------------------------------------------------------------------

# The detailed router, given a database with routed wires and fresh guides,
# took up every net again on top of the old wires (269,192 markers at 30% on
# a test block, run 007). Once any net has changed, every signal net is
# therefore routed again from its guides; with no change the wiring stands.
set added [expr {[llength [$block getInsts]] - $before}]
if {$rerouted == 0 && $added == 0} {
  utl::info FLW 983 "ECO: no net changed, the routed wiring stands"
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

utl::info FLW 980 "ECO: $added instances added"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
