# Slack correlation against sign-off's parasitics

CORRELATION_DIR := build/correlation
# Read before pnr.mk, which sets the same
PNR_DIR ?= build/pnr
CORRELATION_COUNT := 200
# Sign-off's own output, of a whole run on build/pnr/final.odb
SIGNOFF_OUT ?= build/signoff/sic

# Sign-off reads the standard cells from the installed flow's platform and
# the SRAMs from the kit.
SIGNOFF_LIB_SLOW := $(LIB_SLOW)
SIGNOFF_LIB_FAST := $(LIB_FAST)
SIGNOFF_SPEF_SLOW := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_FAST := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

PYTHON_EXE ?= python3

CORRELATION_OPENROAD = CORRELATION_RC=$(CORRELATION_RC) openroad -exit -no_init -threads $(THREADS) scripts/correlation.tcl

# $(1) database, $(2) check, $(3) side A, $(4) its Liberty, $(5) side B, $(6) its Liberty, $(7) output
define correlate
	@mkdir -p $(CORRELATION_DIR)
	CORRELATION_DB=$(1) CORRELATION_CHECK=$(2) CORRELATION_A=$(3) CORRELATION_A_LIBS="$(4)" \
		CORRELATION_B=$(5) CORRELATION_B_LIBS="$(6)" CORRELATION_COUNT=$(CORRELATION_COUNT) \
		CORRELATION_OUT=$(CORRELATION_DIR)/$(7) $(CORRELATION_OPENROAD) > $(CORRELATION_DIR)/$(7).log 2>&1 \
		|| { tail -20 $(CORRELATION_DIR)/$(7).log; exit 1; }
	@cat $(CORRELATION_DIR)/$(7).txt 2>/dev/null || tail -3 $(CORRELATION_DIR)/$(7).log
endef

.PHONY: correlation correlation-grt correlation-spef correlation-hold correlation-fitted
correlation: correlation-grt correlation-spef correlation-hold

# Global-route estimate against sign-off, setup at the slow corner
# The estimate runs on the global-route database and sign-off's SPEF on the
# final one, so side A is carried over as a table. The first pair reads the
# flow's Liberty on side A, the second sign-off's on both sides.
correlation-grt:
	$(call correlate,$(PNR_DIR)/5_1_grt.odb,setup,estimate,$(LIB_SLOW),none,$(LIB_SLOW),grt_setup_estimate)
	$(call correlate,$(PNR_DIR)/final.odb,setup,$(CORRELATION_DIR)/grt_setup_estimate.tsv,$(LIB_SLOW),$(SIGNOFF_SPEF_SLOW),$(SIGNOFF_LIB_SLOW),grt_setup)
	$(call correlate,$(PNR_DIR)/5_1_grt.odb,setup,estimate,$(SIGNOFF_LIB_SLOW),none,$(SIGNOFF_LIB_SLOW),grt_setup_same_estimate)
	$(call correlate,$(PNR_DIR)/final.odb,setup,$(CORRELATION_DIR)/grt_setup_same_estimate.tsv,$(SIGNOFF_LIB_SLOW),$(SIGNOFF_SPEF_SLOW),$(SIGNOFF_LIB_SLOW),grt_setup_same)

# The flow's own extraction against sign-off's, on the final database
correlation-spef:
	$(call correlate,$(PNR_DIR)/final.odb,setup,$(PNR_DIR)/final_slow.spef,$(LIB_SLOW),$(SIGNOFF_SPEF_SLOW),$(SIGNOFF_LIB_SLOW),spef_setup)
	$(call correlate,$(PNR_DIR)/final.odb,setup,$(PNR_DIR)/final_slow.spef,$(SIGNOFF_LIB_SLOW),$(SIGNOFF_SPEF_SLOW),$(SIGNOFF_LIB_SLOW),spef_setup_same)

