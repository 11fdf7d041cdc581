# ============================================================================
# synth_arrays.tcl    Register arrays mapped to flip-flops under RTL names
# ============================================================================

# Register arrays become flip-flops named after the RTL's words and bits,
# before the coarse memory passes can widen them
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean

