# ============================================================================
# layout_view.tcl    View settings of the README layout picture
# ============================================================================

# A routed database shows its signal layers M2 to M7 over the cells; a
# placed one shows placement density in 4 um bins
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical*" visible false
if {$routed} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
}

# A close view of one area, given in um, shows the supply shapes on M2 to
# M8 over the cells
if {[info exists ::env(IMAGE_AREA)]} {
  foreach layer {M2 M3 M4 M5 M6 M7 M8} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  save_image -area $::env(IMAGE_AREA) -resolution 0.005 $::env(IMAGE_PNG)
} else {
  gui::fit
  save_image -resolution 0.35 $::env(IMAGE_PNG)
}
gui::hide
