# ============================================================================
# layout_image.tcl    Layout picture for the README
# ============================================================================

# Run under xvfb-run; IMAGE_DB and IMAGE_PNG come from the environment
read_db $::env(IMAGE_DB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
