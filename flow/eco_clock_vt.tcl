# ============================================================================
# eco_clock_vt.tcl    Clock buffers' flavour by branch arrival, after the ECO round
# ============================================================================

# Runs in the flow variant eco after eco.tcl, on the round's routed database
# and the parasitics that the round extracted from it (6_1_fill.spef). The
# database is read and saved without an extraction in between, so that the
# router's own wiring is saved (see eco.tcl). ECO_CLOCK_VT=0 leaves the
# database as the round saved it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set spef $::env(RESULTS_DIR)/6_1_fill.spef
if {![file exists $spef]} {
  utl::error FLW 998 "clock vt: $spef does not exist"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Skew among the clk registers is held to 75 ps at SS on the extracted
# block (make check-clock). The target leaves 5 ps for the difference
# between this session's reading and the check's, which reads the views'
# extraction of the saved database.
source [file join [file dirname [info script]] clock_vt.tcl]
set swaps [clock_vt::balance 70.0]

set file [open $::env(RESULTS_DIR)/6_1_clock_vt.txt w]
foreach {inst old new} $swaps {
  puts $file "$inst $old $new"
}
close $file
utl::info FLW 999 "clock vt: [expr {[llength $swaps] / 3}] clock buffers changed flavour"
if {[llength $swaps]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
