# Clock tree, routing, finishing and hand-off views

# Cells kept out of every repair. Delay cells stay usable for hold.
ROUTE_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
	sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Clock trunk
TRUNK_BUFFER := sg13g2_buf_16
TRUNK_SPACING := 800
TRUNK_BAND := 20
TRUNK_OFFSET := 10
TRUNK_TAPS := 16
TRUNK_GRID := 20
TRUNK_LEVEL_MERGE := 60
CONV_TAPS := 2

# Leaf trees and their balance
CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8
# Early leaf groups take smaller tree buffers in place of delay buffers,
# climbing these steps (buffers above the sink drivers / sink drivers) while
# late. The slow-corner slew at each load stays within CTS_SIZE_SLEW, well
# inside sign-off's 0.15 ns at clock pins at the typical corner.
CTS_SIZE_STEPS := sg13g2_buf_4/sg13g2_buf_2 sg13g2_buf_8/sg13g2_buf_2 sg13g2_buf_8/sg13g2_buf_4 sg13g2_buf_8/sg13g2_buf_8
CTS_SIZE_SLEW := 0.18
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_MACRO_CLUSTER_DIAMETER := 400
CTS_BUF_DISTANCE := 100
CTS_GATE_SPLIT := 8
CTS_GATE_SINKS := 64
CTS_DELAY_BUFFER := sg13g2_buf_2
CTS_DELAY_STEP := 0.12
CTS_BALANCE_TOLERANCE := 0.04
CTS_BALANCE_SHARE := 0.99
# SRAM clocks lead the registers, since the SRAM read paths are the longest
# and their address and data inputs have ns to spare. The lead also covers
# the wire to an SRAM's clock pin, which extraction read 0.26 ns slower than
# the tree stage's estimate in a rebuild of release 1.1.
CTS_SRAM_LEAD := 0.2
CTS_MAX_INSERTION := 2.7
CTS_MAX_SKEW := 0.6
# Sites a tree cell may move to free its pins' Metal4 tracks
TRUNK_PIN_REACH := 64

# Leaf clock drivers whose loads see more than CLOCK_LEAF_SLEW at the slow
# corner on global route's estimate step up this list, in the leaf stage and
# again after the repairs at global route. In the run at bd51832 the
# extracted slew at the typical corner was 0.45 to 0.72 of the estimate on
# the leaf stage's database, on 903 of the 904 clock nets read over 0.1 ns
# (0.83 on the one net that ran round an SRAM), so 0.20 ns keeps them within
# sign-off's 0.15 ns.
CLOCK_LEAF_SLEW := 0.20
CLOCK_LEAF_CELLS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# Routes and sizings of the leaf stage
CLOCK_LEAF_ROUNDS := 3
# Leaf loads beyond an SRAM from their driver get a driver of their own where
# the leaf net would otherwise run round the SRAM's end, there and back, for
# more than this length (um)
CLOCK_LEAF_DETOUR := 100

# Timing repair
# Global route repairs setup with a margin, because its estimates read
# better than extraction on the paths that detour round an SRAM row.
SETUP_MARGIN := 0.0
HOLD_MARGIN := 0.07
GRT_SETUP_MARGIN := 0.3
# Capacitance margin of the repair at global route, in percent of each limit
GRT_CAP_MARGIN := 30

# Global and detailed routing
CLOCK_LAYERS := Metal4-Metal5
# Nets between the channels of the coefficient SRAM rows detour round the
# rows' west ends. Release 1.6's placement left an overflow of 87 there at
# 0.65 and 0.5, so global route keeps more Metal2 and Metal3 tracks. With
# cells kept out of the rows south of C2, 0.4 on Metal3 left 16 in the middle
# band (3 on Metal3, 13 on Metal5), and 0.35 left none.
GRT_ADJUST_METAL2 := 0.55
GRT_ADJUST_METAL3 := 0.35
GRT_ADJUST_UPPER := 0.15
GRT_REPAIR_ROUNDS := 2
MAX_WIRE_LENGTH := 500
ANTENNA_ITERATIONS := 5
ANTENNA_MARGIN := 30
ANTENNA_BUFFER := sg13g2_buf_2
DRT_END_ITERATION := 64

