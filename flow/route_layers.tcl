# ============================================================================
# route_layers.tcl    Global-route capacity by layer
# ============================================================================

# The platform takes a quarter of every layer's capacity off, from the
# floorplan on. Detailed routing of run 013 left most of its markers on M2
# (17,874 end-of-line keep-outs of 59,343 markers after the first pass) and
# M3, where every cell pin is reached, while M5 to M7 stayed below 20% use
# at global route. More is taken off M2 to M4, and less off M5 to M7, from
# global routing on only: the placer and the repairs before it keep the
# platform's figure, so that placement and the tree do not change.
#
# On run 013's clock-tree database this moved a third of the M2 demand and
# a fifth of the M3 demand up to M5 and M6, with no overflow and 1.5% more
# wire (runs/014, section 5).
foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.35 M5 0.2 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
