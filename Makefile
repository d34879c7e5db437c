# Hiunchuli-FH build

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff

.PHONY: all ci function mutants coverage model xcheck early-lane early-top floorplan-check signoff clean

all: lane-place top-place

-include flow/fh_lane.mk
-include flow/fh_top.mk

# Function checks on the RTL
function:
	$(SIGNOFF) run signoff/fh_top.toml --only lock,design,bench --out $(BUILD)/signoff/function

mutants:
	$(SIGNOFF) run signoff/fh_top.toml --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/fh_top.toml --only coverage --out $(BUILD)/signoff/coverage

# Protocol models, outside CI
model:
	model/run_models.sh

# Four-state simulation after reset
xcheck:
	tests/xcheck/run_xcheck.sh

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
	$(PYTHON_EXE) scripts/check_floorplan.py --level fh_lane --odb $(LANE_GP_ODB)

ci: function xcheck lane-gp floorplan-check early-lane early-top

signoff:
	$(SIGNOFF) run signoff/fh_lane.toml --out $(BUILD)/signoff/fh_lane
	$(SIGNOFF) run signoff/fh_top.toml --out $(BUILD)/signoff/fh_top

clean:
	rm -rf $(BUILD)/*
