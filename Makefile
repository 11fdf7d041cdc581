# ============================================================================
# Makefile    Magway-ILF implementation flow
# ============================================================================

DESIGN_JSON ?= design.json
BUILD       ?= build/magway_ilf
NUM_CORES   ?= 8
# Detailed routing is most of the run and scales with threads; its thread
# count is pinned on its own, since results repeat only at a fixed count
ROUTE_CORES ?= 12
# Last detailed-routing pass (the router's -droute_end_iter). Empty runs the
# router's own limit of 64 passes; a number stops it earlier with whatever
# markers are left, which the layout check then counts and lists
DRT_END_ITER ?=
FLOW_HOME   ?= /opt/orfs/flow
LANES       ?=
OVERRIDE    ?=

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

ROOT       := $(abspath .)
WORK       := $(abspath $(BUILD))
STAGE      := $(WORK)/inputs
ORFS_WORK  := $(WORK)/orfs
RESULTS    := $(ORFS_WORK)/results/asap7/magway_ilf/base
LOGS       := $(ORFS_WORK)/logs/asap7/magway_ilf/base
REPORTS    := $(ORFS_WORK)/reports/asap7/magway_ilf/base

# The platform sets these three with '=', so only the command line can
# replace them. DFFHQx4 has no scan twin, and SDF cells must stay free for
# sizing once the flops are swapped.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_VARIANT=eco \
  DESIGN_CONFIG=$(STAGE)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  PLATFORM_TCL=$(STAGE)/flow/setup.tcl MAKE_TRACKS=$(STAGE)/flow/tracks.tcl
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(STAGE)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  PLATFORM_TCL=$(STAGE)/flow/setup.tcl MAKE_TRACKS=$(STAGE)/flow/tracks.tcl \
  $(if $(LANES),VERILOG_TOP_PARAMS="LANES $(LANES)")

.PHONY: all inputs synth floorplan place cts route finish eco views ci-flow \
        check-floorplan check-routed signoff-early count model signoff

all: finish

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

inputs:
	@mkdir -p $(STAGE)
	@python3 scripts/stage_inputs.py --design $(DESIGN_JSON) --root . --out $(STAGE) \
	  $(if $(OVERRIDE),--override $(OVERRIDE))

synth: inputs
	$(ORFS) synth
	@mkdir -p $(WORK)
	@cmp -s $(RESULTS)/1_2_yosys.v $(WORK)/synth.v || cp $(RESULTS)/1_2_yosys.v $(WORK)/synth.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	@cmp -s $(RESULTS)/3_place.odb $(WORK)/placed.odb || cp $(RESULTS)/3_place.odb $(WORK)/placed.odb

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) \
	  $(if $(DRT_END_ITER),DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITER)) route

# The routed database, GDS and DEF are the finished block's until the ECO
# round has run on this routed block; from then on they are the round's.
# (Run 019: a later 'make check-routed' remade the finished block's GDS
# and, comparing dates only, copied it over the round's.)
finish: route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) \
	  $(if $(DRT_END_ITER),DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITER)) finish
	@if [ $(ECO_RESULTS)/6_final.odb -nt $(RESULTS)/6_1_fill.odb ]; then \
	  echo "The ECO round's database, GDS and DEF stand as the routed ones"; \
	else \
	  for kind in odb gds def; do \
	    cmp -s $(RESULTS)/6_final.$$kind $(WORK)/routed.$$kind || cp $(RESULTS)/6_final.$$kind $(WORK)/routed.$$kind; \
	  done; \
	fi

# ----------------------------------------------------------------------------
# ECO round on the routed block, in a flow variant of its own
# ----------------------------------------------------------------------------

# The round's database, GDS and DEF then stand as the block's routed ones,
# on which the supply stacks are drawn

ECO_RESULTS := $(ORFS_WORK)/results/asap7/magway_ilf/eco
ECO_EDIT    ?=
ECO_REPAIR  ?= 1
ECO_SPLIT_LIMIT ?=
# After the round, clock buffers take a faster or slower flavour of the
# same footprint by their branch's arrival (flow/clock_vt.tcl); 0 skips it
ECO_CLOCK_VT ?= 1

