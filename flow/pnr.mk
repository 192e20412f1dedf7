# Floorplan, scan, power grid and placement

PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/sic.v
RULES_DIR ?= build/rules

# Floorplan
FLOORPLAN_UTILIZATION := 0.52
FLOORPLAN_ASPECT := 1.4
# Core of release 1.1 in um, which fixes the die at 1,864.32 x 1,330.56 um
FLOORPLAN_CORE := 1800.96 1285.20
MACRO_HALO := 30
MACRO_CHANNEL := 40
# Coefficient SRAMs: rows between the lane bands, or edges (in pairs along
# the north and south edges, facing the middle)
SRAM_ARRANGEMENT := rows

# Routing layers for signals and clocks
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# Placement
PLACE_DENSITY := 0.60

# Tie cell sharing
# A tie cell takes at most the kit's default fanout of 8. Its loads lie within
# 30 um of the group's first load on either axis, so a tie net spans about
# 120 um at most before legalization. That is far below the antenna ratio even
# without the tie cell's diffusion (a 0.33 um2 reset gate allows about 330 um
# of Metal2).
TIE_MAX_LOADS := 8
TIE_DISTANCE := 30

export PNR_DIR PNR_NETLIST RULES_DIR FLOW_HOME
export FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_CORE MACRO_HALO MACRO_CHANNEL SRAM_ARRANGEMENT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY TIE_MAX_LOADS TIE_DISTANCE

# save_image draws without a display
export QT_QPA_PLATFORM := offscreen

PNR_OPENROAD = openroad -exit -no_init -threads $(THREADS) -log $(basename $@).log

# Check each stage's database in both modes: constraints that match nothing or
# leave an endpoint open, illegal macros and unconnected supply pins stop it.
CHECK_INPUTS := flow/checks.tcl flow/check_stage.tcl $(SDC_FILES) $(LIB_SLOW)
define check_stage
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
		CHECK_DB=$@ CHECK_SDC=$$sdc openroad -exit -no_init \
			-log $(basename $@)_check_$$(basename $$sdc .sdc).log flow/check_stage.tcl || exit 1; \
	done
endef

FLOORPLAN_INPUTS := flow/floorplan.tcl $(PNR_NETLIST) $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) \
	$(RULES_DIR)/reserved_tracks.tcl $(CHECK_INPUTS)
SCAN_INPUTS := flow/scan.tcl $(PNR_DIR)/2_floorplan.odb $(CHECK_INPUTS)
PDN_INPUTS := flow/pdn.tcl $(PNR_DIR)/2_1_scan.odb $(RULES_DIR)/reserved_tracks.tcl $(CHECK_INPUTS)
PLACE_INPUTS := flow/place.tcl flow/stitch.tcl flow/ties.tcl $(PNR_DIR)/3_pdn.odb $(CHECK_INPUTS) \
	$(RULES_DIR)/padding.tcl flow/wire_rc.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

$(PNR_DIR)/2_floorplan.sha: $(FLOORPLAN_INPUTS) always
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_UTILIZATION) $(FLOORPLAN_ASPECT) $(FLOORPLAN_CORE) $(MACRO_HALO) $(MACRO_CHANNEL) \
		$(SRAM_ARRANGEMENT))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/2_floorplan.sha
	$(PNR_OPENROAD) flow/floorplan.tcl
	$(check_stage)

$(PNR_DIR)/2_1_scan.sha: $(SCAN_INPUTS) always
	$(call content_stamp,$(SCAN_INPUTS))

$(PNR_DIR)/2_1_scan.odb: $(PNR_DIR)/2_1_scan.sha
	$(PNR_OPENROAD) flow/scan.tcl
	$(check_stage)

$(PNR_DIR)/3_pdn.sha: $(PDN_INPUTS) always
	$(call content_stamp,$(PDN_INPUTS))

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.sha
	$(PNR_OPENROAD) flow/pdn.tcl
	$(check_stage)

$(PNR_DIR)/4_place.sha: $(PLACE_INPUTS) always
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_DENSITY) $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
		$(SYNTH_TIEHI) $(SYNTH_TIELO) $(TIE_MAX_LOADS) $(TIE_DISTANCE))

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.sha
	$(PNR_OPENROAD) flow/place.tcl
	$(check_stage)

.PHONY: floorplan scan pdn place check-floorplan
floorplan: $(PNR_DIR)/2_floorplan.odb
scan: $(PNR_DIR)/2_1_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PNR_DIR)/4_place.odb
	openroad -exit -no_init -log $(PNR_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# Show that the stage checks stop on each kind of fault
.PHONY: stage-checks-test check-floorplan-test
stage-checks-test: $(PNR_DIR)/2_floorplan.odb
	scripts/test_stage_checks.sh

# Show that the floorplan check fails on a setting that breaks a target
check-floorplan-test: $(PNR_DIR)/4_place.odb
	scripts/test_check_floorplan.sh
