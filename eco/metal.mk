# Release 1.5: metal-only fix on the routed release 1.4

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_PNR := $(METAL_DIR)/pnr
METAL_VIEWS := $(METAL_DIR)/views
METAL_PATCHES := $(ECO_PATCHES) eco/release_clear.patch eco/release_clear_bench.patch

# Patched copy of the sources
$(METAL_DIR)/src.sha: $(METAL_PATCHES) $(ECO_BASE_SOURCES) always
	$(call content_stamp,$(METAL_PATCHES) $(ECO_BASE_SOURCES))

$(METAL_SRC)/design.json: $(METAL_DIR)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model design.json $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	jq --arg root $(METAL_SRC)/ '.files |= map($$root + .) | .inc |= map($$root + .) | .model = $$root + .model | .bench.files |= map($$root + .) | .bench.inc |= map($$root + .)' \
		$(METAL_SRC)/design.json > $(METAL_SRC)/design.json.new
	mv $(METAL_SRC)/design.json.new $@

# Synthesis of the patched RTL with the base's settings
METAL_SYNTH_INPUTS := $(METAL_DIR)/src.sha flow/synth.tcl $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)

$(METAL_SYNTH_DIR)/synth.sha: $(METAL_SYNTH_INPUTS) always
	$(call content_stamp,$(METAL_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(METAL_SYNTH_DIR)/$(SYNTH_TOP).v: $(METAL_SYNTH_DIR)/synth.sha $(METAL_SRC)/design.json
	SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_FILES="$$(jq -r '.files[]' $(METAL_SRC)/design.json | tr '\n' ' ')" \
		TMPDIR=/tmp yosys -q -l $(METAL_SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(METAL_SYNTH_DIR)/report.txt

.PHONY: metal-src metal-synth
metal-src: $(METAL_SRC)/design.json
metal-synth: $(METAL_SYNTH_DIR)/$(SYNTH_TOP).v

# Rewire a spare and route the changed nets on the routed release 1.4
METAL_FIX_INPUTS := eco/metal_fix.tcl eco/procs.tcl eco/functional.tcl flow/clock_nets.tcl $(SPARE_PNR)/final.odb

$(METAL_PNR)/5_3_eco.sha: $(METAL_FIX_INPUTS) always
	$(call content_stamp,$(METAL_FIX_INPUTS),$(DRT_END_ITERATION) $(THREADS))

$(METAL_PNR)/5_3_eco.odb: $(METAL_PNR)/5_3_eco.sha
	PNR_DIR=$(METAL_PNR) METAL_BASE_DB=$(SPARE_PNR)/final.odb \
		openroad -exit -no_init -threads $(THREADS) -log $(METAL_PNR)/6_1_edit.log eco/metal_fix.tcl

# Fill check and hand-off files with the base's stage scripts
# The rows are full already, so the fill step adds no cell.
METAL_FINISH_INPUTS := $(filter-out $(PNR_DIR)/5_3_eco.odb,$(FINISH_INPUTS)) $(METAL_PNR)/5_3_eco.odb
METAL_FINISH_OUTPUTS := $(subst $(PNR_DIR)/,$(METAL_PNR)/,$(FINISH_OUTPUTS))

$(METAL_PNR)/final.sha: $(METAL_FINISH_INPUTS) always
	$(call content_stamp,$(METAL_FINISH_INPUTS),$(FINISH_SETTINGS))

$(METAL_FINISH_OUTPUTS) &: $(METAL_PNR)/final.sha
	PNR_DIR=$(METAL_PNR) openroad -exit -no_init -threads $(THREADS) -log $(METAL_PNR)/final.log flow/finish.tcl
	@grep -q '^Fill cells:' $(METAL_PNR)/final.log

METAL_GDS_INPUTS := $(filter-out $(PNR_DIR)/final.odb,$(GDS_INPUTS)) $(METAL_PNR)/final.odb

$(METAL_PNR)/final_gds.sha: $(METAL_GDS_INPUTS) always
	$(call content_stamp,$(METAL_GDS_INPUTS))

$(METAL_PNR)/final.gds: $(METAL_PNR)/final_gds.sha
	PNR_DIR=$(METAL_PNR) $(PYTHON_EXE) flow/gds.py > $(METAL_PNR)/final_gds.log 2>&1 || { tail -20 $(METAL_PNR)/final_gds.log; exit 1; }
	@tail -5 $(METAL_PNR)/final_gds.log

# Hand-off views of release 1.5
METAL_VIEWS_INPUTS := $(subst $(PNR_DIR)/,$(METAL_PNR)/,$(VIEWS_INPUTS))
METAL_VIEW_FILES := $(subst $(VIEWS_DIR)/,$(METAL_VIEWS)/,$(VIEWS))

$(METAL_VIEWS)/views.sha: $(METAL_VIEWS_INPUTS) always
	$(call content_stamp,$(METAL_VIEWS_INPUTS))

$(METAL_VIEW_FILES) &: $(METAL_VIEWS)/views.sha
	@for corner in $(VIEW_CORNERS); do \
		echo "views: $$corner corner"; \
		PNR_DIR=$(METAL_PNR) VIEWS_DIR=$(METAL_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=func $(VIEW_OPENROAD) \
			-log $(METAL_VIEWS)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	@echo "views: shift constraints"
	@PNR_DIR=$(METAL_PNR) VIEWS_DIR=$(METAL_VIEWS) VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_OPENROAD) \
		-log $(METAL_VIEWS)/views_shift.log flow/views.tcl
	@ln -sfn $$(realpath -m --relative-to=$(METAL_VIEWS) $(METAL_PNR)/final.gds) $(METAL_VIEWS)/sic.gds
	@$(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(METAL_VIEWS)/sic.lef \
		ABSTRACT_DESIGN=$(METAL_PNR)/final.odb CHECKS_DIR=$(METAL_DIR)/checks

# Own checks on the fixed database
# The outline check reads the synthesized netlist, which has no spares.
METAL_CHECK_VARS := CHECKS_DIR=$(METAL_DIR)/checks RESET_X_NETLIST=$(METAL_PNR)/final.v SCAN_DESIGN=$(METAL_PNR)/final.odb \
	CLOCK_TREE_DB=$(METAL_PNR)/final.odb CLOCK_TREE_SPEF=$(METAL_PNR)/final_slow.spef OUTLINE_DB=$(METAL_PNR)/final.odb \
	OUTLINE_NETLIST=$(METAL_SYNTH_DIR)/$(SYNTH_TOP).v CONFORMANCE_DB=$(METAL_PNR)/final.odb \
	ABSTRACT_LEF=$(METAL_VIEWS)/sic.lef ABSTRACT_DESIGN=$(METAL_PNR)/final.odb

.PHONY: metal-route metal-finish metal-gds metal-views metal-own-checks metal-signoff metal-views-timing metal-paths \
	metal-picture metal-reach metal-masks metal-bench-test

metal-route: $(METAL_PNR)/5_3_eco.odb
metal-finish: $(METAL_FINISH_OUTPUTS)
metal-gds: $(METAL_PNR)/final.gds
metal-views: $(METAL_VIEW_FILES)

metal-own-checks:
	@$(MAKE) --no-print-directory own-checks $(METAL_CHECK_VARS)

# Sign-off of release 1.5 alone, then the own checks on its database
metal-signoff: metal-src metal-synth metal-gds metal-views
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) signoff/sic_metal.toml --record --out build/signoff/metal || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

# Port and clock-crossing slack of release 1.5's views
metal-views-timing: $(METAL_VIEW_FILES)
	@set -o pipefail; for corner in $(VIEW_CORNERS); do \
		VIEWS_DIR=$(METAL_VIEWS) VIEW_CORNER=$$corner $(VIEW_OPENROAD) -log $(METAL_VIEWS)/timing_$$corner.log \
			scripts/views_timing.tcl | grep '^views-timing:' || exit 1; \
	done

# Slack at the fix's endpoints on release 1.4 and on release 1.5
metal-paths: $(SPARE_PNR)/final.odb $(METAL_PNR)/final.odb
	@set -o pipefail; for corner in slow fast; do \
		for pnr in $(SPARE_PNR) $(METAL_PNR); do \
			PATHS_CORNER=$$corner PATHS_DB=$$pnr/final.odb PATHS_SPEF=$$pnr/final_$$corner.spef \
				openroad -exit -no_init -threads $(THREADS) -log $(METAL_PNR)/paths_$$corner.log eco/metal_paths.tcl \
				| sed "s|^paths:|paths: $$pnr:|" | grep '^paths:' || exit 1; \
		done; \
	done

# Pictures of the fix over the block and of its area
metal-picture: $(METAL_PNR)/final.odb
	PICTURE_DB=$(METAL_PNR)/final.odb PICTURE_NETS=$(METAL_PNR)/6_1_edit.nets PICTURE_PNG=doc/layout_metal.png \
		PICTURE_ZOOM_PNG=doc/layout_metal_fix.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -log $(METAL_PNR)/picture.log eco/metal_picture.tcl

# Flip-flops of each unit within the gate reach of an unused spare mux
metal-reach: $(METAL_PNR)/final.odb
	@set -o pipefail; REACH_DB=$(METAL_PNR)/final.odb REACH_UM=$(PLAN_REACH) openroad -exit -no_init \
		-log $(METAL_PNR)/reach.log eco/spare_reach.tcl | grep '^reach:'

# Mask layers that differ from release 1.4
metal-masks: $(SPARE_PNR)/final.gds $(METAL_PNR)/final.gds
	@set -o pipefail; $(PYTHON_EXE) eco/metal_masks.py $(SPARE_PNR)/final.gds $(METAL_PNR)/final.gds $(STREAM_MAP) \
		| tee $(METAL_PNR)/masks.txt

# Show that the release cases fail on release 1.4's RTL
# The copy takes every patch but the RTL change, and runs the bench with its
# own bench.mk. The runs with release cases must fail and the rest pass.
METAL_UNPATCHED := $(METAL_DIR)/unpatched
METAL_RELEASE_RUNS := regs readback reset_core reset_axi reset_conv
METAL_BENCH_PATCH := eco/release_clear_bench.patch

metal-bench-test:
	@rm -rf $(METAL_UNPATCHED)
	@mkdir -p $(METAL_UNPATCHED)
	@cp -r rtl tb model design.json $(METAL_UNPATCHED)/
	@for patch in $(ECO_PATCHES) $(METAL_BENCH_PATCH); do \
		patch -d $(METAL_UNPATCHED) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "metal-bench-test: bench with the release cases on release 1.4's RTL"
	@$(MAKE) --no-print-directory -C $(METAL_UNPATCHED) -f tb/bench.mk test TB_BUILD=build/tb > $(METAL_UNPATCHED)/test.log 2>&1; \
	cat $(METAL_UNPATCHED)/test.log | grep '^PASS\|^FAIL\|passed,'; \
	wrong=0; \
	for run in $$(jq -r '.bench.plusargs[]' design.json | sed 's/^+test=//'); do \
		expected=PASS; \
		case " $(METAL_RELEASE_RUNS) " in *" $$run "*) expected=FAIL;; esac; \
		got=$$(grep -oE "^(PASS|FAIL) test=$$run " $(METAL_UNPATCHED)/test.log | cut -d' ' -f1); \
		if [ "$$got" != "$$expected" ]; then echo "metal-bench-test: $$run gave '$$got', expected $$expected"; wrong=$$((wrong + 1)); fi; \
	done; \
	if [ $$wrong -eq 0 ]; then echo "metal-bench-test: the five runs with release cases fail and the rest pass, PASS"; \
	else echo "metal-bench-test: $$wrong runs gave the wrong verdict, FAIL"; exit 1; fi
