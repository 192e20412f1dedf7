# Release sources and synthesis

# Release 1.6 is the frozen RTL, bench and model with the patches of releases
# 1.3, 1.5 and 1.6 applied in order to a copy. The copy keeps a design.json
# with paths inside it, for the bench, and build/design.json names the same
# files from the project's root, for synthesis and sign-off.
SRC_DIR := build/src
DESIGN_JSON := build/design.json
SRC_PATCHES := eco/rtl.patch eco/bench.patch eco/release_clear.patch eco/release_clear_bench.patch \
	eco/release_1_6.patch eco/release_1_6_bench.patch
SRC_BASE := design.json $(sort $(wildcard rtl/*.sv tb/* model/*))

build/src.sha: $(SRC_PATCHES) $(SRC_BASE) always
	$(call content_stamp,$(SRC_PATCHES) $(SRC_BASE))

$(DESIGN_JSON): build/src.sha
	rm -rf $(SRC_DIR)
	mkdir -p $(SRC_DIR)
	cp -r rtl tb model design.json $(SRC_DIR)/
	for patch in $(SRC_PATCHES); do patch -d $(SRC_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cmp -s <(jq '.files' design.json) <(jq '.files' $(SRC_DIR)/design.json) || { echo "src: the patches change the RTL file list"; exit 1; }
	jq --arg root $(SRC_DIR)/ '.files |= map($$root + .) | .inc |= map($$root + .) | .model = $$root + .model | .bench.files |= map($$root + .) | .bench.inc |= map($$root + .)' \
		$(SRC_DIR)/design.json > $@

# Synthesis
SYNTH_DIR := build/synth
SYNTH_TOP := $(shell jq -r '.top' design.json)
SYNTH_FILES := $(addprefix $(SRC_DIR)/,$(shell jq -r '.files[]' design.json))
SYNTH_INCLUDES := $(shell jq -r '.inc[]?' design.json)
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_FILES): $(DESIGN_JSON) ;

SYNTH_INPUTS := flow/synth.tcl design.json $(SYNTH_FILES) $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)
SYNTH_SETTINGS := $(SYNTH_TOP) $(SYNTH_INCLUDES) $(SYNTH_ABC_DELAY_PS) $(SYNTH_ABC_DRIVER) \
	$(SYNTH_ABC_LOAD_FF) $(SYNTH_DONT_USE) $(SYNTH_TIEHI) $(SYNTH_TIELO) $(SYNTH_BUFFER)

export SYNTH_DIR SYNTH_TOP SYNTH_FILES SYNTH_INCLUDES

$(SYNTH_DIR)/synth.sha: $(SYNTH_INPUTS) always
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha
	@echo "synth: $(words $(SYNTH_FILES)) RTL files, top $(SYNTH_TOP), log in $(SYNTH_DIR)/synth.log"
	TMPDIR=/tmp yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(SYNTH_DIR)/report.txt

# Bench of the release on its own copy
.PHONY: src synth release-test
src: $(DESIGN_JSON)
synth: $(SYNTH_NETLIST)

release-test: $(DESIGN_JSON)
	@$(MAKE) --no-print-directory -C $(SRC_DIR) -f tb/bench.mk test TB_BUILD=build/tb

# Show that the release 1.6 cases fail on release 1.5's RTL
# The copy takes every patch but the release 1.6 RTL change and runs its own
# bench. The runs with release 1.6 cases must fail and the rest pass.
BENCH_TEST_DIR := build/bench-test
BENCH_TEST_PATCHES := $(filter-out eco/release_1_6.patch,$(SRC_PATCHES))
BENCH_TEST_RUNS := reset_axi reset_conv readback subband

.PHONY: release-bench-test
release-bench-test:
	@rm -rf $(BENCH_TEST_DIR)
	@mkdir -p $(BENCH_TEST_DIR)
	@cp -r rtl tb model design.json $(BENCH_TEST_DIR)/
	@for patch in $(BENCH_TEST_PATCHES); do \
		patch -d $(BENCH_TEST_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "release-bench-test: bench with the release 1.6 cases on release 1.5's RTL"
	@$(MAKE) --no-print-directory -C $(BENCH_TEST_DIR) -f tb/bench.mk test TB_BUILD=build/tb > $(BENCH_TEST_DIR)/test.log 2>&1; \
	grep '^PASS\|^FAIL\|passed,' $(BENCH_TEST_DIR)/test.log; \
	wrong=0; \
	for run in $$({ printf '%s\n' $(BENCH_TEST_RUNS); jq -r '.bench.plusargs[]' $(BENCH_TEST_DIR)/design.json | sed 's/^+test=//'; } | sort -u); do \
		expected=PASS; \
		case " $(BENCH_TEST_RUNS) " in *" $$run "*) expected=FAIL;; esac; \
		got=$$(grep -oE "^(PASS|FAIL) test=$$run " $(BENCH_TEST_DIR)/test.log | cut -d' ' -f1 | sort -u); \
		if [ "$$got" != "$$expected" ]; then echo "release-bench-test: $$run gave '$$got', expected $$expected"; wrong=$$((wrong + 1)); fi; \
	done; \
	if [ $$wrong -eq 0 ]; then echo "release-bench-test: the runs with release 1.6 cases fail and the rest pass, PASS"; \
	else echo "release-bench-test: $$wrong verdicts wrong, FAIL"; exit 1; fi
