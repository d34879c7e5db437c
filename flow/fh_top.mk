# Block top flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG := $(TOP_ROOT)/flow/fh_top/config.mk
TOP_WORK := build/fh_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/fh_top/base
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v
TOP_FLOORPLAN_ODB := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_ROOT)/$(TOP_WORK)
TOP_TRIAL := $(TOP_WORK)/macro_trial
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/fh_lane/views
TOP_LANE_STUB := $(TOP_ROOT)/$(TOP_WORK)/lane_stub/fh_lane.v
export TOP_LANE_VIEWS TOP_LANE_STUB

.PHONY: top-synth top-floorplan top-place top-repair top-cts top-route top-final top-eco top-eco-fix top-supplies supply-selftest top-bumps top-timing top-report top-image \
        top-macro-trial top-clean

# Write the lane's port list from its Liberty view
$(TOP_LANE_STUB): $(TOP_LANE_VIEWS)/fh_lane_slow.lib
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $<; write_verilog -blackboxes $@"

top-synth: $(TOP_LANE_STUB)
	$(TOP_ORFS) synth

top-floorplan: $(TOP_LANE_STUB)
	$(TOP_ORFS) floorplan

# Place and repair setup, and hand the repaired placement to the tree
top-place: $(TOP_LANE_STUB)
	$(TOP_ORFS) place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_PLACED_ODB)

top-repair: top-place

top-cts: $(TOP_LANE_STUB)
	$(TOP_ORFS) cts

top-route: $(TOP_LANE_STUB)
	$(TOP_ORFS) route

# Routed top with fill, GDS and extracted parasitics
top-final: $(TOP_LANE_STUB)
	$(TOP_ORFS) finish

# Run the timing ECO on the routed top, in two passes
# The first pass (variant eco1) repairs slew, setup and hold on the routed
# top's extraction, routes the changed nets globally and every data net
# again in detail, and the clock nets that it leaves alone keep their wires.
# That route moves the wires on which its repairs are judged, and the nets
# of the cells it adds count as wireless while it repairs, so sign-off can
# read slew, setup and hold misses that the pass does not see.
# The second pass (variant eco, the top's final results) therefore reads the
# first pass's database and extraction. It gives a larger driver to each
# clock net with a pin over TOP_FIX_CLOCK_SLEW ps at TT (sign-off's corner
# for clock slew, which only this pass loads), moves the driver of each net
# whose register clock pins stay over it halfway towards its loads, repairs
# slew with a 20%
# margin and setup and hold (to TOP_FIX_HOLD_MARGIN ps at FF) again, and
# splits the loads of each data net still over TOP_FIX_SPLIT_SLEW ps at SS
# into groups of six behind new buffers. It keeps every other net's wires
# and the power grid, and routes the changed nets alone.
# Each pass writes the fill stage of its own variant, and the flow's report
# steps (and the GDS, for the second pass) run from there.
# TOP_ECO_SOURCE names the results folder that the first pass starts from.
TOP_ECO1_VARIANT := eco1
TOP_ECO_VARIANT := eco
TOP_ECO1_RESULTS := $(TOP_WORK)/results/asap7/fh_top/$(TOP_ECO1_VARIANT)
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/fh_top/$(TOP_ECO_VARIANT)
TOP_ECO1_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO1_VARIANT)
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)
TOP_ECO_SOURCE ?= $(TOP_RESULTS)
TOP_FIX_CLOCK_SLEW ?= 57
TOP_FIX_HOLD_MARGIN ?= 8
TOP_FIX_SPLIT_SLEW ?= 288
TOP_FIX_ARGS = CORNERS="slow fast typ" ECO_KEEP_WIRES=1 ECO_PDN_TCL= ECO_SLEW_MARGIN=20 \
  ECO_HOLD_MARGIN=$(TOP_FIX_HOLD_MARGIN) ECO_HOLD_SETUP_KEEP=60 \
  ECO_CLOCK_DRIVER_SLEW=$(TOP_FIX_CLOCK_SLEW) ECO_CLOCK_DRIVER_SCENE=typ ECO_CLOCK_DRIVER_MOVE=1 \
  ECO_SPLIT_SLEW=$(TOP_FIX_SPLIT_SLEW) ECO_SPLIT_LOADS=6 ECO_SPLIT_CELL=BUFx4f_ASAP7_75t_R

