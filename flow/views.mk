# Hand-off views for chip integration

.PHONY: views views-lane views-top views-check views-selftest views-check-lane views-check-top

VIEWS_DIR ?= build/views
VIEWS_LANE_RESULTS ?= $(LANE_ECO_RESULTS)
VIEWS_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
VIEWS_LANE_DIR = $(VIEWS_DIR)/fh_lane
VIEWS_TOP_DIR = $(VIEWS_DIR)/fh_top
VIEWS_CORNERS ?= slow typ fast
VIEWS_MODES ?= func shift
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 3600
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_RUN = timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Liberty lists of each corner
# TT takes the SS list with the typical files, as the lane's own views do. The
# top's sessions read the lane's hand-off models of the same corner and mode,
# the late one for setup and the early one for hold, in place of the flow's
# lane view.
views_print = $(shell $(1) print-$(2) | sed -n 's/^$(2): //p')
VIEWS_LANE_SLOW_LIBS = $(call views_print,$(LANE_ORFS),SLOW_LIB_FILES)
VIEWS_LANE_FAST_LIBS = $(call views_print,$(LANE_ORFS),FAST_LIB_FILES)
VIEWS_TOP_SLOW_LIBS = $(filter-out %/fh_lane_slow.lib,$(call views_print,$(TOP_ORFS),SLOW_LIB_FILES))
VIEWS_TOP_FAST_LIBS = $(filter-out %/fh_lane_fast.lib,$(call views_print,$(TOP_ORFS),FAST_LIB_FILES))
VIEWS_KIT_LEFS = $(call views_print,$(TOP_ORFS),TECH_LEF) $(call views_print,$(TOP_ORFS),SC_LEF) \
                 $(filter-out %/fh_lane.lef,$(call views_print,$(TOP_ORFS),ADDITIONAL_LEFS))

# Views of one block at every corner and mode
# One session writes one corner and mode, because several loaded corners mix
# their delays. The first mode of each corner extracts that corner's SPEF and
# the second reads it. The slow corner also writes the netlists, the SDC of each
# mode and, in func, the abstract. The model is written from a copy of the
# constraints without set_driving_cell and set_load, which the session puts
# back into the hand-off SDC. write_timing_model counts the input driver into
# every arc. A port load set after the SPEF is read is timed wrongly until the
# SPEF is read again, and with it a lane output read 14 ps late in the model
# (5 fF on top of the model's own load table). The model's clock-to-output is
# the late one only, so every model also gets an early copy for hold, with the
# tables moved to the early arrivals that the session records. Each corner
# reports how far its shift model differs from the func one.
# Arguments: block, results folder, view folder, slow and fast Liberty lists,
# lane model folder, blocked layers, LEF bloat.
define views_block
	@set -o pipefail; \
	block=$(1); dir=$(3); mkdir -p $$dir/logs; \
	start=$$(date +%s); \
	grep -v -E '^(set_driving_cell|set_load) ' constraints/$$block.sdc > $$dir/logs/$${block}_model.sdc; \
	grep -E '^(set_driving_cell|set_load) ' constraints/$$block.sdc > $$dir/logs/$${block}_boundary.sdc; \
	test $$(grep -c '' $$dir/logs/$${block}_boundary.sdc) -eq 2 \
	  || { echo "Views: constraints/$$block.sdc must hold one set_driving_cell and one set_load line"; exit 1; }; \
	slow_libs="$(4)"; fast_libs="$(5)"; \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in \
	    slow) libs=$$slow_libs ;; \
	    fast) libs=$$fast_libs ;; \
	    typ) libs=$${slow_libs//_SS_/_TT_} ;; \
	    *) echo "Views: unknown corner $$corner"; exit 1 ;; \
	  esac; \
	  extract=1; \
	  for mode in $(VIEWS_MODES); do \
	    extras=0; [ $$corner = slow ] && extras=1; \
	    max_libs=; min_libs=; \
	    [ -n "$(6)" ] && max_libs=$(6)/fh_lane_$${corner}_$$mode.lib min_libs=$(6)/fh_lane_$${corner}_$${mode}_early.lib; \
	    log=$$dir/logs/$${corner}_$$mode.log; \
	    echo "Views: $$block $$corner $$mode, log in $$log"; \
	    VIEW_BLOCK=$$block VIEW_CORNER=$$corner SIGNOFF_MODE=$$mode VIEW_DIR=$$dir \
	      VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$$dir/$${block}_$$corner.spef VIEW_EXTRACT=$$extract \
	      VIEW_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules VIEW_LIBS="$$libs" \
	      VIEW_MAX_LIBS="$$max_libs" VIEW_MIN_LIBS="$$min_libs" \
	      VIEW_SDC=$$dir/logs/$${block}_model.sdc VIEW_BOUNDARY_SDC=$$dir/logs/$${block}_boundary.sdc VIEW_EXTRAS=$$extras \
	      VIEW_BLOCKED="$(7)" VIEW_LEF_BLOAT=$(8) \
	      $(VIEWS_RUN) scripts/views/block_views.tcl > $$log 2>&1 \
	      || { grep -E '^(Views|\[ERROR)|Error' $$log | tail -5; exit 1; }; \
	    grep '^Views: wrote' $$log; \
	    $(PYTHON_EXE) scripts/views/early_model.py $$dir/$${block}_$${corner}_$$mode.lib \
	      $$dir/logs/$${block}_$${corner}_$${mode}_arrivals.txt $$dir/$${block}_$${corner}_$${mode}_early.lib || exit 1; \
	    extract=0; \
	  done; \
	  [ -f $$dir/$${block}_$${corner}_func.lib ] && [ -f $$dir/$${block}_$${corner}_shift.lib ] \
	    && $(PYTHON_EXE) scripts/views/model_difference.py $$dir/$${block}_$${corner}_func.lib $$dir/$${block}_$${corner}_shift.lib; \
	done; \
	echo "Views: $$block in $$(( $$(date +%s) - start )) s"
