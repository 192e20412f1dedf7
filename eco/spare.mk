# Spare cells, placed, tied and routed on the routed release

SPARE_DIR := build/spare
SPARE_PNR := $(SPARE_DIR)/pnr
SPARE_VIEWS := $(SPARE_DIR)/views
SPARE_PLAN := eco/spare_plan_1_6.json

# Cluster plan
# The plan is committed, so that the stage and its review read the same points.
# This target writes it again from the routed database before the spares.
# Release 1.6 is a new layout and has a plan of its own. The plan of releases
# 1.4 and 1.5, eco/spare_plan.json, left 1,129 flip-flop and kind pairs of
# release 1.6 beyond a spare's reach.
PLAN_SOURCE := release 1.6's routed database before the spares
# Points cover their flip-flops within PLAN_RADIUS, and a cluster's cells
# spread about the point. At 165 um, release 1.6's spread of up to 27 um put a
# buf2 0.78 um beyond the 180 um reach.
PLAN_RADIUS := 160
PLAN_REACH := 180
PLAN_FLOP_REACH := 300
PLAN_STEP := 10
PLAN_WINDOW := 30
PLAN_FREE_RATIO := 1.0

.PHONY: spare-plan
spare-plan: $(FINISH_OUTPUTS)
	@mkdir -p $(SPARE_DIR)
	PLAN_DB=$(PNR_DIR)/final.odb PLAN_SPEF=$(PNR_DIR)/final_slow.spef PLAN_OUT=$(SPARE_PLAN) PLAN_SOURCE="$(PLAN_SOURCE)" \
		PLAN_RADIUS=$(PLAN_RADIUS) PLAN_REACH=$(PLAN_REACH) PLAN_FLOP_REACH=$(PLAN_FLOP_REACH) PLAN_STEP=$(PLAN_STEP) PLAN_WINDOW=$(PLAN_WINDOW) \
		PLAN_FREE_RATIO=$(PLAN_FREE_RATIO) openroad -exit -no_init -threads $(THREADS) \
		-log $(SPARE_DIR)/plan.log eco/spare_plan.tcl | grep '^plan:'

# Place, tie and route the spares on the routed base
SPARE_INPUTS := eco/spares.tcl eco/procs.tcl eco/functional.tcl eco/spare_set.tcl $(SPARE_PLAN) $(PNR_DIR)/final.odb \
	flow/clock_nets.tcl flow/drt.tcl flow/padding.tcl $(RULES_DIR)/padding.tcl $(RULES_DIR)/padded_cells.txt \
	$(LIB_SLOW) $(LIB_FAST) $(SDC_FILES) $(RC_FILE)

$(SPARE_PNR)/5_2_route.sha: $(SPARE_INPUTS) always
	$(call content_stamp,$(SPARE_INPUTS),$(CLOCK_LAYERS) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) \
		$(DRT_END_ITERATION) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(SPARE_PNR)/5_2_route.odb: $(SPARE_PNR)/5_2_route.sha
	PNR_DIR=$(SPARE_PNR) SPARE_BASE_DB=$(PNR_DIR)/final.odb SPARE_PLAN=$(SPARE_PLAN) \
		openroad -exit -no_init -threads $(THREADS) -log $(SPARE_PNR)/5_2_spares.log eco/spares.tcl

# Repair rounds, fill and hand-off files with the base's stage scripts
# The repair stage measures first and repairs only what its figures call for.
SPARE_REPAIR_INPUTS := $(filter-out $(PNR_DIR)/5_2_route.odb,$(ECO_INPUTS)) $(SPARE_PNR)/5_2_route.odb

$(SPARE_PNR)/5_3_eco.sha: $(SPARE_REPAIR_INPUTS) always
	$(call content_stamp,$(SPARE_REPAIR_INPUTS),$(ECO_SETTINGS))

$(SPARE_PNR)/5_3_eco.odb: $(SPARE_PNR)/5_3_eco.sha
	PNR_DIR=$(SPARE_PNR) openroad -exit -no_init -threads $(THREADS) -log $(SPARE_PNR)/5_3_eco.log flow/eco.tcl

SPARE_FINISH_INPUTS := $(filter-out $(PNR_DIR)/5_3_eco.odb,$(FINISH_INPUTS)) $(SPARE_PNR)/5_3_eco.odb
SPARE_FINISH_OUTPUTS := $(subst $(PNR_DIR)/,$(SPARE_PNR)/,$(FINISH_OUTPUTS))

$(SPARE_PNR)/final.sha: $(SPARE_FINISH_INPUTS) always
	$(call content_stamp,$(SPARE_FINISH_INPUTS),$(FINISH_SETTINGS))

$(SPARE_FINISH_OUTPUTS) &: $(SPARE_PNR)/final.sha
	PNR_DIR=$(SPARE_PNR) openroad -exit -no_init -threads $(THREADS) -log $(SPARE_PNR)/final.log flow/finish.tcl

SPARE_GDS_INPUTS := $(filter-out $(PNR_DIR)/final.odb,$(GDS_INPUTS)) $(SPARE_PNR)/final.odb

$(SPARE_PNR)/final_gds.sha: $(SPARE_GDS_INPUTS) always
	$(call content_stamp,$(SPARE_GDS_INPUTS))

$(SPARE_PNR)/final.gds: $(SPARE_PNR)/final_gds.sha
	PNR_DIR=$(SPARE_PNR) $(PYTHON_EXE) flow/gds.py > $(SPARE_PNR)/final_gds.log 2>&1 || { tail -20 $(SPARE_PNR)/final_gds.log; exit 1; }
	@tail -5 $(SPARE_PNR)/final_gds.log

