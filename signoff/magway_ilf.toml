# ----------------------------------------------------------------------------
# magway_ilf.toml    Sign-off configuration of the block
# ----------------------------------------------------------------------------

include = ["signoff/magway_ilf.block.toml", "signoff/magway_ilf.sources.toml"]

# An earlier database can be judged with -D layout=...
[vars]
layout = "build/magway_ilf/final"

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
# Supply stacks against the routed block
# ----------------------------------------------------------------------------

# The stacks stage adds supply shapes only, so the netlist, every cell in its
# place, the clock tree, the pins and the outline stay as routed
[frozen]
start  = "build/magway_ilf/routed.odb"
keep   = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the stacks stage adds supply shapes on M2 to M8 at open rail ends and changes no cell or signal wire"