# The round is redone when the routed database, its scripts or an edit is new
eco: finish
	@mkdir -p $(ECO_RESULTS)
	@if [ -z "$(ECO_EDIT)$(ECO_SPLIT_LIMIT)" ] && [ "$(ECO_REPAIR)" = 1 ] && [ "$(ECO_CLOCK_VT)" = 1 ] \
	    && [ $(ECO_RESULTS)/6_final.odb -nt $(RESULTS)/6_1_fill.odb ] \
	    && [ $(ECO_RESULTS)/6_final.odb -nt $(STAGE)/flow/eco.tcl ] \
	    && [ $(ECO_RESULTS)/6_final.odb -nt $(STAGE)/flow/clock_split.tcl ] \
	    && [ $(ECO_RESULTS)/6_final.odb -nt $(STAGE)/flow/clock_vt.tcl ] \
	    && [ $(ECO_RESULTS)/6_final.odb -nt $(STAGE)/flow/eco_clock_vt.tcl ]; then \
	  echo "ECO round is up to date"; \
	else \
	  cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_routed.odb && \
	  cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_routed.sdc && \
	  $(ORFS_ECO) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(STAGE)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	    ECO_REPAIR=$(ECO_REPAIR) $(if $(ECO_EDIT),ECO_EDIT_TCL=$(abspath $(ECO_EDIT))) \
	    $(if $(ECO_SPLIT_LIMIT),ECO_SPLIT_LIMIT=$(ECO_SPLIT_LIMIT)) && \
	  if [ "$(ECO_CLOCK_VT)" = 1 ]; then \
	    $(ORFS_ECO) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(STAGE)/flow/eco_clock_vt.tcl RUN_LOG_NAME_STEM=7_eco_clock_vt; \
	  fi && \
	  $(ORFS_ECO) do-6_report do-gds; \
	fi
	@for kind in odb gds def; do \
	  cmp -s $(ECO_RESULTS)/6_final.$$kind $(WORK)/routed.$$kind || cp $(ECO_RESULTS)/6_final.$$kind $(WORK)/routed.$$kind; \
	done

# ----------------------------------------------------------------------------
# Supply stacks at open rail ends, on the routed block
# ----------------------------------------------------------------------------

# The stacks are planned from the routed DEF, drawn on the routed database,
# checked by the router's checker over the SRAM end and the east edge, and
# drawn again without any stack that has a marker beside it. The second
# drawing must leave no marker beside a stack. The result is the block's
# final database, GDS and DEF. The stage is redone when its scripts or the
# routed database change in content.
STACKS         := $(WORK)/stacks
STACKS_RESULTS := $(ORFS_WORK)/results/asap7/magway_ilf/stacks
STACKS_INPUTS   = eco/ir_feed_plan.py eco/ir_feeds.tcl eco/ir_feed_prune.py eco/ir_check.tcl \
                  eco/m8_rules.drc eco/m8_markers.py
IR_LEFS         = $(foreach lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7*.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef,--lef $(lef))
IR_TCL          = openroad -no_init -exit -threads $(NUM_CORES)
ORFS_STACKS     = $(subst FLOW_VARIANT=eco,FLOW_VARIANT=stacks,$(ORFS_ECO))

# Router checker in four boxes side by side, one report a box, then joined
IR_BOXES = 0,0,132000,72000 0,71000,132000,143000 0,142000,132000,213840 296000,0,400000,213840
define ir_check
  ( for box in $(IR_BOXES); do \
    IR_CHECK_DB=$(1) IR_CHECK_BOX="$${box//,/ }" IR_CHECK_REPORT=$(2).$$box.rpt \
      openroad -no_init -exit -threads 3 eco/ir_check.tcl > $(2).$$box.log 2>&1 & \
  done; \
  wait; \
  for box in $(IR_BOXES); do \
    test -f $(2).$$box.rpt || { echo "ir_check: no report for box $$box"; exit 1; }; \
  done; \
  cat $(foreach box,$(IR_BOXES),$(2).$(box).rpt) > $(2) )
endef

.PHONY: stacks

