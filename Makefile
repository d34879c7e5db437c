# Hiunchuli-FH build

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff

.PHONY: all ci function mutants coverage model xcheck early-lane early-top floorplan-check signoff clean

all: lane-place top-place

-include flow/fh_lane.mk
-include flow/fh_top.mk
-include flow/views.mk

# Function checks on the RTL
function:
	$(SIGNOFF) run signoff/fh_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function

mutants:
	$(SIGNOFF) run signoff/fh_top.toml --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/fh_top.toml --only coverage --out $(BUILD)/signoff/coverage

# Protocol models, outside CI
model:
	model/run_models.sh

# Timer gap after a stall past the deadline compare's wrap, outside CI
#
# The run takes about two minutes, so it is not one of the sign-off runs. It
# uses the bench that make function built.
.PHONY: timer-wrap

TIMER_WRAP_BENCH ?= $(BUILD)/signoff/function/bench/obj/bench

timer-wrap:
	test -x $(TIMER_WRAP_BENCH) || { echo "timer-wrap: no bench at $(TIMER_WRAP_BENCH), run make function first"; exit 1; }
	$(TIMER_WRAP_BENCH) +test=timer_wrap +seed=14 +period_ns=1 | tee $(BUILD)/timer_wrap.log
	grep -q '^BENCH PASS' $(BUILD)/timer_wrap.log && ! grep -q 'BENCH FAIL' $(BUILD)/timer_wrap.log

# Random stress with output stalls and refused parks, outside CI
#
# Its bench reads signals inside the design, so it is not one of the bench's
# runs. It uses the SRAM models that make function wrote.
# The header-wait runs measure the free engine's load and every header's wait
# at line rate with the output never stalled (design review V14).
.PHONY: stress header-wait

stress:
	tests/stress/build_stress.sh stress
	tests/stress/run_stress.sh

header-wait:
	tests/stress/build_stress.sh wait
	tests/stress/run_wait.sh

# Four-state simulation after reset
xcheck:
	tests/xcheck/run_xcheck.sh

# Lane cases at the partition ports
.PHONY: lane-cases

lane-cases:
	tests/lane/run_cases.sh

# Proof that one forwarding register keeps every window read current
.PHONY: forwarding-proof

FORWARDING_WORK ?= $(BUILD)/forwarding_proof

forwarding-proof:
	FORWARDING_WORK=$(abspath $(FORWARDING_WORK)) tests/formal/forwarding/run_proof.sh

# Search and proof that the free engine never has all five requests pending
# Outside CI: the search finds a trace on this RTL (design review V14).
.PHONY: free-engine-proof

FREE_ENGINE_WORK ?= $(BUILD)/free_engine_proof

free-engine-proof:
	FREE_ENGINE_WORK=$(abspath $(FREE_ENGINE_WORK)) tests/formal/free_engine/run_proof.sh

# Early sign-off of constraints and taps
early-lane: lane-gp
	$(SIGNOFF) run signoff/fh_lane.toml --early $(LANE_GP_ODB) --out $(BUILD)/signoff/early_lane

# CI synthesizes the top against views of the lane's global placement
CI_LANE_VIEWS := $(LANE_GP_WORK)/views
CI_TOP_WORK := build/ci_top

early-top: lane-gp
	$(MAKE) --no-print-directory lane-views-only LANE_VIEWS=$(CI_LANE_VIEWS) LANE_PLACED_ODB=$(LANE_GP_ODB)
	$(MAKE) --no-print-directory top-synth TOP_LANE_VIEWS=$(CURDIR)/$(CI_LANE_VIEWS) TOP_WORK=$(CI_TOP_WORK)
	$(SIGNOFF) run signoff/fh_top.toml -D lane_views=$(CI_LANE_VIEWS) \
	  --early $(CI_TOP_WORK)/results/asap7/fh_top/base/1_2_yosys.v --out $(BUILD)/signoff/early_top

# Placed design against the floorplan and scan targets
floorplan-check: lane-gp
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py --level fh_lane --odb $(LANE_GP_ODB) || status=1; \
	$(PYTHON_EXE) scripts/check_targets.py --level fh_lane --odb $(LANE_GP_ODB) || status=1; \
	exit $$status

# Targets of a placed or later database at each level
#
# Both scripts run even when the first one misses, so that each keeps its own
# rows in signoff/pending up to date. The top's block-wide SLVT share reads the
# lane's database of the same stage.
.PHONY: lane-targets top-targets target-selftest

