# Synthesis

SYNTH_DIR := build/synth
SYNTH_TOP := $(shell jq -r '.top' design.json)
SYNTH_FILES := $(shell jq -r '.files[]' design.json)
SYNTH_INCLUDES := $(shell jq -r '.inc[]?' design.json)
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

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

.PHONY: synth
synth: $(SYNTH_NETLIST)
