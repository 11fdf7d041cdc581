# ============================================================================
# place_checks.tcl    Constraints, supplies and timing of the placed block
# ============================================================================

# Cells added by repair get their supply pins here
global_connect

flow_check_constraints "place"
flow_check_supplies "place"

# ----------------------------------------------------------------------------
# Setup repair at placement
# ----------------------------------------------------------------------------

# The placed misses are long wires and weak drivers, not logic depth (run
# 008: 35 endpoints to -57.3 ps, all fixed by sizing and buffering once
# the tree was built), so they are repaired here at placement parasitics,
# and the new cells are legalized. Hold waits for the clock tree. A
# placement without its timing-driven mode (CI) is left as it is.
if {$::env(GPL_TIMING_DRIVEN)} {
  # The grid check above leaves the parasitics unusable for the resizer
  # (EST-0104), so they are estimated again
  estimate_parasitics -placement
  puts "Placed timing before setup repair:"
  report_wns -digits 1
  report_tns -digits 1
  repair_timing_helper -setup
  detailed_placement
  utl::info FLW 962 "Placement violations after setup repair [check_placement -verbose]."
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 >> $report
