# Sanidine-SIC canceller block

SHELL := bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include flow/settings.mk

# A stage reruns when the content of its inputs or settings changes, not their
# dates. Its stamp holds their hashes and is rewritten only when they differ
# from the last run, so make's date check sees content changes alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Manufacturability rules
RULES_DIR := build/rules
RULES_OUTPUTS := $(addprefix $(RULES_DIR)/,padded_cells.txt padding.tcl reserved_tracks.tcl clock_rule.tcl)
RULES_INPUTS := flow/rules.tcl $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_LIB_SLOW)
export RULES_DIR

$(RULES_DIR)/rules.sha: $(RULES_INPUTS) always
	$(call content_stamp,$(RULES_INPUTS))

$(RULES_OUTPUTS) &: $(RULES_DIR)/rules.sha
	openroad -exit -no_init -log $(RULES_DIR)/rules.log flow/rules.tcl

.PHONY: rules rules-test always
rules: $(RULES_OUTPUTS)

rules-test:
	scripts/test_rules.sh

# Stages of the flow, then the bench
include $(filter-out flow/settings.mk,$(sort $(wildcard flow/*.mk)))
include $(wildcard tb/*.mk)
# Spare cells on the routed release
include eco/spare.mk
