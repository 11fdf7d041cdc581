# ============================================================================
# magway_ilf.scan.sdc    Flow additions that free the scan controls
# ============================================================================

# The flow reads this after the functional constraints. With scan_en and
# test_mode free, the shift paths into SI are timed at the clk period and get
# hold repair, which the case analysis of the functional mode would hide.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_input_delay {*}$clk_reference 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$hclk_reference 0 -add_delay [get_ports scan_en]

# Both controls are static in functional operation and are timed at 10 ns in
# mode shift by sign-off, so the flow keeps only their hold checks
set_false_path -setup -from [get_ports {scan_en test_mode}]