# Hold at the fast corner, global-route estimate against sign-off
correlation-hold:
	$(call correlate,$(PNR_DIR)/5_1_grt.odb,hold,estimate,$(LIB_FAST),none,$(LIB_FAST),grt_hold_estimate)
	$(call correlate,$(PNR_DIR)/final.odb,hold,$(CORRELATION_DIR)/grt_hold_estimate.tsv,$(LIB_FAST),$(SIGNOFF_SPEF_FAST),$(SIGNOFF_LIB_FAST),grt_hold)
	$(call correlate,$(PNR_DIR)/5_1_grt.odb,hold,estimate,$(SIGNOFF_LIB_FAST),none,$(SIGNOFF_LIB_FAST),grt_hold_same_estimate)
	$(call correlate,$(PNR_DIR)/final.odb,hold,$(CORRELATION_DIR)/grt_hold_same_estimate.tsv,$(SIGNOFF_LIB_FAST),$(SIGNOFF_SPEF_FAST),$(SIGNOFF_LIB_FAST),grt_hold_same)

# Wire RC fitted to the flow's extraction, then the estimate again
# Both sides read sign-off's Liberty, so only the parasitics differ.
$(CORRELATION_DIR)/layer_rc_slow.tcl $(CORRELATION_DIR)/layer_rc_fast.tcl &: scripts/layer_rc_fit.py $(PNR_DIR)/final.def $(PNR_DIR)/final_typ.spef
	@mkdir -p $(CORRELATION_DIR)
	$(PYTHON_EXE) scripts/layer_rc_fit.py $(PNR_DIR)/final.def $(PNR_DIR)/final_typ.spef $(CORRELATION_DIR)/layer_rc

correlation-fitted: $(CORRELATION_DIR)/layer_rc_slow.tcl $(CORRELATION_DIR)/layer_rc_fast.tcl
	$(MAKE) -s correlation-fitted-runs CORRELATION_RC=$(CORRELATION_DIR)/layer_rc_slow.tcl CORRELATION_CORNER=slow
	$(MAKE) -s correlation-fitted-runs CORRELATION_RC=$(CORRELATION_DIR)/layer_rc_fast.tcl CORRELATION_CORNER=fast

.PHONY: correlation-fitted-runs
correlation-fitted-runs:
ifeq ($(CORRELATION_CORNER),slow)
	$(call correlate,$(PNR_DIR)/5_1_grt.odb,setup,estimate,$(SIGNOFF_LIB_SLOW),none,$(SIGNOFF_LIB_SLOW),fitted_setup_estimate)
	$(call correlate,$(PNR_DIR)/final.odb,setup,$(CORRELATION_DIR)/fitted_setup_estimate.tsv,$(SIGNOFF_LIB_SLOW),$(SIGNOFF_SPEF_SLOW),$(SIGNOFF_LIB_SLOW),fitted_setup)
else
	$(call correlate,$(PNR_DIR)/5_1_grt.odb,hold,estimate,$(SIGNOFF_LIB_FAST),none,$(SIGNOFF_LIB_FAST),fitted_hold_estimate)
	$(call correlate,$(PNR_DIR)/final.odb,hold,$(CORRELATION_DIR)/fitted_hold_estimate.tsv,$(SIGNOFF_LIB_FAST),$(SIGNOFF_SPEF_FAST),$(SIGNOFF_LIB_FAST),fitted_hold)
endif

# Nets across the coefficient SRAM rows, at placement and at global route
COEF_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
.PHONY: sram-crossings
sram-crossings:
	@mkdir -p $(CORRELATION_DIR)
	for stage in 4_place 5_1_grt; do \
		CROSSINGS_DB=$(PNR_DIR)/$$stage.odb CROSSINGS_OUT=$(CORRELATION_DIR)/crossings_$$stage \
		CROSSINGS_PATHS=$(CORRELATION_COUNT) CROSSINGS_MACRO=$(COEF_SRAM) openroad -exit -no_init -threads $(THREADS) scripts/sram_crossings.tcl \
			> $(CORRELATION_DIR)/crossings_$$stage.log 2>&1 || { tail -20 $(CORRELATION_DIR)/crossings_$$stage.log; exit 1; }; \
		cat $(CORRELATION_DIR)/crossings_$$stage.txt; \
	done

.PHONY: correlation-test
correlation-test:
	scripts/test_correlation.sh
