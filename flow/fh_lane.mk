# Lane partition flow targets

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_CONFIG := $(LANE_ROOT)/flow/fh_lane/config.mk
LANE_WORK := build/fh_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/fh_lane/base
LANE_PLACED_ODB := $(LANE_RESULTS)/3_place.odb
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
            WORK_HOME=$(LANE_ROOT)/$(LANE_WORK)
PYTHON_EXE ?= python3

.PHONY: lane-synth lane-floorplan lane-place lane-clean

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-place:
	$(LANE_ORFS) place

lane-clean:
	rm -rf $(LANE_ROOT)/$(LANE_WORK)
