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

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-eco lane-eco-split lane-views lane-views-only lane-gp lane-clean

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-place:
	$(LANE_ORFS) place

lane-cts:
	$(LANE_ORFS) cts

lane-route:
	$(LANE_ORFS) route

# Routed lane with fill, GDS and extracted parasitics
lane-final:
	$(LANE_ORFS) finish

# Timing ECO on the routed lane, in two passes
# The first pass (variant eco1) repairs slew, setup and hold on the routed
# lane's extraction and routes every data net again; the flow's final report
# extracts the result. The second (variant eco, the lane's final results)
# repairs again on that extraction, splits the loads of each data net whose
# slew at SS exceeds LANE_SPLIT_SLEW ps into groups behind new buffers, keeps
# every other net's wires and routes the changed nets alone. The second pass
# is needed because the route of every data net moves the wires that the
# first pass's repairs were judged on, and its repair_design places buffers
# on a wire estimate, which reads the slew of a widely spread net low.
# The second pass holds scan_en low while it repairs setup, as every
# sign-off mode holds it, so that its repairs go to the paths that sign-off
# times and not to the scan enable's own paths.
LANE_ECO1_VARIANT := eco1
LANE_ECO_VARIANT := eco
LANE_ECO_HOME ?= $(LANE_WORK)
LANE_ECO1_RESULTS = $(LANE_ECO_HOME)/results/asap7/fh_lane/$(LANE_ECO1_VARIANT)
LANE_ECO_RESULTS = $(LANE_ECO_HOME)/results/asap7/fh_lane/$(LANE_ECO_VARIANT)
LANE_ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
                 WORK_HOME=$(LANE_ROOT)/$(LANE_ECO_HOME) FLOW_VARIANT=$(LANE_ECO1_VARIANT) NUM_CORES=8
LANE_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
                WORK_HOME=$(LANE_ROOT)/$(LANE_ECO_HOME) FLOW_VARIANT=$(LANE_ECO_VARIANT) NUM_CORES=8 \
                FH_SETUP_HELD_LOW=scan_en
LANE_SPLIT_SLEW ?= 288
LANE_SPLIT_ARGS = ECO_KEEP_WIRES=1 ECO_SPLIT_SLEW=$(LANE_SPLIT_SLEW) \
                  ECO_SPLIT_LOADS=6 ECO_SPLIT_CELL=BUFx4f_ASAP7_75t_R

$(LANE_RESULTS)/6_final.spef:
	$(MAKE) --no-print-directory lane-final

lane-eco: $(LANE_RESULTS)/6_final.spef
	mkdir -p $(LANE_ECO1_RESULTS) $(LANE_ECO_RESULTS)
	date +%s > $(LANE_ECO_RESULTS)/eco_start
	$(LANE_ECO1_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_ODB=$(LANE_ROOT)/$(LANE_RESULTS)/6_final.odb \
	  ECO_SOURCE_SPEF=$(LANE_ROOT)/$(LANE_RESULTS)/6_final.spef
	$(LANE_ECO1_ORFS) do-6_report
	cp $(LANE_ECO1_RESULTS)/6_1_fill.sdc $(LANE_ECO1_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory lane-eco-split

# The second pass alone, on the first pass's results
lane-eco-split:
	mkdir -p $(LANE_ECO_RESULTS)
	test -f $(LANE_ECO_RESULTS)/eco_start || date +%s > $(LANE_ECO_RESULTS)/eco_start
	$(LANE_ECO_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_ODB=$(LANE_ROOT)/$(LANE_ECO1_RESULTS)/6_final.odb \
	  ECO_SOURCE_SPEF=$(LANE_ROOT)/$(LANE_ECO1_RESULTS)/6_final.spef $(LANE_SPLIT_ARGS)
	$(LANE_ECO_ORFS) do-6_report do-gds
	echo "lane-eco: $$(( $$(date +%s) - $$(cat $(LANE_ECO_RESULTS)/eco_start) )) s to $(LANE_ECO_RESULTS)/6_final.gds"

$(LANE_ECO_RESULTS)/6_final.spef: $(LANE_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory lane-eco

# Views of the routed lane for the top
LANE_VIEWS := $(LANE_WORK)/views
LANE_VIEW_RUN = openroad -no_init -no_splash -threads 4 -exit $(LANE_ROOT)/flow/fh_lane/views.tcl

lane-views: $(LANE_ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory lane-views-only LANE_VIEW_ODB=$(LANE_ECO_RESULTS)/6_final.odb \
	  LANE_VIEW_SPEF=$(LANE_ECO_RESULTS)/6_final.spef

# The views alone, from the database that LANE_VIEW_ODB names, with the
# parasitics in LANE_VIEW_SPEF when it is routed
LANE_VIEW_ODB ?= $(LANE_PLACED_ODB)
LANE_VIEW_SPEF ?=
lane-views-only:
	mkdir -p $(LANE_VIEWS)
	sed '/^set_driving_cell /d' constraints/fh_lane.sdc > $(LANE_VIEWS)/fh_lane_views.sdc
	test $$(diff constraints/fh_lane.sdc $(LANE_VIEWS)/fh_lane_views.sdc | grep -c '^<') -eq 1
	VIEW_CORNER=slow VIEW_CONDITION="SS, 0.63 V, 100 C" VIEW_LEF=1 \
	  VIEW_LIBS="$(call lane_libs,SLOW)" VIEW_ODB=$(LANE_VIEW_ODB) VIEW_SPEF=$(LANE_VIEW_SPEF) \
	  VIEW_SDC=$(LANE_VIEWS)/fh_lane_views.sdc VIEW_DIR=$(LANE_VIEWS) \
	  $(LANE_VIEW_RUN) > $(LANE_VIEWS)/slow.log 2>&1 || (tail -20 $(LANE_VIEWS)/slow.log; false)
	VIEW_CORNER=fast VIEW_CONDITION="FF, 0.77 V, 25 C" VIEW_LEF=0 \
	  VIEW_LIBS="$(call lane_libs,FAST)" VIEW_ODB=$(LANE_VIEW_ODB) VIEW_SPEF=$(LANE_VIEW_SPEF) \
	  VIEW_SDC=$(LANE_VIEWS)/fh_lane_views.sdc VIEW_DIR=$(LANE_VIEWS) \
	  $(LANE_VIEW_RUN) > $(LANE_VIEWS)/fast.log 2>&1 || (tail -20 $(LANE_VIEWS)/fast.log; false)
	VIEW_CORNER=typ VIEW_CONDITION="TT, 0.70 V, 25 C" VIEW_LEF=0 \
	  VIEW_LIBS="$(subst _SS_,_TT_,$(call lane_libs,SLOW))" VIEW_ODB=$(LANE_VIEW_ODB) VIEW_SPEF=$(LANE_VIEW_SPEF) \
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
