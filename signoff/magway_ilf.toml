# ----------------------------------------------------------------------------
# magway_ilf.toml    Sign-off configuration of release 1.0
# ----------------------------------------------------------------------------

include = "signoff/magway_ilf.block.toml"

# An earlier database can be judged with -D layout=...
[vars]
layout = "build/magway_ilf/final"

[files]
synth = "build/magway_ilf/synth.v"
odb   = "$layout.odb"
gds   = "$layout.gds"