stacks: eco
	@mkdir -p $(STACKS) $(STACKS_RESULTS)
	@sum=$$(sha256sum $(STACKS_INPUTS) $(WORK)/routed.odb | sha256sum | cut -d' ' -f1); \
	if [ -f $(WORK)/final.odb ] && [ "$$(cat $(STACKS)/inputs.sha 2>/dev/null)" = "$$sum" ]; then \
	  echo "Supply stacks are up to date"; \
	else \
	  rm -f $(STACKS)/inputs.sha $(STACKS)/trial.drc* $(STACKS)/feeds.drc* && \
	  python3 eco/ir_feed_plan.py $(WORK)/routed.def $(IR_LEFS) --out $(STACKS)/plan.json | tee $(STACKS)/plan.log && \
	  IR_IN_DB=$(WORK)/routed.odb IR_FEED_PLAN=$(STACKS)/plan.json IR_OUT_DB=$(STACKS)/trial.odb \
	    $(IR_TCL) eco/ir_feeds.tcl > $(STACKS)/trial.log 2>&1 && \
	  $(call ir_check,$(STACKS)/trial.odb,$(STACKS)/trial.drc) && \
	  python3 eco/ir_feed_prune.py $(STACKS)/plan.json $(STACKS)/trial.drc --out $(STACKS)/feeds.json | tee -a $(STACKS)/plan.log && \
	  IR_IN_DB=$(WORK)/routed.odb IR_FEED_PLAN=$(STACKS)/feeds.json IR_OUT_DB=$(STACKS_RESULTS)/6_1_fill.odb \
	    $(IR_TCL) eco/ir_feeds.tcl > $(STACKS)/feeds.log 2>&1 && \
	  $(call ir_check,$(STACKS_RESULTS)/6_1_fill.odb,$(STACKS)/feeds.drc) && \
	  python3 eco/ir_feed_prune.py $(STACKS)/feeds.json $(STACKS)/feeds.drc --strict | tee -a $(STACKS)/plan.log && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(STACKS_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_STACKS) do-6_report do-gds && \
	  klayout -b -r eco/m8_rules.drc -rd input=$(STACKS_RESULTS)/6_final.gds -rd report=$(STACKS)/m8.lyrdb \
	    > $(STACKS)/m8.log 2>&1 && \
	  python3 eco/m8_markers.py $(STACKS)/m8.lyrdb | tee -a $(STACKS)/plan.log && \
	  for kind in odb gds def; do cp $(STACKS_RESULTS)/6_final.$$kind $(WORK)/final.$$kind || exit 1; done && \
	  echo $$sum > $(STACKS)/inputs.sha; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS := $(WORK)/views
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(STAGE)/flow/views.tcl VIEW_DIR=$(VIEWS) \
  FINAL_DB=$(WORK)/final.odb FUNC_SDC=$(STAGE)/constraints/magway_ilf.func.sdc

views: stacks
	@mkdir -p $(VIEWS)
	@if [ $(VIEWS)/views.done -nt $(WORK)/final.odb ] && [ $(VIEWS)/views.done -nt $(STAGE)/flow/views.tcl ]; then \
	  echo "Views are up to date"; \
	else \
	  rm -f $(VIEWS)/views.done && \
	  $(VIEW_RUN) VIEW=lef RUN_LOG_NAME_STEM=view_lef && \
	  python3 scripts/check_lef_tracks.py $(VIEWS)/magway_ilf.lef && \
	  $(VIEW_RUN) VIEW=netlist RUN_LOG_NAME_STEM=view_netlist && \
	  for corner in slow fast; do \
	    $(VIEW_RUN) VIEW=liberty VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=view_liberty_$$corner || exit 1; \
	    $(VIEW_RUN) VIEW=spef VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=view_spef_$$corner || exit 1; \
	  done && \
	  cp $(WORK)/final.gds $(VIEWS)/magway_ilf.gds && \
	  cp constraints/magway_ilf.func.sdc constraints/magway_ilf.shift.sdc $(VIEWS)/ && \
	  touch $(VIEWS)/views.done; \
	fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: place
	CHECK_DB=$(WORK)/placed.odb FLOW_CONFIG=$(STAGE)/flow/config.mk \
	  openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl 2>&1 | tee $(WORK)/check_floorplan.log

signoff-early: place
	signoff run signoff/magway_ilf.toml --early $(WORK)/placed.odb

check-routed: stacks
	CHECK_DB=$(WORK)/final.odb FLOW_CONFIG=$(STAGE)/flow/config.mk \
	  openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl 2>&1 | tee $(WORK)/check_routed.log
	python3 scripts/check_routed_tracks.py $(WORK)/final.def 2>&1 | tee -a $(WORK)/check_routed.log

ci-flow: check-floorplan signoff-early

# ----------------------------------------------------------------------------
# Cell count at a given lane count
# ----------------------------------------------------------------------------

count:
	$(MAKE) --no-print-directory synth BUILD=build/magway_ilf_lanes$(LANES) LANES=$(LANES)
	@grep -E " cells$$|Chip area" $(abspath build/magway_ilf_lanes$(LANES))/orfs/reports/asap7/magway_ilf/base/synth_stat.txt | tail -2

# ----------------------------------------------------------------------------
# Reference model outputs
# ----------------------------------------------------------------------------