endef

# Lane: its own layout, and M1 to M5 blocked whole
# -bloat_occupied_layers blocks every layer that the lane uses over the whole
# die, as in the abstract that the top was built with.
views-lane:
	mkdir -p $(VIEWS_LANE_DIR)
	cp $(VIEWS_LANE_RESULTS)/6_final.gds $(VIEWS_LANE_DIR)/fh_lane.gds
	$(PYTHON_EXE) scripts/views/gds_cells.py $(VIEWS_LANE_DIR)/fh_lane.gds fh_lane
	$(call views_block,fh_lane,$(VIEWS_LANE_RESULTS),$(VIEWS_LANE_DIR),$(VIEWS_LANE_SLOW_LIBS),$(VIEWS_LANE_FAST_LIBS),,M1 M2 M3 M4 M5,occupied)

# Top: the flow's GDS already holds the lane, merged through ADDITIONAL_GDS
# The abstract blocks M1 to M7 whole and keeps the M8 and M9 grid as it is, so
# the plain write_abstract_lef (shapes bloated by the default factor) serves.
VIEWS_TOP_ADDITIONAL_GDS = $(call views_print,$(TOP_ORFS),ADDITIONAL_GDS)

views-top:
	mkdir -p $(VIEWS_TOP_DIR)
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  test -f $(VIEWS_LANE_DIR)/fh_lane_$${corner}_$${mode}_early.lib || { echo "Views: no lane model $$corner $$mode, run make views-lane"; exit 1; }; \
	done; done
	test -n "$(filter %/fh_lane/eco/6_final.gds,$(VIEWS_TOP_ADDITIONAL_GDS))" \
	  || { echo "Views: the top flow merges no lane GDS (ADDITIONAL_GDS = $(VIEWS_TOP_ADDITIONAL_GDS))"; exit 1; }
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP_DIR)/fh_top.gds
	$(PYTHON_EXE) scripts/views/gds_cells.py $(VIEWS_TOP_DIR)/fh_top.gds fh_top fh_lane=4
	$(call views_block,fh_top,$(VIEWS_TOP_RESULTS),$(VIEWS_TOP_DIR),$(VIEWS_TOP_SLOW_LIBS),$(VIEWS_TOP_FAST_LIBS),$(CURDIR)/$(VIEWS_LANE_DIR),M1 M2 M3 M4 M5 M6 M7,shapes)

views: views-lane views-top

# Checks of the views against their databases and flat timing
VIEWS_CHECK_ENV = VIEWS_TECH_LEF=$(call views_print,$(TOP_ORFS),TECH_LEF) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
                  VIEWS_MODES="$(VIEWS_MODES)" VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_TIMEOUT=$(VIEWS_TIMEOUT) \
                  PYTHON_EXE=$(PYTHON_EXE)
VIEWS_LANE_CHECK_ENV = $(VIEWS_CHECK_ENV) VIEWS_BLOCK_DIR=$(VIEWS_LANE_DIR) \
                       VIEWS_ODB=$(VIEWS_LANE_RESULTS)/6_final.odb VIEWS_LEFS="$(VIEWS_KIT_LEFS)" \
                       VIEWS_SLOW_LIBS="$(VIEWS_LANE_SLOW_LIBS)" VIEWS_FAST_LIBS="$(VIEWS_LANE_FAST_LIBS)" \
                       VIEWS_BLOCKED="M1 M2 M3 M4 M5"
VIEWS_TOP_CHECK_ENV = $(VIEWS_CHECK_ENV) VIEWS_BLOCK_DIR=$(VIEWS_TOP_DIR) VIEWS_LANE_DIR=$(VIEWS_LANE_DIR) \
                      VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
                      VIEWS_LEFS="$(VIEWS_KIT_LEFS) $(VIEWS_LANE_DIR)/fh_lane.lef" \
                      VIEWS_SLOW_LIBS="$(VIEWS_TOP_SLOW_LIBS)" VIEWS_FAST_LIBS="$(VIEWS_TOP_FAST_LIBS)" \
                      VIEWS_BLOCKED="M1 M2 M3 M4 M5 M6 M7" VIEWS_SHAPED="M8 M9" VIEWS_GDS_CELLS=fh_lane=4

views-check-lane:
	@$(VIEWS_LANE_CHECK_ENV) tests/views/run_checks.sh fh_lane

views-check-top:
	@$(VIEWS_TOP_CHECK_ENV) tests/views/run_checks.sh fh_top

views-check:
	status=0; \
	$(MAKE) --no-print-directory views-check-lane || status=1; \
	$(MAKE) --no-print-directory views-check-top || status=1; \
	exit $$status

# Each check must fail on a damaged copy of a view
VIEWS_SELFTEST_WORK ?= $(VIEWS_DIR)/selftest

views-selftest:
	@$(VIEWS_LANE_CHECK_ENV) VIEWS_SELFTEST_WORK=$(VIEWS_SELFTEST_WORK) VIEWS_LANE_BLOCK_DIR=$(VIEWS_LANE_DIR) \
	  VIEWS_TOP_BLOCK_DIR=$(VIEWS_TOP_DIR) VIEWS_LANE_ODB=$(VIEWS_LANE_RESULTS)/6_final.odb \
	  tests/views/run_selftest.sh