# ECO on the routed database
# Extraction in the ECO takes the cut resistances of sign-off's extraction, in
# ohms. The tech LEF gives Via3 and TopVia1 none.
ECO_ROUNDS := 3
ECO_SETUP_MARGIN := 0.1
ECO_HOLD_MARGIN := 0.05
ECO_VIA_RESISTANCE := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
# Buffer put beside a driver that has no stronger cell, for a slew miss that
# repair_design leaves on a net routed round an SRAM row
ECO_SLEW_BUFFER := sg13g2_buf_8

# Finishing
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES := $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
STREAM_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
STDCELL_GDS := $(STDCELL_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
VIEWS_DIR := build/views

export ROUTE_DONT_USE TRUNK_BUFFER TRUNK_SPACING TRUNK_BAND TRUNK_OFFSET TRUNK_TAPS TRUNK_GRID TRUNK_LEVEL_MERGE CONV_TAPS
export CTS_BUFFERS CTS_SIZE_STEPS CTS_SIZE_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_CLUSTER_DIAMETER CTS_BUF_DISTANCE
export CTS_GATE_SPLIT CTS_GATE_SINKS CTS_DELAY_BUFFER CTS_DELAY_STEP CTS_BALANCE_TOLERANCE CTS_BALANCE_SHARE CTS_SRAM_LEAD
export CTS_MAX_INSERTION CTS_MAX_SKEW TRUNK_PIN_REACH SETUP_MARGIN HOLD_MARGIN GRT_SETUP_MARGIN GRT_CAP_MARGIN
export CLOCK_LEAF_SLEW CLOCK_LEAF_CELLS CLOCK_LEAF_ROUNDS CLOCK_LEAF_DETOUR CLOCK_LAYERS GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER GRT_REPAIR_ROUNDS MAX_WIRE_LENGTH ANTENNA_ITERATIONS ANTENNA_MARGIN
export ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_VIA_RESISTANCE ECO_SLEW_BUFFER
export ANTENNA_BUFFER DRT_END_ITERATION FILL_CELLS RCX_RULES STREAM_MAP STDCELL_GDS SRAM_GDS VIEWS_DIR

CTS_SETTINGS := $(ROUTE_DONT_USE) $(TRUNK_BUFFER) $(TRUNK_SPACING) $(TRUNK_BAND) $(TRUNK_OFFSET) \
	$(TRUNK_TAPS) $(TRUNK_GRID) $(TRUNK_LEVEL_MERGE) $(CONV_TAPS) $(CTS_BUFFERS) $(CTS_SIZE_STEPS) $(CTS_SIZE_SLEW) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_MACRO_CLUSTER_DIAMETER) \
	$(CTS_BUF_DISTANCE) $(CTS_GATE_SPLIT) $(CTS_GATE_SINKS) $(CTS_DELAY_BUFFER) $(CTS_DELAY_STEP) \
	$(CTS_BALANCE_TOLERANCE) $(CTS_BALANCE_SHARE) $(CTS_SRAM_LEAD) $(CTS_MAX_INSERTION) $(CTS_MAX_SKEW) $(TRUNK_PIN_REACH) $(SETUP_MARGIN) \
	$(HOLD_MARGIN) $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
GRT_SETTINGS := $(ROUTE_DONT_USE) $(CLOCK_LEAF_SLEW) $(CLOCK_LEAF_CELLS) $(CLOCK_LEAF_ROUNDS) $(CLOCK_LEAF_DETOUR) $(TRUNK_PIN_REACH) $(CLOCK_LAYERS) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) \
	$(GRT_ADJUST_UPPER) $(GRT_REPAIR_ROUNDS) $(MAX_WIRE_LENGTH) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(GRT_SETUP_MARGIN) $(GRT_CAP_MARGIN) $(HOLD_MARGIN) $(THREADS) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
