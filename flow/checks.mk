# Own checks

CHECKS_DIR := build/checks
CHECK_OPENROAD = openroad -exit -no_init -threads $(THREADS)
RUN_CHECK := scripts/run_check.sh
EXPECT_FAIL := scripts/expect_fail.sh

# Designs under check
RESET_X_NETLIST ?= $(PNR_DIR)/final.v
SCAN_DESIGN ?= $(PNR_DIR)/final.odb
CLOCK_TREE_DB ?= $(PNR_DIR)/final.odb
CLOCK_TREE_SPEF ?= $(wildcard $(PNR_DIR)/final_slow.spef)
OUTLINE_DB ?= $(PNR_DIR)/final.odb
OUTLINE_NETLIST ?= $(SYNTH_NETLIST)
CONFORMANCE_DB ?= $(PNR_DIR)/final.odb
ABSTRACT_LEF ?= $(VIEWS_DIR)/sic.lef
ABSTRACT_DESIGN ?= $(PNR_DIR)/final.odb

OWN_CHECKS := check-reset-x check-scan check-clock-tree check-outline check-conformance check-abstract

.PHONY: own-checks own-checks-test $(OWN_CHECKS) $(addsuffix -test,$(OWN_CHECKS))

# Run every check, then report them together
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo; \
	cat $(addprefix $(CHECKS_DIR)/,$(addsuffix .result,$(OWN_CHECKS))); \
	echo "$$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-checks-test:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-test || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Reset X check
check-reset-x:
	@$(RUN_CHECK) $@ 1200 $(CHECKS_DIR)/$@.result \
		scripts/check_reset_x.sh $(RESET_X_NETLIST) tests/cases/reset_x_schedule.txt $(CHECKS_DIR)/reset_x

# The core reset is never applied, so irq must be found unknown
check-reset-x-test:
	@$(EXPECT_FAIL) check-reset-x 'X or Z samples' $(RUN_CHECK) check-reset-x 1200 $(CHECKS_DIR)/test/reset_x.result \
		scripts/check_reset_x.sh $(SYNTH_NETLIST) tests/cases/reset_x_no_core.txt $(CHECKS_DIR)/test/reset_x

# Scan shift check
check-scan:
	@$(RUN_CHECK) $@ 1800 $(CHECKS_DIR)/$@.result scripts/check_scan.sh $(SCAN_DESIGN) $(CHECKS_DIR)/scan

# The good case must shift, and so must it with two tied spare flip-flops off
# the chains. A cut chain, a flip-flop that is not enabled, a closed clock gate
# and a spare flip-flop whose output drives a load must each fail.
check-scan-test:
	@$(RUN_CHECK) check-scan 600 $(CHECKS_DIR)/test/scan.result \
		scripts/check_scan.sh tests/cases/scan_chains.v $(CHECKS_DIR)/test/scan
	@$(RUN_CHECK) check-scan 600 $(CHECKS_DIR)/test/scan_spare.result \
		scripts/check_scan.sh tests/cases/scan_chains_spare.v $(CHECKS_DIR)/test/scan_spare
	@$(EXPECT_FAIL) check-scan 'chain faults' $(RUN_CHECK) check-scan 600 $(CHECKS_DIR)/test/scan_cut.result \
		scripts/check_scan.sh tests/cases/scan_chains_cut.v $(CHECKS_DIR)/test/scan_cut
	@$(EXPECT_FAIL) check-scan '[1-9][0-9]* wrong' $(RUN_CHECK) check-scan 600 $(CHECKS_DIR)/test/scan_unshifted.result \
		scripts/check_scan.sh tests/cases/scan_chains_unshifted.v $(CHECKS_DIR)/test/scan_unshifted
	@$(EXPECT_FAIL) check-scan '[1-9][0-9]* clock pins without' $(RUN_CHECK) check-scan 600 \
		$(CHECKS_DIR)/test/scan_gated.result \
		scripts/check_scan.sh tests/cases/scan_chains_gated.v $(CHECKS_DIR)/test/scan_gated
	@$(EXPECT_FAIL) check-scan '8 of 8 chains complete, 1 scan flip-flops on no chain' $(RUN_CHECK) check-scan 600 \
		$(CHECKS_DIR)/test/scan_spare_used.result \
		scripts/check_scan.sh tests/cases/scan_chains_spare_used.v $(CHECKS_DIR)/test/scan_spare_used

# Clock tree check
check-clock-tree:
	@CLOCK_DESIGN=$(CLOCK_TREE_DB) CLOCK_SPEF=$(CLOCK_TREE_SPEF) $(RUN_CHECK) $@ 1200 $(CHECKS_DIR)/$@.result \
		$(CHECK_OPENROAD) scripts/check_clock_tree.tcl

check-clock-tree-test:
	@CLOCK_DESIGN=tests/cases/clock_tree_balanced.v $(RUN_CHECK) check-clock-tree 300 \
		$(CHECKS_DIR)/test/clock_tree.result $(CHECK_OPENROAD) scripts/check_clock_tree.tcl
	@CLOCK_DESIGN=tests/cases/clock_tree_skewed.v $(EXPECT_FAIL) check-clock-tree 'insertion 3\.[0-9]+ ns.*skew 3\.' \
		$(RUN_CHECK) check-clock-tree 300 $(CHECKS_DIR)/test/clock_tree_skewed.result \
		$(CHECK_OPENROAD) scripts/check_clock_tree.tcl

