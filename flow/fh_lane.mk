# Lane partition flow targets

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_CONFIG := $(LANE_ROOT)/flow/fh_lane/config.mk
LANE_WORK := build/fh_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/fh_lane/base
LANE_PLACED_ODB := $(LANE_RESULTS)/3_place.odb
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
            WORK_HOME=$(LANE_ROOT)/$(LANE_WORK)
PYTHON_EXE ?= python3

# Liberty files of one corner (SLOW or FAST), as the flow reads them
lane_libs = $(shell $(LANE_ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-views-only lane-gp lane-clean

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-place:
	$(LANE_ORFS) place

# Views of the placed lane for the top
LANE_VIEWS := $(LANE_WORK)/views
LANE_VIEW_RUN = openroad -no_init -no_splash -threads 4 -exit $(LANE_ROOT)/flow/fh_lane/views.tcl

lane-views: lane-place
	$(MAKE) --no-print-directory lane-views-only

# The views alone, from whatever LANE_PLACED_ODB names
lane-views-only:
	mkdir -p $(LANE_VIEWS)
	sed '/^set_driving_cell /d' constraints/fh_lane.sdc > $(LANE_VIEWS)/fh_lane_views.sdc
	test $$(diff constraints/fh_lane.sdc $(LANE_VIEWS)/fh_lane_views.sdc | grep -c '^<') -eq 1
	VIEW_CORNER=slow VIEW_CONDITION="SS, 0.63 V, 100 C" VIEW_LEF=1 \
	  VIEW_LIBS="$(call lane_libs,SLOW)" VIEW_ODB=$(LANE_PLACED_ODB) \
	  VIEW_SDC=$(LANE_VIEWS)/fh_lane_views.sdc VIEW_DIR=$(LANE_VIEWS) \
	  $(LANE_VIEW_RUN) > $(LANE_VIEWS)/slow.log 2>&1 || (tail -20 $(LANE_VIEWS)/slow.log; false)
	VIEW_CORNER=fast VIEW_CONDITION="FF, 0.77 V, 25 C" VIEW_LEF=0 \
	  VIEW_LIBS="$(call lane_libs,FAST)" VIEW_ODB=$(LANE_PLACED_ODB) \
	  VIEW_SDC=$(LANE_VIEWS)/fh_lane_views.sdc VIEW_DIR=$(LANE_VIEWS) \
	  $(LANE_VIEW_RUN) > $(LANE_VIEWS)/fast.log 2>&1 || (tail -20 $(LANE_VIEWS)/fast.log; false)
	VIEW_CORNER=typ VIEW_CONDITION="TT, 0.70 V, 25 C" VIEW_LEF=0 \
	  VIEW_LIBS="$(subst _SS_,_TT_,$(call lane_libs,SLOW))" VIEW_ODB=$(LANE_PLACED_ODB) \
	  VIEW_SDC=$(LANE_VIEWS)/fh_lane_views.sdc VIEW_DIR=$(LANE_VIEWS) \
	  $(LANE_VIEW_RUN) > $(LANE_VIEWS)/typ.log 2>&1 || (tail -20 $(LANE_VIEWS)/typ.log; false)
	grep -h "^views:" $(LANE_VIEWS)/slow.log $(LANE_VIEWS)/fast.log $(LANE_VIEWS)/typ.log

# CI: the lane from a clean build through global placement, then its checks
LANE_GP_WORK := build/lane_gp
LANE_GP_RESULTS := $(LANE_GP_WORK)/results/asap7/fh_lane/base
LANE_GP_ODB := $(LANE_GP_RESULTS)/3_3_place_gp.odb
LANE_GP_REPORTS := $(LANE_GP_WORK)/checks

lane-gp:
	rm -rf $(LANE_ROOT)/$(LANE_GP_WORK)
	mkdir -p $(LANE_GP_REPORTS)
	date +%s > $(LANE_GP_REPORTS)/start
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
	  WORK_HOME=$(LANE_ROOT)/$(LANE_GP_WORK) 3_3_place_gp
	CHECK_ODB=$(LANE_GP_ODB) CHECK_SDC=constraints/fh_lane.sdc CHECK_LIBS="$(call lane_libs,SLOW)" \
	  CHECK_MACROS="" CHECK_MACRO_ORIENTS="R0 R180 MX MY" CHECK_REPORTS=$(LANE_GP_REPORTS) \
	  openroad -no_init -no_splash -threads 4 -exit flow/common/placed_checks.tcl \
	  > $(LANE_GP_REPORTS)/checks.log 2>&1; status=$$?; grep "^checks:" $(LANE_GP_REPORTS)/checks.log; exit $$status
	$(PYTHON_EXE) scripts/check_floorplan.py --level fh_lane --odb $(LANE_GP_ODB)
	echo "lane-gp: $$(( $$(date +%s) - $$(cat $(LANE_GP_REPORTS)/start) )) s from a clean build"

lane-clean:
	rm -rf $(LANE_ROOT)/$(LANE_WORK)
