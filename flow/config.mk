# ============================================================================
# config.mk    Flow settings of the Magway-ILF block
# ============================================================================

export FLOW_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export STAGE_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
STAMP_DIR := $(STAGE_DIR)/stamps
FLOW_RESULTS = $(WORK_HOME)/results/asap7/magway_ilf/$(FLOW_VARIANT)

include $(STAGE_DIR)/files.mk

export PLATFORM        = asap7
export DESIGN_NAME     = magway_ilf
export DESIGN_NICKNAME = magway_ilf

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Both corners in every timing session; the SRAMs have one typical view
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Functional constraints with the scan controls left free
export FLOW_SDC_FILES  = $(STAGE_DIR)/constraints/magway_ilf.func.sdc \
                         $(STAGE_DIR)/constraints/magway_ilf.scan.sdc

# Parasitics and the derates, which saved constraints lose, in every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/session.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(STAGE_DIR)/constraints/magway_ilf.synth.sdc
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# Register arrays (column delay, queues) are flops by design, not SRAMs
export SYNTH_MEMORY_MAX_BITS = 16384
export PRE_SYNTH_TCL      = $(FLOW_DIR)/read_constraints.tcl
# Register arrays are mapped to flip-flops right after proc, under their
# RTL names, before Yosys's memory passes can merge and widen them
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_arrays.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_TARGET_UTILIZATION = 52
export CORE_MACRO_GAP_Y        = 8.0
export CORE_MAX_ASPECT         = 1.5
export CORE_MARGIN_UM          = 2.16
export MACRO_CHANNEL_X         = 20.0
export MACRO_COLUMN_GAP_X      = 4.0
export MACRO_ROWS_HALO_X       = 2.0
export MACRO_ROWS_HALO_Y       = 2.0
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL             = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(FLOW_DIR)/pdn_stacks.tcl

# The stock metrics reports take minutes a stage at this size; each hook
# reports its stage's timing, and the sign-off command measures the block
export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
# Routability mode is off: run 011 routed globally without overflow at
# 36% of M2 and less above, and the mode's 23 passes took most of the 54
# minutes of run 008's global placement
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_checks.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1

# Gated and free branches are balanced level by level, and each gate's
# branch is then moved onto the registers' mean (clock_balance.tcl): on run
# 015's placement the registers' arrivals then spread over 58 ps at SS
# apart from 23 line-buffer access flops beside the SRAMs, against 95 ps
# for the builder's tree alone (run 018). Clusters of at most 30 um in the
# builder gave a wider spread (68 ps) and were left out. The scan chains
# are stitched again along the tree (clock_repair.tcl), so that hold repair
# pays for functional paths only.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels
# Run 014 routed with three hold misses of 1.8 ps at FF, all scan inputs,
# from a margin of 10 ps. A margin of 15 ps took hold repair after the tree
# from 6,951 buffers to 12,727 (run 015), so it stays at 10 ps and the few
# scan-input misses are left to the ECO round
export HOLD_SLACK_MARGIN      = 10

# Repair after the tree and at global route works on every violating
# endpoint. Run 014 lost 15.8 ps of setup from global route (+0.1 ps) to
# the extracted layout (-15.7 ps at SS), but on run 015's tree a margin of
# 10 or 20 ps left repair stuck at -49 ps where no margin reached -30 ps,
# so there is none
export SETUP_SLACK_MARGIN     = 0
# Design repair keeps slews 20% under the Liberty limit, since run 014's
# extracted layout broke the 320 ps limit on 140 scan-in pins at SS (worst
# 444 ps) that global-route parasitics had kept under it
export SLEW_MARGIN            = 20
export TNS_END_PERCENT        = 100
export SKIP_LAST_GASP         = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stage is redone when its own scripts or settings change. The staging
# step rewrites these files only when their content differs.
$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil: $(STAMP_DIR)/synthesis.mk $(FLOW_DIR)/synth_arrays.tcl
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_SDC_FILES) $(FLOW_DIR)/read_constraints.tcl $(FLOW_DIR)/setup.tcl \
    $(FLOW_DIR)/session.tcl
$(FLOW_RESULTS)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.mk $(FLOW_DIR)/floorplan.tcl \
    $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/pins.tcl
$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/macros.tcl
$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/tapcell.tcl
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_stacks.tcl
$(FLOW_RESULTS)/3_3_place_gp.odb: $(STAMP_DIR)/placement.mk $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_chains.tcl
$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/place_checks.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(STAMP_DIR)/clock_tree.mk $(FLOW_DIR)/clock.tcl $(FLOW_DIR)/clock_repair.tcl \
    $(FLOW_DIR)/clock_balance.tcl \
    $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/scan_restitch.tcl
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/routing.mk $(FLOW_DIR)/route_layers.tcl
