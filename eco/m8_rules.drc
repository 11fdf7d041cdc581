# ============================================================================
# m8_rules.drc    M8 spacing, length and area rules on a whole GDS (KLayout)
# ============================================================================

# The supply stacks put short M8 pads and bars beside the M8 straps, which
# the router's checker does not judge. This script applies the ASAP7 rules
# for M8 spacing (S.1 to S.5), minimum edge length (L.1) and minimum area
# (A.1) to the whole layout, flat, and writes one marker a violation.
# Usage: klayout -b -r eco/m8_rules.drc -rd input=GDS -rd report=LYRDB
# S.6 to S.8 (120 to 1000 nm beside edges of 120 nm and longer) are broken
# by the kit's own grid and blocks, and are left out.

source($input)
report("M8 rules of the supply stacks", $report)
deep
threads(4)

m8 = input(80, 0)
long_edges = m8.edges.with_length(80.nm..100.mm)

m8.space(40.nm, projection).edges.with_length(80.nm..100.mm).output("M8.S.1", "spacing 40 nm, both edges 80 nm or longer")
m8.space(43.nm, projection).polygons.not_interacting(long_edges).output("M8.S.2", "spacing 43 nm, one edge under 80 nm")
m8.space(46.nm, projection).edges.with_length(0..80.nm).output("M8.S.3", "spacing 46 nm, both edges under 80 nm")
m8.space(60.nm, projection).polygons.interacting(m8.edges.with_length(60.nm..80.nm)).output("M8.S.4", "spacing 60 nm beside an edge of 60 to 80 nm")
m8.space(80.nm, projection).polygons.interacting(m8.edges.with_length(80.nm..120.nm)).output("M8.S.5", "spacing 80 nm beside an edge of 80 to 120 nm")
m8.edges.without_length(40.nm..100.mm).output("M8.L.1", "edge shorter than 40 nm")
m8.with_area(0 .. 0.00752).output("M8.A.1", "area under 0.00752 um2")