ROUTE_SETTINGS := $(DRT_END_ITERATION) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(ANTENNA_BUFFER) $(THREADS)
ECO_SETTINGS := $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_VIA_RESISTANCE) $(ECO_SLEW_BUFFER) $(ROUTE_DONT_USE) \
	$(CLOCK_LAYERS) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) $(DRT_END_ITERATION) \
	$(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
FINISH_SETTINGS := $(FILL_CELLS) $(THREADS)

RC_FILE := flow/wire_rc.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
CTS_INPUTS := flow/cts.tcl flow/clock_nets.tcl flow/padding.tcl $(RULES_DIR)/padding.tcl $(PNR_DIR)/4_place.odb $(LIB_SLOW) $(LIB_FAST) $(SDC_FILES) \
	$(RULES_DIR)/clock_rule.tcl $(RC_FILE)
GRT_INPUTS := flow/grt.tcl flow/grt_setup.tcl flow/grt_leaf.tcl flow/leaf_drivers.tcl flow/clock_nets.tcl flow/padding.tcl $(RULES_DIR)/padding.tcl $(PNR_DIR)/4_cts.odb $(LIB_SLOW) $(LIB_FAST) $(SDC_FILES) $(RC_FILE)
CLOCK_ROUTE_INPUTS := flow/route_clock.tcl flow/route_clock_retry.tcl flow/drt.tcl flow/clock_nets.tcl flow/padding.tcl $(RULES_DIR)/padding.tcl \
	$(PNR_DIR)/5_1_grt.odb
ROUTE_INPUTS := flow/route.tcl flow/drt.tcl flow/clock_nets.tcl flow/antenna_buffers.tcl flow/padding.tcl $(RULES_DIR)/padding.tcl \
	$(PNR_DIR)/5_2_clock.odb $(LIB_SLOW)
ECO_INPUTS := flow/eco.tcl flow/eco_extract.tcl flow/clock_nets.tcl flow/padding.tcl $(PNR_DIR)/5_2_route.odb $(LIB_SLOW) $(LIB_FAST) $(SDC_FILES) $(RCX_RULES) $(RC_FILE) \
	$(RULES_DIR)/padding.tcl $(RULES_DIR)/padded_cells.txt
FINISH_INPUTS := flow/finish.tcl $(PNR_DIR)/5_3_eco.odb $(LIB_SLOW) $(SDC_FILES) $(RCX_RULES)
GDS_INPUTS := flow/gds.py $(PNR_DIR)/final.odb $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) $(STREAM_MAP) \
	$(STDCELL_GDS) $(SRAM_GDS)
VIEWS_INPUTS := flow/views.tcl $(PNR_DIR)/final.odb $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_typ.spef \
	$(PNR_DIR)/final_fast.spef $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(SDC_FILES) $(RULES_DIR)/reserved_tracks.tcl \
	scripts/check_abstract.tcl