# Outline and utilization check
check-outline:
	@OUTLINE_DESIGN=$(OUTLINE_DB) OUTLINE_NETLIST=$(OUTLINE_NETLIST) $(RUN_CHECK) $@ 600 $(CHECKS_DIR)/$@.result \
		$(CHECK_OPENROAD) scripts/check_outline.tcl

check-outline-test:
	@OUTLINE_DESIGN=tests/cases/outline_wide.def OUTLINE_NETLIST=tests/cases/outline_cells.v \
		$(RUN_CHECK) check-outline 300 $(CHECKS_DIR)/test/outline.result \
		$(CHECK_OPENROAD) scripts/check_outline.tcl
	@OUTLINE_DESIGN=tests/cases/outline_tall.def OUTLINE_NETLIST=tests/cases/outline_cells.v \
		$(EXPECT_FAIL) check-outline 'aspect 0\.7' $(RUN_CHECK) check-outline 300 \
		$(CHECKS_DIR)/test/outline_tall.result $(CHECK_OPENROAD) scripts/check_outline.tcl

# Conformance report
check-conformance: $(RULES_OUTPUTS)
	@CONFORMANCE_DESIGN=$(CONFORMANCE_DB) $(RUN_CHECK) $@ 1800 $(CHECKS_DIR)/$@.result \
		$(CHECK_OPENROAD) scripts/check_conformance.tcl

# The clean case must pass. The faults must fail, and so must clock wire on a
# trunk net that also clocks a flip-flop or carries an antenna diode, clock
# wire outside the exemption next to wire inside it, and router patches.
check-conformance-test: $(RULES_OUTPUTS)
	@CONFORMANCE_DESIGN=tests/cases/conformance_clean.def $(RUN_CHECK) check-conformance 300 \
		$(CHECKS_DIR)/test/conformance.result $(CHECK_OPENROAD) scripts/check_conformance.tcl
	@CONFORMANCE_DESIGN=tests/cases/conformance_faults.def $(EXPECT_FAIL) check-conformance \
		'unpadded cells 2, clock wire below Metal4 0, reserved-track shapes 4' \
		$(RUN_CHECK) check-conformance 300 $(CHECKS_DIR)/test/conformance_faults.result \
		$(CHECK_OPENROAD) scripts/check_conformance.tcl
	@CONFORMANCE_DESIGN=tests/cases/conformance_mixed.def $(EXPECT_FAIL) check-conformance \
		'unpadded cells 0, clock wire below Metal4 2, reserved-track shapes 0' \
		$(RUN_CHECK) check-conformance 300 $(CHECKS_DIR)/test/conformance_mixed.result \
		$(CHECK_OPENROAD) scripts/check_conformance.tcl
	@CONFORMANCE_DESIGN=tests/cases/conformance_exempt.def $(EXPECT_FAIL) check-conformance \
		'unpadded cells 0, clock wire below Metal4 2, reserved-track shapes 0' \
		$(RUN_CHECK) check-conformance 300 $(CHECKS_DIR)/test/conformance_exempt.result \
		$(CHECK_OPENROAD) scripts/check_conformance.tcl
	@CONFORMANCE_DESIGN=tests/cases/conformance_patch.def $(EXPECT_FAIL) check-conformance \
		'unpadded cells 0, clock wire below Metal4 1, reserved-track shapes 1' \
		$(RUN_CHECK) check-conformance 300 $(CHECKS_DIR)/test/conformance_patch.result \
		$(CHECK_OPENROAD) scripts/check_conformance.tcl

# Abstract check
check-abstract: $(RULES_OUTPUTS)
	@ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_DESIGN=$(ABSTRACT_DESIGN) $(RUN_CHECK) $@ 600 $(CHECKS_DIR)/$@.result \
		$(CHECK_OPENROAD) scripts/check_abstract.tcl

# A wide obstruction at the narrow spacing blocks two Metal4 tracks and a shape
# across a Metal5 track blocks it, outside the SRAM. A shape on a track over the
# SRAM must not count.
check-abstract-test: $(RULES_OUTPUTS)
	@ABSTRACT_LEF=tests/cases/abstract_open.lef ABSTRACT_DESIGN=tests/cases/abstract_layout.def \
		$(RUN_CHECK) check-abstract 300 $(CHECKS_DIR)/test/abstract.result $(CHECK_OPENROAD) scripts/check_abstract.tcl
	@ABSTRACT_LEF=tests/cases/abstract_blocked.lef ABSTRACT_DESIGN=tests/cases/abstract_layout.def \
		$(EXPECT_FAIL) check-abstract '419 open outside the SRAMs, Metal5 51 reserved tracks, 50 open' \
		$(RUN_CHECK) check-abstract 300 $(CHECKS_DIR)/test/abstract_blocked.result \
		$(CHECK_OPENROAD) scripts/check_abstract.tcl