# Test vectors in tests/cases and the generated ROM and class-map RTL
model:
	python3 model/gen_cases.py
	python3 model/gen_rom.py

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Everything from a clean checkout: the flow to GDS, the ECO round, the
# supply stacks, the hand-off views, the sign-off command on the final block
# and the project's own checks. The checks run whatever the command's
# verdict, and the target fails if either does.
signoff: views
	@status=0; \
	signoff run signoff/magway_ilf.toml || status=1; \
	$(MAKE) --no-print-directory check-routed check-scan check-x check-vt check-clock \
	  check-scan-en check-lef-placement check-feed-points || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI places without the timing-driven mode of global placement and without
# the setup repair that follows it, which take most of an hour at this
# size; the checks that CI runs on the placed database do not depend on them.
CI_PLACE := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

.PHONY: ci ci-signoff

ci-signoff:
	signoff run signoff/magway_ilf.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci: ci-signoff
	$(MAKE) --no-print-directory latency-proof
	python3 scripts/check_routed_tracks.py tests/cases/routed_tracks/via_layer.def
	! python3 scripts/check_routed_tracks.py tests/cases/routed_tracks/m7_jog.def > /dev/null
	python3 eco/ir_feed_prune.py tests/cases/ir_feeds/plan.json tests/cases/ir_feeds/marker_apart.rpt --strict
	! python3 eco/ir_feed_prune.py tests/cases/ir_feeds/plan.json tests/cases/ir_feeds/marker_beside.rpt --strict > /dev/null
	! python3 eco/feed_points.py tests/cases/feed_points/release_1_straps.txt \
	  --check signoff/magway_ilf.sources.toml > /dev/null
	$(MAKE) --no-print-directory m8-cases
	$(MAKE) --no-print-directory bench-lanes4
	$(MAKE) --no-print-directory bench-faults
	$(MAKE) --no-print-directory ci-flow BUILD=build/ci $(CI_PLACE)
	$(MAKE) --no-print-directory check-feed-points CHECKS=build/ci/checks FEED_DB=build/ci/placed.odb
	$(MAKE) --no-print-directory check-scan-en CHECKS=build/ci/checks SCAN_EN_DB=build/ci/placed.odb \
	  SCAN_EN_SPEF= SCAN_EN_TREE=0
	! $(MAKE) --no-print-directory check-scan-en CHECKS=build/ci/checks-bad SCAN_EN_DB=build/ci/placed.odb \
	  SCAN_EN_SPEF= SCAN_EN_TREE=0 SCAN_EN_SDC=tests/cases/scan_en_hold/shift_clk_only.sdc > /dev/null

# The stacks stage's M8 check on small layouts: it passes on a clean one and
# fails on the two faults that run 024's stacks had
# (the path is absolute: KLayout failed to save its report to a relative one)
M8_CASES := $(CURDIR)/build/m8_cases

.PHONY: m8-cases

m8-cases:
	$(PYTHON_EXE) tests/cases/m8_rules/cases.py $(M8_CASES)
	for case in clean notch step; do \
	  klayout -b -r eco/m8_rules.drc -rd input=$(M8_CASES)/$$case.gds -rd report=$(M8_CASES)/$$case.lyrdb \
	    > $(M8_CASES)/$$case.log 2>&1 || exit 1; \
	done
	python3 eco/m8_markers.py $(M8_CASES)/clean.lyrdb
	! python3 eco/m8_markers.py $(M8_CASES)/notch.lyrdb
	! python3 eco/m8_markers.py $(M8_CASES)/step.lyrdb

# ----------------------------------------------------------------------------
# Project checks beside the sign-off command
# ----------------------------------------------------------------------------

-include flow/checks.mk

# Mutant proofs
# The two mutants that survive the testbench, each in a miter with the
# original unit. The tasks marked 'expect fail' show each proof failing on a
# weaker property or a mutant that the testbench catches.
FORMAL := build/formal/mutants

.PHONY: formal-mutants

formal-mutants:
	sby -f -j 2 --prefix $(FORMAL)/m24 formal/mutants/m24.sby
	sby -f -j 2 --prefix $(FORMAL)/m106 formal/mutants/m106.sby
	sby -f -j 2 --prefix $(FORMAL)/stream formal/mutants/stream.sby

# ----------------------------------------------------------------------------
# README picture (needs Debian's xvfb)
# ----------------------------------------------------------------------------

.PHONY: image

# The routed block once it exists, else the placed one
IMAGE_DB ?= $(if $(wildcard $(WORK)/final.odb),$(WORK)/final.odb,$(WORK)/placed.odb)

IMAGE_PNG ?= $(ROOT)/doc/images/layout.png

image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_PNG=$(IMAGE_PNG) $(if $(IMAGE_AREA),IMAGE_AREA="$(IMAGE_AREA)") \
	  xvfb-run -a openroad -no_splash -exit -threads 1 scripts/layout_image.tcl