# Hand-off views of the release
SPARE_VIEWS_INPUTS := $(subst $(PNR_DIR)/,$(SPARE_PNR)/,$(VIEWS_INPUTS))
SPARE_VIEW_FILES := $(subst $(VIEWS_DIR)/,$(SPARE_VIEWS)/,$(VIEWS))

$(SPARE_VIEWS)/views.sha: $(SPARE_VIEWS_INPUTS) always
	$(call content_stamp,$(SPARE_VIEWS_INPUTS))

$(SPARE_VIEW_FILES) &: $(SPARE_VIEWS)/views.sha
	@for corner in $(VIEW_CORNERS); do \
		echo "views: $$corner corner"; \
		PNR_DIR=$(SPARE_PNR) VIEWS_DIR=$(SPARE_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=func $(VIEW_OPENROAD) \
			-log $(SPARE_VIEWS)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	@echo "views: shift constraints"
	@PNR_DIR=$(SPARE_PNR) VIEWS_DIR=$(SPARE_VIEWS) VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_OPENROAD) \
		-log $(SPARE_VIEWS)/views_shift.log flow/views.tcl
	@ln -sfn $$(realpath -m --relative-to=$(SPARE_VIEWS) $(SPARE_PNR)/final.gds) $(SPARE_VIEWS)/sic.gds
	@$(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(SPARE_VIEWS)/sic.lef \
		ABSTRACT_DESIGN=$(SPARE_PNR)/final.odb CHECKS_DIR=$(SPARE_DIR)/checks

# Own checks on the release database
# The outline check reads the synthesized netlist, which has no spares.
SPARE_CHECK_VARS := CHECKS_DIR=$(SPARE_DIR)/checks RESET_X_NETLIST=$(SPARE_PNR)/final.v SCAN_DESIGN=$(SPARE_PNR)/final.odb \
	CLOCK_TREE_DB=$(SPARE_PNR)/final.odb CLOCK_TREE_SPEF=$(SPARE_PNR)/final_slow.spef OUTLINE_DB=$(SPARE_PNR)/final.odb \
	OUTLINE_NETLIST=$(SYNTH_NETLIST) CONFORMANCE_DB=$(SPARE_PNR)/final.odb \
	ABSTRACT_LEF=$(SPARE_VIEWS)/sic.lef ABSTRACT_DESIGN=$(SPARE_PNR)/final.odb

.PHONY: spare-route spare-repair spare-finish spare-gds spare-views spare-own-checks spare-views-timing spare-route-test \
	spare-picture spare-reach
spare-route: $(SPARE_PNR)/5_2_route.odb
spare-repair: $(SPARE_PNR)/5_3_eco.odb
spare-finish: $(SPARE_FINISH_OUTPUTS)
spare-gds: $(SPARE_PNR)/final.gds
spare-views: $(SPARE_VIEW_FILES)

spare-own-checks:
	@$(MAKE) --no-print-directory own-checks $(SPARE_CHECK_VARS)

# Port and clock-crossing slack of the release's views
spare-views-timing: $(SPARE_VIEW_FILES)
	@set -o pipefail; for corner in $(VIEW_CORNERS); do \
		VIEWS_DIR=$(SPARE_VIEWS) VIEW_CORNER=$$corner $(VIEW_OPENROAD) -log $(SPARE_VIEWS)/timing_$$corner.log \
			scripts/views_timing.tcl | grep '^views-timing:' || exit 1; \
	done

# Picture of the clusters over the placement
spare-picture: $(SPARE_PNR)/final.odb
	PICTURE_DB=$(SPARE_PNR)/final.odb PICTURE_PNG=doc/layout_spares.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -log $(SPARE_PNR)/picture.log eco/spare_picture.tcl

# Show that the ECO stops on a plan whose reach its clusters cannot meet
spare-route-test: $(FINISH_OUTPUTS)
	@mkdir -p $(SPARE_DIR)/test
	@log=$(SPARE_DIR)/test/5_2_spares.log; \
	if PNR_DIR=$(SPARE_DIR)/test SPARE_BASE_DB=$(PNR_DIR)/final.odb SPARE_PLAN=tests/cases/spare_plan_short_reach.json \
		openroad -exit -no_init -threads $(THREADS) eco/spares.tcl > $$log 2>&1; then \
		echo "spare-route-test: the ECO passed a plan whose reach cannot be met, FAIL"; exit 1; \
	fi; \
	if grep -q 'lie beyond the reach of a spare' $$log; then \
		grep -m1 'lie beyond the reach' $$log; echo "spare-route-test: the ECO stopped on the short reach, PASS"; \
	else \
		tail -3 $$log; echo "spare-route-test: the ECO stopped for another reason, FAIL"; exit 1; \
	fi

# Each unit's flip-flops within reach of a spare mux
spare-reach: $(SPARE_PNR)/final.odb
	@set -o pipefail; REACH_DB=$(SPARE_PNR)/final.odb REACH_UM=$(PLAN_REACH) openroad -exit -no_init \
		-log $(SPARE_PNR)/reach.log eco/spare_reach.tcl | grep '^reach:'

# Picture of the routed release for the README
.PHONY: picture
picture: $(SPARE_PNR)/final.odb
	PICTURE_DB=$(SPARE_PNR)/final.odb PICTURE_PNG=doc/layout_final.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -log $(SPARE_PNR)/picture.log scripts/layout_picture.tcl
