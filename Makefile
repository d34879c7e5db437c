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

early-top: top-synth
	$(SIGNOFF) run signoff/fh_top.toml --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early_top

# Placed design against the floorplan and scan targets
floorplan-check: lane-gp
	$(PYTHON_EXE) scripts/check_floorplan.py --level fh_lane --odb $(LANE_GP_ODB)

ci: function xcheck lane-gp floorplan-check early-lane early-top

signoff:
	$(SIGNOFF) run signoff/fh_lane.toml --out $(BUILD)/signoff/fh_lane
	$(SIGNOFF) run signoff/fh_top.toml --out $(BUILD)/signoff/fh_top

clean:
	rm -rf $(BUILD)/*