top-eco: $(TOP_LANE_STUB)
	mkdir -p $(TOP_ECO1_RESULTS) $(TOP_ECO_RESULTS)
	date +%s > $(TOP_ECO_RESULTS)/eco_start
	$(TOP_ECO1_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_ODB=$(TOP_ROOT)/$(TOP_ECO_SOURCE)/6_final.odb \
	  ECO_SOURCE_SPEF=$(TOP_ROOT)/$(TOP_ECO_SOURCE)/6_final.spef
	$(TOP_ECO1_ORFS) do-6_report
	cp $(TOP_ECO1_RESULTS)/6_1_fill.sdc $(TOP_ECO1_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory top-eco-fix

# Run the second pass alone, on the first pass's results
top-eco-fix: $(TOP_LANE_STUB)
	mkdir -p $(TOP_ECO_RESULTS)
	test -f $(TOP_ECO_RESULTS)/eco_start || date +%s > $(TOP_ECO_RESULTS)/eco_start
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_ODB=$(TOP_ROOT)/$(TOP_ECO1_RESULTS)/6_final.odb \
	  ECO_SOURCE_SPEF=$(TOP_ROOT)/$(TOP_ECO1_RESULTS)/6_final.spef $(TOP_FIX_ARGS)
	$(TOP_ECO_ORFS) do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	echo "top-eco: $$(( $$(date +%s) - $$(cat $(TOP_ECO_RESULTS)/eco_start) )) s to $(TOP_ECO_RESULTS)/6_final.gds"

# Final results
TOP_FINAL_VARIANT := eco
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/fh_top/$(TOP_FINAL_VARIANT)

# Connect the supply pins of the ECO result's dont_touch cells
# The ECO script also does this. The target repairs a database written
# without that step.
top-supplies:
	test -f $(TOP_ECO_RESULTS)/6_final_unconnected.odb || cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final_unconnected.odb
	SUPPLY_ODB=$(TOP_ROOT)/$(TOP_ECO_RESULTS)/6_final.odb FH_ROOT=$(TOP_ROOT) \
	  openroad -no_init -no_splash -exit scripts/connect_supplies_db.tcl

# Check that the supply script stops once the connection rules are cleared
supply-selftest:
	SUPPLY_SELFTEST_ODB=$(TOP_ROOT)/$(TOP_ECO_RESULTS)/6_final_unconnected.odb FH_ROOT=$(TOP_ROOT) \
	  openroad -no_init -no_splash -exit tests/supplies/selftest.tcl

# Bump feed points for the drop analysis, from the floorplan's power grid
TOP_BUMPS_TOML := signoff/fh_top_bumps.toml
top-bumps:
	BUMP_ODB=$(TOP_FLOORPLAN_ODB) BUMP_TOML=$(TOP_BUMPS_TOML) \
	  openroad -no_init -no_splash -exit scripts/top_bumps.tcl

# Report placed timing at the slow corner and the worst core_clk paths
TOP_TIMING_ODB ?= $(TOP_ROOT)/$(TOP_RESULTS)/3_6_place_repair_timing.odb
top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/top_timing.tcl RUN_LOG_NAME_STEM=top_timing \
	  TOP_TIMING_ODB=$(TOP_TIMING_ODB) TOP_TIMING_REPORT=$(TOP_ROOT)/$(TOP_WORK)/worst_paths.txt \
	  SIGNOFF_MODE=func

# Report outline, utilization, channels, macros, pin sides and gates
top-report: top-place
	TOP_ODB=$(TOP_PLACED_ODB) openroad -no_init -exit scripts/top_floorplan_report.tcl

# Draw the placed top and reduce it to 1000 pixels and 32 colours
# The viewer leaves out cells smaller than a few pixels, so the picture is
# drawn at three times the width and scaled down.
TOP_IMAGE_ODB ?= $(TOP_TIMING_ODB)
TOP_IMAGE_NAME ?= top_placed
top-image:
	TOP_IMAGE_ODB=$(TOP_IMAGE_ODB) TOP_IMAGE_WIDTH=3000 TOP_IMAGE_FILE=$(TOP_WORK)/$(TOP_IMAGE_NAME).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash scripts/top_image.tcl
	convert $(TOP_WORK)/$(TOP_IMAGE_NAME).png -resize 1000x -colors 32 runs/$(TOP_IMAGE_NAME).png

# Route one turned SRAM alone, and the upright control
top-macro-trial:
	for orient in R90 R270 R0; do \
	  mkdir -p $(TOP_TRIAL)/$$orient && \
	  TRIAL_DIR=$(TOP_TRIAL)/$$orient TRIAL_ORIENT=$$orient \
	    openroad -no_init -exit scripts/top_macro_trial.tcl \
	    > $(TOP_TRIAL)/$$orient/trial.log 2>&1; \
	  grep -E "Macro at|Pins under|V4 supply|Router" $(TOP_TRIAL)/$$orient/trial.log; \
	done

top-clean:
	rm -rf $(TOP_ROOT)/$(TOP_WORK)/results $(TOP_ROOT)/$(TOP_WORK)/logs \
	  $(TOP_ROOT)/$(TOP_WORK)/objects $(TOP_ROOT)/$(TOP_WORK)/reports