LANE_TARGETS_ODB ?= $(LANE_RESULTS)/3_place.odb
LANE_TARGETS_FLOORPLAN_ODB ?= $(dir $(LANE_TARGETS_ODB))2_floorplan.odb
TOP_TARGETS_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_TARGETS_FLOORPLAN_ODB ?= $(dir $(TOP_TARGETS_ODB))2_floorplan.odb
TOP_TARGETS_LANE_ODB ?= $(LANE_RESULTS)/$(notdir $(TOP_TARGETS_ODB))

lane-targets:
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py --level fh_lane --odb $(LANE_TARGETS_ODB) || status=1; \
	$(PYTHON_EXE) scripts/check_targets.py --level fh_lane --odb $(LANE_TARGETS_ODB) \
	  --floorplan-odb $(LANE_TARGETS_FLOORPLAN_ODB) || status=1; \
	exit $$status

top-targets:
	status=0; \
	$(PYTHON_EXE) scripts/check_floorplan.py --level fh_top --odb $(TOP_TARGETS_ODB) || status=1; \
	$(PYTHON_EXE) scripts/check_targets.py --level fh_top --odb $(TOP_TARGETS_ODB) \
	  --floorplan-odb $(TOP_TARGETS_FLOORPLAN_ODB) --lane-odb $(TOP_TARGETS_LANE_ODB) || status=1; \
	exit $$status

# Each check above fails once on a doctored copy of the databases or settings
TARGET_SELFTEST_WORK ?= $(BUILD)/target_selftest

target-selftest:
	$(PYTHON_EXE) tests/targets/run_selftest.py --work $(TARGET_SELFTEST_WORK) \
	  --lane-odb $(LANE_TARGETS_ODB) --lane-floorplan-odb $(LANE_TARGETS_FLOORPLAN_ODB) \
	  --top-odb $(TOP_TARGETS_ODB) --top-floorplan-odb $(TOP_TARGETS_FLOORPLAN_ODB)

# Scan shift through every chain of the placed netlists
LANE_SCAN_ODB ?= $(LANE_PLACED_ODB)
TOP_SCAN_ODB ?= $(TOP_PLACED_ODB)
SCAN_SIM_WORK ?= $(BUILD)/scan_sim

.PHONY: lane-scan-sim top-scan-sim scan-sim-selftest

lane-scan-sim:
	LANE_SCAN_ODB=$(LANE_SCAN_ODB) SCAN_WORK=$(SCAN_SIM_WORK)/lane tests/scan/run_scan_sim.sh --level lane

top-scan-sim:
	LANE_SCAN_ODB=$(LANE_SCAN_ODB) TOP_SCAN_ODB=$(TOP_SCAN_ODB) SCAN_WORK=$(SCAN_SIM_WORK)/top \
	  tests/scan/run_scan_sim.sh --level top

# One flop cut out of lane chain 0 must fail that chain alone
scan-sim-selftest:
	LANE_SCAN_ODB=$(LANE_SCAN_ODB) SCAN_WORK=$(SCAN_SIM_WORK)/selftest tests/scan/run_scan_sim.sh --self-test 0

# Coverage runs last, so that the flow is still checked while a failing bench
# run keeps coverage from being judged
ci: function xcheck lane-cases lane-gp floorplan-check early-lane early-top coverage eco-selftest flat-judge-selftest