# Clock tree
$(PNR_DIR)/4_cts.sha: $(CTS_INPUTS) always
	$(call content_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sha
	$(PNR_OPENROAD) flow/cts.tcl

# Global route
$(PNR_DIR)/5_1_grt.sha: $(GRT_INPUTS) always
	$(call content_stamp,$(GRT_INPUTS),$(GRT_SETTINGS))

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/5_1_grt.sha
	openroad -exit -no_init -threads $(THREADS) -log $(PNR_DIR)/5_1_leaf.log flow/grt_leaf.tcl
	$(PNR_OPENROAD) flow/grt.tcl

# Clock pass of the detailed route
$(PNR_DIR)/5_2_clock.sha: $(CLOCK_ROUTE_INPUTS) always
	$(call content_stamp,$(CLOCK_ROUTE_INPUTS),$(ROUTE_SETTINGS) $(CLOCK_LAYERS))

$(PNR_DIR)/5_2_clock.odb: $(PNR_DIR)/5_2_clock.sha
	openroad -exit -no_init -threads $(THREADS) -log $(PNR_DIR)/5_2_clock_pass.log flow/route_clock.tcl
	$(PNR_OPENROAD) flow/route_clock_retry.tcl

# Detailed route
$(PNR_DIR)/5_2_route.sha: $(ROUTE_INPUTS) always
	$(call content_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_2_route.sha
	$(PNR_OPENROAD) flow/route.tcl

# Last repairs on the routed database
$(PNR_DIR)/5_3_eco.sha: $(ECO_INPUTS) always
	$(call content_stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_3_eco.sha
	$(PNR_OPENROAD) flow/eco.tcl

# Fill, final database, netlist, parasitics and constraints
FINISH_OUTPUTS := $(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final.def $(PNR_DIR)/final.sdc \
	$(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_typ.spef $(PNR_DIR)/final_fast.spef

$(PNR_DIR)/final.sha: $(FINISH_INPUTS) always
	$(call content_stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(FINISH_OUTPUTS) &: $(PNR_DIR)/final.sha
	openroad -exit -no_init -threads $(THREADS) -log $(PNR_DIR)/final.log flow/finish.tcl

# Layout for the decks
$(PNR_DIR)/final_gds.sha: $(GDS_INPUTS) always
	$(call content_stamp,$(GDS_INPUTS))

$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.sha
	$(PYTHON_EXE) flow/gds.py > $(PNR_DIR)/final_gds.log 2>&1 || { tail -20 $(PNR_DIR)/final_gds.log; exit 1; }
	@tail -5 $(PNR_DIR)/final_gds.log

# Hand-off views, one session for each timing corner and one for the shift
# constraints. The abstract is read back and its reserved tracks checked
# before the views count as made.
VIEW_CORNERS := slow typ fast
VIEWS := $(addprefix $(VIEWS_DIR)/,sic.lef sic.v sic_pg.v sic_func.sdc sic_shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sic_$(corner).lib $(VIEWS_DIR)/sic_$(corner).spef)
# Name the run in the views' headers by its build folder and start time,
# unless it is given
ifeq ($(origin VIEWS_RUN),undefined)
VIEWS_RUN := $(notdir $(realpath build)) started $(shell date -u +%Y-%m-%dT%H:%MZ)
endif
VIEW_OPENROAD = openroad -exit -no_init -threads $(THREADS)
export VIEWS_RUN

$(VIEWS_DIR)/views.sha: $(VIEWS_INPUTS) always
	$(call content_stamp,$(VIEWS_INPUTS))

$(VIEWS) &: $(VIEWS_DIR)/views.sha
	@for corner in $(VIEW_CORNERS); do \
		echo "views: $$corner corner"; \
		VIEW_CORNER=$$corner VIEW_MODE=func $(VIEW_OPENROAD) \
			-log $(VIEWS_DIR)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	@echo "views: shift constraints"
	@VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_OPENROAD) -log $(VIEWS_DIR)/views_shift.log flow/views.tcl
	@ln -sfn $$(realpath -m --relative-to=$(VIEWS_DIR) $(PNR_DIR)/final.gds) $(VIEWS_DIR)/sic.gds
	@$(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(VIEWS_DIR)/sic.lef ABSTRACT_DESIGN=$(PNR_DIR)/final.odb

# Port and crossing slack of the views, one session for each corner
.PHONY: views-timing
views-timing: $(VIEWS)
	@set -o pipefail; for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(VIEW_OPENROAD) -log $(VIEWS_DIR)/timing_$$corner.log scripts/views_timing.tcl \
			| grep '^views-timing:' || exit 1; \
	done

.PHONY: cts grt route eco finish gds views signoff
cts: $(PNR_DIR)/4_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
finish: $(FINISH_OUTPUTS)
gds: $(PNR_DIR)/final.gds
views: $(VIEWS)

# Sign-off of the release from its sources on, then the project's own checks
# on its database, whatever the verdict. Either failing fails the target.
SIGNOFF_JOBS := 8

signoff: src spare-gds spare-views
	@mkdir -p build/signoff
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) signoff/sic.toml --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	exit $$status

# Show that the back-end checks stop on damaged inputs
.PHONY: route-checks-test
route-checks-test: $(PNR_DIR)/5_1_grt.odb $(FINISH_OUTPUTS)
	scripts/test_route_checks.sh
