# ============================================================================
# magway_ilf.shift.sdc    Scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their arcs carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Every clock gate is forced open. scan_en is timed as an input of both
# clocks (ports below), so that its distribution to every scan select and
# its change from shift to capture are checked in each domain.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Budgets count from the registers' mean clock arrival, measured once
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------

set clk_in [get_ports {pix_in_valid pix_in_data[*] ctu_in_valid ctu_in_data[*] pix_out_credit pix_out_ack
                       scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports {pix_in_ready ctu_in_ready pix_out_valid pix_out_data[*] pix_out_active
                        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_reference -max 4000 $clk_in
set_input_delay  {*}$clk_reference -min 0    $clk_in
set_input_delay  {*}$clk_reference -max 4000 [get_ports scan_en]
set_input_delay  {*}$clk_reference -min 0    [get_ports scan_en]
set_output_delay {*}$clk_reference -max 4000 $clk_out
set_output_delay {*}$clk_reference -min 0    $clk_out

# ----------------------------------------------------------------------------
# clk: compute reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters through the reset synchronizer, so its
# paths are bounded to one functional clk period and have no hold requirement
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# hclk ports
# ----------------------------------------------------------------------------

set hclk_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                        ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set hclk_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay  {*}$hclk_reference -max 4000 $hclk_in
set_input_delay  {*}$hclk_reference -min 0    $hclk_in
set_input_delay  {*}$hclk_reference -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$hclk_reference -min 0    -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_reference -max 4000 $hclk_out
set_output_delay {*}$hclk_reference -min 0    $hclk_out

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# scan_en is one tester signal for both domains, with an input delay against
# each clock, so that its hold at each domain's scan selects is checked
# against that domain's clock. Taken against the other clock it is a
# crossing, so its setup toward every scan select is bounded here to the
# shift period less its setup uncertainty, without the clock latency.
set_max_delay -ignore_clock_latency 9925 -from [get_ports scan_en] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 9925 -from [get_ports scan_en] -to [get_clocks clk]

# No chain crosses domains, and the two shift clocks are not related, so
# paths that cross are bounded to the functional clk period
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks hclk]
# The synchronizer's first stage samples asynchronously, so it has no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# No chain crosses domains, and the two shift clocks are not related, so
# paths that cross are bounded to the functional clk period
set_max_delay -ignore_clock_latency 943 -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizer's first stage samples asynchronously, so it has no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