# The timing ECO's SPEF filter on a small file, and on a cut and an unmapped one
.PHONY: eco-selftest
eco-selftest:
	python3 tests/eco/spef_filter_test.py

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own scripts (scripts/make_signoff.sh, which says what runs beside
# what). Every step runs even after one fails, unless it needs that step's
# results, and the target fails at the end if any failed. It takes hours.
signoff:
	mkdir -p $(BUILD)
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" BUILD=$(BUILD) scripts/make_signoff.sh

clean:
	rm -rf $(BUILD)/*

# Trunk arrival and enable slack at the six regional gates
#
# Each corner runs in its own session, because a session with several corners
# mixes their delays. An empty GATE_REPORT_SPEF estimates parasitics from
# placement instead, which the report states.
.PHONY: gate-report gate-report-selftest

GATE_REPORT_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
GATE_REPORT_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef
GATE_REPORT_WORK ?= $(BUILD)/gate_report
GATE_REPORT_CORNERS ?= slow fast
GATE_REPORT_PENDING ?= signoff/pending
GATE_REPORT_THREADS ?= 2
GATE_REPORT_TIMEOUT ?= 3600
GATE_REPORT_ENV = FH_ROOT=$(CURDIR) GATE_REPORT_WORK=$(GATE_REPORT_WORK) GATE_REPORT_ODB=$(GATE_REPORT_ODB) \
                  GATE_REPORT_SPEF="$(GATE_REPORT_SPEF)" GATE_REPORT_CORNERS="$(GATE_REPORT_CORNERS)" \
                  GATE_REPORT_PENDING=$(GATE_REPORT_PENDING)
GATE_REPORT_RUN = timeout $(GATE_REPORT_TIMEOUT) openroad -no_init -no_splash -threads $(GATE_REPORT_THREADS) \
                  -exit scripts/gate_report.tcl

gate-report:
	@set -o pipefail; status=0; \
	mkdir -p $(GATE_REPORT_WORK); \
	rm -f $(GATE_REPORT_WORK)/gate_report.txt $(GATE_REPORT_WORK)/gate_report_*.tcl; \
	for corner in $(GATE_REPORT_CORNERS); do \
	  settings=$$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	    print-$${corner^^}_LIB_FILES print-PLATFORM_DIR) || status=1; \
	  libs=$$(sed -n "s/^$${corner^^}_LIB_FILES: //p" <<< "$$settings"); \
	  platform=$$(sed -n "s/^PLATFORM_DIR: //p" <<< "$$settings"); \
	  echo "Gate report: corner $$corner of $(GATE_REPORT_ODB), log in $(GATE_REPORT_WORK)/gate_report_$$corner.log"; \
	  $(GATE_REPORT_ENV) GATE_REPORT_CORNER=$$corner GATE_REPORT_LIBS="$$libs" PLATFORM_DIR=$$platform \
	    $(GATE_REPORT_RUN) 2>&1 | tee $(GATE_REPORT_WORK)/gate_report_$$corner.log \
	    | grep --line-buffered -E '^(Gate report|\[ERROR)' || status=1; \
	done; \
	$(GATE_REPORT_ENV) GATE_REPORT_CORNER=summary $(GATE_REPORT_RUN) || status=1; \
	exit $$status

# A chain of delay buffers before one lane gate must fail the spread, and a
# missing SPEF must fail the report
GATE_SELFTEST_ODB ?= $(GATE_REPORT_ODB)
GATE_SELFTEST_WORK ?= $(BUILD)/gate_report_selftest

gate-report-selftest:
	GATE_SELFTEST_ODB=$(GATE_SELFTEST_ODB) GATE_SELFTEST_WORK=$(GATE_SELFTEST_WORK) \
	  GATE_REPORT_THREADS=$(GATE_REPORT_THREADS) tests/gates/run_selftest.sh

# Flat timing of the top with the lanes' netlists
#
# The top's netlist holds each lane as a module instance, and the lane's own
# netlist and SPEF fill all four. Each mode and corner runs in a session of its
# own, because several corners in one session mix their delays. The lane's
# Liberty views are left out of the lists, since the lane is read as a netlist.
.PHONY: flat-inputs flat-timing clock-targets flat-selftest flat-timing-selftest clock-targets-selftest

FLAT_WORK ?= $(BUILD)/flat
FLAT_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
FLAT_LANE_RESULTS ?= $(LANE_ECO_RESULTS)
FLAT_TOP_VERILOG ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_LANE_VERILOG ?= $(FLAT_LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_RESULTS)/6_final.spef
FLAT_LANE_FLAT_SPEF ?= $(FLAT_WORK)/fh_lane_flat.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600
FLAT_PENDING ?= signoff/pending
FLAT_SOURCE ?= $(FLAT_TOP_VERILOG) with $(FLAT_LANE_VERILOG)

top_libs = $(shell $(TOP_ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
FLAT_SLOW_LIBS = $(filter-out %/fh_lane_slow.lib,$(call top_libs,SLOW))
FLAT_FAST_LIBS = $(filter-out %/fh_lane_fast.lib,$(call top_libs,FAST))
FLAT_ENV = FLAT_TOP_VERILOG=$(FLAT_TOP_VERILOG) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_LANE_VERILOG=$(FLAT_LANE_VERILOG) FLAT_LANE_SPEF=$(FLAT_LANE_FLAT_SPEF) \
           FLAT_SDC=$(CURDIR)/constraints/fh_flat.sdc FLAT_THREADS=$(FLAT_THREADS)
FLAT_STA = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit

# Write the top's netlist and estimated parasitics from a database without SPEF
FLAT_INPUT_ODB ?= $(TOP_RESULTS)/4_cts.odb
FLAT_INPUT_DIR ?= $(FLAT_WORK)/inputs

flat-inputs:
	FLAT_INPUT_LIBS="$(call top_libs,SLOW)" FLAT_INPUT_ODB=$(FLAT_INPUT_ODB) \
	  FLAT_INPUT_VERILOG=$(FLAT_INPUT_DIR)/fh_top.v FLAT_INPUT_SPEF=$(FLAT_INPUT_DIR)/fh_top.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit tests/flat/top_inputs.tcl

# Ground the coupling capacitors on the lane's port nodes, which read_spef -path drops
$(FLAT_LANE_FLAT_SPEF): $(FLAT_LANE_SPEF) scripts/flat_lane_spef.tcl
	FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_LANE_FLAT_SPEF=$@ $(FLAT_STA) scripts/flat_lane_spef.tcl

flat-timing: $(FLAT_LANE_FLAT_SPEF)
	@set -o pipefail; status=0; \
	mkdir -p $(FLAT_WORK); rm -f $(FLAT_WORK)/flat_timing.txt; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(FLAT_SLOW_LIBS)"; else libs="$(FLAT_FAST_LIBS)"; fi; \
	    dir=$(FLAT_WORK)/timing/$${mode}_$$corner; mkdir -p $$dir; rm -f $$dir/summary.txt; \
	    echo "Flat timing: mode $$mode, corner $$corner, log in $$dir/flat_timing.log"; \
	    $(FLAT_ENV) SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_REPORT_DIR=$$dir \
	      $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $$dir/flat_timing.log \
	      | grep --line-buffered -E '^(Flat|Error|Warning)' || status=1; \
	    cat $$dir/summary.txt >> $(FLAT_WORK)/flat_timing.txt || status=1; \
	  done; \
	done; \
	echo "Flat timing summary ($(FLAT_WORK)/flat_timing.txt):"; cat $(FLAT_WORK)/flat_timing.txt; \
	python3 scripts/flat_judge.py $(FLAT_WORK)/flat_timing.txt $(FLAT_PENDING) "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	  "$(FLAT_SOURCE)" || status=$$?; \
	exit $$status

# Insertion delay and skew at SS, which writes the pending rows, and at FF for information
clock-targets: $(FLAT_LANE_FLAT_SPEF)
	@set -o pipefail; status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_SLOW_LIBS)"; else libs="$(FLAT_FAST_LIBS)"; fi; \
	  dir=$(FLAT_WORK)/clock_targets/$$corner; mkdir -p $$dir; \
	  echo "Clock targets: corner $$corner, log in $$dir/clock_targets.log"; \
	  $(FLAT_ENV) SIGNOFF_MODE=func FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_REPORT_DIR=$$dir \
	    FLAT_PENDING=$(abspath $(FLAT_PENDING)) FLAT_SOURCE="$(FLAT_SOURCE)" \
	    $(FLAT_STA) scripts/clock_targets.tcl 2>&1 | tee $$dir/clock_targets.log \
	    | grep --line-buffered -E '^(Flat|Clock|Error|Warning)' || status=1; \
	done; \
	exit $$status

# Each script must fail on inputs spoiled at run time: a top SPEF without one
# lane's nets, a lane SPEF without its port nets, the lane SPEF as extracted,
# a lane that links to no module, a missing SPEF, and a chain of delay cells in
# one region's clock tree
FLAT_SELFTEST_WORK ?= $(FLAT_WORK)/selftest

flat-timing-selftest clock-targets-selftest: flat-selftest

# The flat timing judgement on good, missed and broken summaries
.PHONY: flat-judge-selftest
flat-judge-selftest:
	tests/flat/judge_selftest.sh $(BUILD)/flat_judge_selftest

flat-selftest: $(FLAT_LANE_FLAT_SPEF)
	$(FLAT_ENV) FLAT_LIBS="$(FLAT_SLOW_LIBS)" FLAT_SELFTEST_WORK=$(FLAT_SELFTEST_WORK) \
	  FLAT_LANE_EXTRACTED_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_TIMEOUT=$(FLAT_TIMEOUT) PYTHON_EXE=$(PYTHON_EXE) tests/flat/run_selftest.sh
