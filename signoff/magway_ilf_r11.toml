# ----------------------------------------------------------------------------
# magway_ilf_r11.toml    Sign-off configuration of release 1.1
# ----------------------------------------------------------------------------

include = ["signoff/magway_ilf.block.toml", "signoff/magway_ilf_r11.sources.toml"]
name    = "magway_ilf-r11"

[vars]
layout = "build/magway_ilf/r11/final"

[files]
synth = "build/magway_ilf/synth.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# IR-drop share
# ----------------------------------------------------------------------------

# The block's share of the specification's 3% per rail, read from the top's
# feed points. The locked limit already sets ir_drop_pct, and an including
# file cannot set it again, so the share is held as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

# Supply stacks only: the netlist, every cell in its place, the clock tree,
# the pins and the outline stay as release 1.0 routed them
[frozen]
start  = "build/magway_ilf/final.odb"
keep   = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1 adds supply shapes on M2 to M8 at open rail ends and changes no cell or signal wire"
