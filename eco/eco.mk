# Release 1.3: limiting flag as an ECO on the routed release 1.2

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR := $(ECO_DIR)/pnr
ECO_VIEWS := $(ECO_DIR)/views
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_BASE_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/* model/*))

# Patched copy of the sources
# The copy's design.json names its own files from the project's root, so that
# the ECO's sign-off configuration reads the patched RTL, bench and model.
$(ECO_DIR)/src.sha: $(ECO_PATCHES) $(ECO_BASE_SOURCES) always
	$(call content_stamp,$(ECO_PATCHES) $(ECO_BASE_SOURCES))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	jq --arg root $(ECO_SRC)/ '.files |= map($$root + .) | .inc |= map($$root + .) | .model = $$root + .model | .bench.files |= map($$root + .) | .bench.inc |= map($$root + .)' \
		$(ECO_SRC)/design.json > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $@

# Synthesis of the patched RTL with the base's settings
ECO_SYNTH_INPUTS := $(ECO_DIR)/src.sha flow/synth.tcl $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)

$(ECO_SYNTH_DIR)/synth.sha: $(ECO_SYNTH_INPUTS) always
	$(call content_stamp,$(ECO_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(ECO_SYNTH_DIR)/$(SYNTH_TOP).v: $(ECO_SYNTH_DIR)/synth.sha $(ECO_SRC)/design.json
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$$(jq -r '.files[]' $(ECO_SRC)/design.json | tr '\n' ' ')" \
		TMPDIR=/tmp yosys -q -l $(ECO_SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(ECO_SYNTH_DIR)/report.txt

# Cells to add to the routed base
ECO_CONE_INPUTS := eco/cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v $(PNR_DIR)/final.v $(STDCELL_LIB_SLOW)

$(ECO_DIR)/edits.sha: $(ECO_CONE_INPUTS) always
	$(call content_stamp,$(ECO_CONE_INPUTS))

$(ECO_DIR)/edits.json: $(ECO_DIR)/edits.sha
	python3 eco/cones.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v \
		--routed $(PNR_DIR)/final.v --liberty $(STDCELL_LIB_SLOW) --out $@ | tee $(ECO_DIR)/edits.txt

# Edit, place and route the new cells on the routed base
ECO_FUNCTIONAL_INPUTS := eco/functional.tcl $(ECO_DIR)/edits.json $(PNR_DIR)/final.odb flow/clock_nets.tcl flow/drt.tcl \
	flow/padding.tcl $(RULES_DIR)/padding.tcl $(RULES_DIR)/padded_cells.txt $(LIB_SLOW) $(LIB_FAST) $(SDC_FILES) $(RC_FILE)

$(ECO_PNR)/5_2_route.sha: $(ECO_FUNCTIONAL_INPUTS) always
	$(call content_stamp,$(ECO_FUNCTIONAL_INPUTS),$(ROUTE_DONT_USE) $(CLOCK_LAYERS) $(GRT_ADJUST_METAL2) \
		$(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) $(DRT_END_ITERATION) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) \
		$(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(ECO_PNR)/5_2_route.odb: $(ECO_PNR)/5_2_route.sha
	PNR_DIR=$(ECO_PNR) ECO_BASE_DB=$(PNR_DIR)/final.odb ECO_EDITS=$(ECO_DIR)/edits.json \
		openroad -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/5_2_functional.log eco/functional.tcl

# Repair rounds, fill and hand-off files with the base's stage scripts
ECO_REPAIR_INPUTS := $(filter-out $(PNR_DIR)/5_2_route.odb,$(ECO_INPUTS)) $(ECO_PNR)/5_2_route.odb

$(ECO_PNR)/5_3_eco.sha: $(ECO_REPAIR_INPUTS) always
	$(call content_stamp,$(ECO_REPAIR_INPUTS),$(ECO_SETTINGS))

$(ECO_PNR)/5_3_eco.odb: $(ECO_PNR)/5_3_eco.sha
	PNR_DIR=$(ECO_PNR) openroad -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/5_3_eco.log flow/eco.tcl

ECO_FINISH_INPUTS := $(filter-out $(PNR_DIR)/5_3_eco.odb,$(FINISH_INPUTS)) $(ECO_PNR)/5_3_eco.odb
ECO_FINISH_OUTPUTS := $(subst $(PNR_DIR)/,$(ECO_PNR)/,$(FINISH_OUTPUTS))

$(ECO_PNR)/final.sha: $(ECO_FINISH_INPUTS) always
	$(call content_stamp,$(ECO_FINISH_INPUTS),$(FINISH_SETTINGS))

$(ECO_FINISH_OUTPUTS) &: $(ECO_PNR)/final.sha
	PNR_DIR=$(ECO_PNR) openroad -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/final.log flow/finish.tcl

ECO_GDS_INPUTS := $(filter-out $(PNR_DIR)/final.odb,$(GDS_INPUTS)) $(ECO_PNR)/final.odb

$(ECO_PNR)/final_gds.sha: $(ECO_GDS_INPUTS) always
	$(call content_stamp,$(ECO_GDS_INPUTS))

$(ECO_PNR)/final.gds: $(ECO_PNR)/final_gds.sha
	PNR_DIR=$(ECO_PNR) $(PYTHON_EXE) flow/gds.py > $(ECO_PNR)/final_gds.log 2>&1 || { tail -20 $(ECO_PNR)/final_gds.log; exit 1; }
	@tail -5 $(ECO_PNR)/final_gds.log

# Hand-off views of release 1.3
ECO_VIEWS_INPUTS := $(subst $(PNR_DIR)/,$(ECO_PNR)/,$(VIEWS_INPUTS))
ECO_VIEW_FILES := $(subst $(VIEWS_DIR)/,$(ECO_VIEWS)/,$(VIEWS))

$(ECO_VIEWS)/views.sha: $(ECO_VIEWS_INPUTS) always
	$(call content_stamp,$(ECO_VIEWS_INPUTS))

$(ECO_VIEW_FILES) &: $(ECO_VIEWS)/views.sha
	@for corner in $(VIEW_CORNERS); do \
		echo "views: $$corner corner"; \
		PNR_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=func $(VIEW_OPENROAD) \
			-log $(ECO_VIEWS)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	@echo "views: shift constraints"
	@PNR_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_VIEWS) VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_OPENROAD) \
		-log $(ECO_VIEWS)/views_shift.log flow/views.tcl
	@ln -sfn $$(realpath -m --relative-to=$(ECO_VIEWS) $(ECO_PNR)/final.gds) $(ECO_VIEWS)/sic.gds
	@$(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(ECO_VIEWS)/sic.lef ABSTRACT_DESIGN=$(ECO_PNR)/final.odb \
		CHECKS_DIR=$(ECO_DIR)/checks

# Own checks on the ECO's database
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_DIR)/checks RESET_X_NETLIST=$(ECO_PNR)/final.v SCAN_DESIGN=$(ECO_PNR)/final.odb \
	CLOCK_TREE_DB=$(ECO_PNR)/final.odb CLOCK_TREE_SPEF=$(ECO_PNR)/final_slow.spef OUTLINE_DB=$(ECO_PNR)/final.odb \
	OUTLINE_NETLIST=$(ECO_SYNTH_DIR)/$(SYNTH_TOP).v CONFORMANCE_DB=$(ECO_PNR)/final.odb \
	ABSTRACT_LEF=$(ECO_VIEWS)/sic.lef ABSTRACT_DESIGN=$(ECO_PNR)/final.odb

.PHONY: eco-src eco-synth eco-edits eco-route eco-repair eco-finish eco-gds eco-views eco-signoff eco-own-checks eco-views-timing eco-paths eco-picture
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v
eco-edits: $(ECO_DIR)/edits.json
eco-route: $(ECO_PNR)/5_2_route.odb
eco-repair: $(ECO_PNR)/5_3_eco.odb
eco-finish: $(ECO_FINISH_OUTPUTS)
eco-gds: $(ECO_PNR)/final.gds
eco-views: $(ECO_VIEW_FILES)

eco-own-checks:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

# Sign-off of the ECO alone, then the own checks on its database
eco-signoff: eco-src eco-gds eco-views
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) signoff/sic_clip.toml --record --out build/signoff/clip || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Port and clock-crossing slack of release 1.3's views
eco-views-timing: $(ECO_VIEW_FILES)
	@set -o pipefail; for corner in $(VIEW_CORNERS); do \
		VIEWS_DIR=$(ECO_VIEWS) VIEW_CORNER=$$corner $(VIEW_OPENROAD) -log $(ECO_VIEWS)/timing_$$corner.log \
			scripts/views_timing.tcl | grep '^views-timing:' || exit 1; \
	done

# Slack at each changed data input, on global route's estimate before the
# repair rounds and extracted at the end
eco-paths: $(ECO_PNR)/final.odb
	@set -o pipefail; for corner in slow fast; do \
		PATHS_CORNER=$$corner PATHS_DB=$(ECO_PNR)/5_2_route.odb PATHS_SPEF= PATHS_EDITS=$(ECO_DIR)/edits.json \
			openroad -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/paths_route_$$corner.log eco/paths.tcl \
			| grep '^paths:' || exit 1; \
		PATHS_CORNER=$$corner PATHS_DB=$(ECO_PNR)/final.odb PATHS_SPEF=$(ECO_PNR)/final_$$corner.spef \
			PATHS_EDITS=$(ECO_DIR)/edits.json openroad -exit -no_init -threads $(THREADS) \
			-log $(ECO_PNR)/paths_final_$$corner.log eco/paths.tcl | grep '^paths:' || exit 1; \
	done

# Picture of the ECO's cells, highlighted over the placement
ECO_PICTURE_CELLS := eco_clip_* u_datapath.u_subtract.clip* u_regs.status*4* u_regs.irq_en*4*

eco-picture: $(ECO_PNR)/final.odb
	PICTURE_DB=$(ECO_PNR)/final.odb PICTURE_PNG=doc/layout_eco.png PICTURE_CELLS='$(ECO_PICTURE_CELLS)' \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -log $(ECO_PNR)/picture.log eco/picture.tcl
