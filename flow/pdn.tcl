# ============================================================================
# pdn.tcl    M8 and M9 power grid with via stacks to rails and SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# Each M9 strap is centred on a block M7 track, so the single column of vias
# that each stack drops through M7 stays off the top level's tracks. Straps
# of one net repeat every 50 M7 track triples (9.6 um), VSS half way between.
# The stripe offset is measured to the strap's centre line.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($micron)}]
set strap_width 1.6
set strap_pitch 9.6
set first_centre [expr {0.016 + 0.192 * ceil(($core_x0 + 1.0 - 0.016) / 0.192)}]
set vdd_offset [expr {$first_centre - $core_x0}]

# M8 straps run along the rows, halfway between two rails, and are narrow
# enough (0.15 um) that the stacks on both rails keep their M8 spacing of
# 0.04 um. A strap over a rail left that rail without a stack, and a strap
# 0.5 um wide or more needs 1 um of spacing, which cut every rail of the
# other net beneath it off the grid (PDN-0179). One strap of each net every
# 8 rows, joined to each M9 strap of its net that it crosses. A VSS rail
# lies on the core's lower edge and the first VDD rail 0.27 um above it; the
# offset is measured to the strap's centre line.
set m8_width 0.15
set m8_pitch 2.16
set m8_offset [expr {0.27 + 0.135 + 0.54 * 4}]
set m8_spacing [expr {1.08 - $m8_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $vdd_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the view. The core's M9 straps
# pass over them and drop a single column of vias onto each bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1
