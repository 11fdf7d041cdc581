# ============================================================================
# ir_check.tcl    Router checker over one box of the block
# ============================================================================

read_db $::env(IR_CHECK_DB)
drt::check_drc -box $::env(IR_CHECK_BOX) -output_file $::env(IR_CHECK_REPORT)
