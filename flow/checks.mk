# ============================================================================
# checks.mk    Project checks beside the sign-off command
# ============================================================================

# Each check reads what the flow left and builds nothing. A missing database
# fails the check.
CHECKS     ?= build/checks
SCAN_DB    ?= $(WORK)/final.odb
VT_DB      ?= $(WORK)/final.odb
# Skew counts on the final database with its extracted parasitics
CLOCK_DB   ?= $(WORK)/final.odb
CLOCK_SPEF ?= $(WORK)/views/magway_ilf.slow.spef
STAGE_DB   ?= $(WORK)/final.odb
STAGE_SPEF ?= $(WORK)/views/magway_ilf.slow.spef
STAGE_DOC  ?= doc/stage_slack.rst
STAGE_RUN  ?=
STAGE_RTL  ?= $(shell git log -1 --format=%h -- rtl)
STAGE_FLOW ?= $(shell git log -1 --format=%h -- flow/*.tcl flow/config.mk constraints)
CHECK_TCL   = FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 2

.PHONY: check-scan check-x check-vt check-clock stage-slack

check-scan:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(SCAN_DB) CHECK_DIR=$(CHECKS)/scan $(CHECK_TCL) scripts/check_scan_shift.tcl \
	  2>&1 | tee $(CHECKS)/scan_shift.log

check-x:
	@mkdir -p $(CHECKS)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_reset_x.py --design $(DESIGN_JSON) --work $(CHECKS)/reset_x \
	  2>&1 | tee $(CHECKS)/reset_x.log

check-vt:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(VT_DB) $(CHECK_TCL) scripts/check_vt_share.tcl 2>&1 | tee $(CHECKS)/vt_share.log

check-clock:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) FUNC_SDC=constraints/magway_ilf.func.sdc \
	  $(CHECK_TCL) scripts/check_clock_tree.tcl \
	  2>&1 | tee $(CHECKS)/clock_tree.log

# Hold of scan_en at every scan select of both domains in mode shift, FF
SCAN_EN_DB   ?= $(WORK)/final.odb
SCAN_EN_SPEF ?= $(WORK)/views/magway_ilf.fast.spef
SCAN_EN_TREE ?= 1
SCAN_EN_SDC  ?= constraints/magway_ilf.shift.sdc

.PHONY: check-scan-en

check-scan-en:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(SCAN_EN_DB) CHECK_SPEF=$(SCAN_EN_SPEF) CHECK_TREE=$(SCAN_EN_TREE) SHIFT_SDC=$(SCAN_EN_SDC) \
	  $(CHECK_TCL) scripts/check_scan_en_hold.tcl 2>&1 | tee $(CHECKS)/scan_en_hold.log

# The top's reserved M7 tracks at 0.144 um plus multiples of 0.192 um from
# its origin, as in the block. A top level that places them elsewhere gives
# its own origin and instance x on the command line.
LEF_VIEW         ?= $(WORK)/views/magway_ilf.lef
TOP_TRACK_ORIGIN ?= 0.144
TOP_TRACK_PITCH  ?= 0.192
INSTANCE_X       ?= 0
INSTANCE_STEP    ?= 0.192
INSTANCE_ORIENT  ?= N,FS

.PHONY: check-lef-placement

check-lef-placement:
	@mkdir -p $(CHECKS)
	python3 scripts/check_lef_placement.py $(LEF_VIEW) --origin $(TOP_TRACK_ORIGIN) --pitch $(TOP_TRACK_PITCH) \
	  --step $(INSTANCE_STEP) --x-offset $(INSTANCE_X) --orient $(INSTANCE_ORIENT) \
	  2>&1 | tee $(CHECKS)/lef_placement.log

# Feed points of the sign-off IR check against the M9 straps of a database.
# The committed sources file must equal what eco/feed_points.py makes of
# them; make feed-points writes it again.
FEED_DB ?= $(WORK)/final.odb

.PHONY: check-feed-points feed-points

$(CHECKS)/m9_straps.txt: FORCE
	@mkdir -p $(CHECKS)
	CHECK_DB=$(FEED_DB) STRAPS_FILE=$@ $(CHECK_TCL) eco/m9_straps.tcl > $(CHECKS)/m9_straps.log 2>&1 \
	  || { tail -5 $(CHECKS)/m9_straps.log; exit 1; }

check-feed-points: $(CHECKS)/m9_straps.txt
	python3 eco/feed_points.py $< --check signoff/magway_ilf.sources.toml 2>&1 | tee $(CHECKS)/feed_points.log

feed-points: $(CHECKS)/m9_straps.txt
	python3 eco/feed_points.py $< > signoff/magway_ilf.sources.toml

.PHONY: FORCE
FORCE:

# Stage slack page from a routed database. STAGE_RUN names the run that
# built it, and the page is not written without it.
stage-slack:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(STAGE_DB) CHECK_SPEF=$(STAGE_SPEF) CHECK_DOC=$(STAGE_DOC) CHECK_RUN=$(STAGE_RUN) \
	  CHECK_RTL=$(STAGE_RTL) CHECK_FLOW=$(STAGE_FLOW) FUNC_SDC=constraints/magway_ilf.func.sdc \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 4 scripts/stage_slack.tcl \
	  2>&1 | tee $(CHECKS)/stage_slack.log

# Latency proof. Unlike the checks above it builds its own bench, with a
# tap bound into the window unit, which the sign-off bench may not have.
# LATENCY_DEFINES=+define+LATENCY_PROBE_LATE delays the beats that the
# monitor sees by one cycle and must fail.
LATENCY_DIR     ?= build/latency-proof
LATENCY_TESTS   ?= latency alf_sao
LATENCY_DEFINES ?=
LATENCY_FILES    = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(*d["files"], *d["bench"]["files"])')
LATENCY_MODELS   = tb/fakeram7_256x256.sv tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_R.sv
LATENCY_TAP      = tb/magway_latency_pkg.sv tb/magway_latency_tap.sv

.PHONY: latency-proof

latency-proof:
	@mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(LATENCY_DIR)/obj --top-module magway_ilf_tb -o bench +define+LATENCY_PROOF $(LATENCY_DEFINES) \
	  $(LATENCY_MODELS) $(LATENCY_TAP) $(LATENCY_FILES) > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(LATENCY_DIR)/build.log; exit 1; }
	@for test in $(LATENCY_TESTS); do \
	  $(LATENCY_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.943 > $(LATENCY_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  grep -E "^(ERROR|latency|FIGURE|BENCH)" $(LATENCY_DIR)/$$test.log | tail -n 16; \
	  grep -v "^- " $(LATENCY_DIR)/$$test.log | tail -n 1 | grep -qx "BENCH PASS" && [ $$status -eq 0 ] \
	    || { echo "latency-proof: FAIL, +test=$$test"; exit 1; }; \
	done; echo "latency-proof: PASS, $(LATENCY_TESTS)"

# Four-lane bench. The sign-off bench runs the default of 3 lanes, so this
# builds it at LANES=4, with BENCH_LANES defined so that the bench passes
# LANES down, and writes the 4-lane expected beats of the cases that it
# plays into its own folder, since tests/cases holds 3-lane beats.
LANES4_DIR   ?= build/bench-lanes4
LANES4_TESTS ?= cdef_rate cdef
LANES4_CASES ?= cdef_rate cdef cdef10 cdef12 cdef_strong

.PHONY: bench-lanes4

bench-lanes4:
	@mkdir -p $(LANES4_DIR)
	python3 model/gen_cases.py --lanes 4 --out $(LANES4_DIR)/cases $(LANES4_CASES) > $(LANES4_DIR)/cases.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(LANES4_DIR)/obj --top-module magway_ilf_tb -o bench -GLANES=4 +define+BENCH_LANES \
	  $(LATENCY_MODELS) $(LATENCY_FILES) > $(LANES4_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(LANES4_DIR)/build.log; exit 1; }
	@for test in $(LANES4_TESTS); do \
	  $(LANES4_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.943 +cases=$(LANES4_DIR)/cases \
	    > $(LANES4_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  grep -E "^(ERROR|cdef|BENCH)" $(LANES4_DIR)/$$test.log | tail -n 16; \
	  grep -v "^- " $(LANES4_DIR)/$$test.log | tail -n 1 | grep -qx "BENCH PASS" && [ $$status -eq 0 ] \
	    || { echo "bench-lanes4: FAIL, +test=$$test"; exit 1; }; \
	done; echo "bench-lanes4: PASS, $(LANES4_TESTS)"

# Bench faults. Each patch in tests/cases/bench_faults is one fault that the
# sign-off bench must catch: it is applied to a copy of the RTL, the bench is
# built on the copy, and each run named on the patch's 'Tests:' line must end
# in BENCH FAIL. A patch that does not apply, a build that fails or a run
# that passes fails the target.
FAULTS_DIR   ?= build/bench-faults
FAULT_CASES  := $(sort $(wildcard tests/cases/bench_faults/*.patch))

.PHONY: bench-faults

bench-faults:
	@test -n "$(FAULT_CASES)" || { echo "bench-faults: FAIL, no patch in tests/cases/bench_faults"; exit 1; }
	@for case in $(FAULT_CASES); do \
	  name=$$(basename $$case .patch); dir=$(FAULTS_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s -p1 -d $$dir --no-backup-if-mismatch < $$case \
	    || { echo "bench-faults: FAIL, $$name does not apply"; exit 1; }; \
	  tests=$$(sed -n 's/^Tests: *//p' $$case | tr ',' ' '); \
	  test -n "$$tests" || { echo "bench-faults: FAIL, $$name names no test"; exit 1; }; \
	  files=$$(for f in $(LATENCY_FILES); do case $$f in rtl/*) echo $$dir/$$f;; *) echo $$f;; esac; done); \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $$dir/obj --top-module magway_ilf_tb -o bench \
	    $(LATENCY_MODELS) $$files > $$dir/build.log 2>&1 \
	    || { tail -n 20 $$dir/build.log; echo "bench-faults: FAIL, $$name does not build"; exit 1; }; \
	  for test in $$tests; do \
	    $$dir/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.943 > $$dir/$$test.log 2>&1; \
	    grep -E "^(ERROR|BENCH)" $$dir/$$test.log | head -n 4; \
	    grep -q "^BENCH FAIL" $$dir/$$test.log \
	      || { echo "bench-faults: FAIL, $$name passes +test=$$test"; exit 1; }; \
	  done; \
	  echo "bench-faults: $$name caught by $$tests"; \
	done; echo "bench-faults: PASS, all $(words $(FAULT_CASES)) caught"
