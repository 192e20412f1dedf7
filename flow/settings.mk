# Flow settings

# Kit
PDK_ROOT ?= /opt/pdk
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
STDCELL_DIR := $(KIT_DIR)/libs.ref/sg13g2_stdcell
SRAM_DIR := $(KIT_DIR)/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

TECH_LEF := $(STDCELL_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Wire RC from the installed flow's platform for the kit
FLOW_HOME ?= /opt/orfs/flow

# Liberty by corner. The SRAMs' fast corner is characterised at -55 C, the
# standard cells' at -40 C.
STDCELL_LIB_SLOW := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP := $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST := $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIB_TYP := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_LIB_FAST := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Liberty for timing after synthesis
# Sign-off times the cells with the installed flow's copy of their Liberty
# (revision 0.1.3, against the kit's 0.1.4), which is faster. The back end
# times with the same files, so that its repairs and sign-off agree.
# Synthesis keeps the kit's. The flow's SRAM copies differ from the kit's only
# by a unit error, so the kit's SRAM files serve.
TIMING_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIB_SLOW := $(TIMING_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_SLOW)
LIB_TYP := $(TIMING_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_TYP)
LIB_FAST := $(TIMING_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_FAST)

# Constraints by mode
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := constraints/common.sdc $(SDC_FUNC) $(SDC_SHIFT)

# Synthesis
# The delay target for ABC is the core period less clock-to-output, setup,
# uncertainty and an allowance for wires and placement, in ps.
SYNTH_ABC_DELAY_PS := 7000
SYNTH_ABC_DRIVER := sg13g2_buf_4
SYNTH_ABC_LOAD_FF := 10
# Clock gates, hold cells, delay lines, tristates and physical cells are kept
# out of mapping. Clock gates that the RTL instantiates stay.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
	sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 \
	sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
SYNTH_TIEHI := sg13g2_tiehi L_HI
SYNTH_TIELO := sg13g2_tielo L_LO
SYNTH_BUFFER := sg13g2_buf_1 A X

# Thread count for every tool, so that runs repeat exactly
THREADS := 4

export PDK_ROOT TECH_LEF STDCELL_LEF SRAM_LEFS SRAM_MACROS
export STDCELL_LIB_SLOW STDCELL_LIB_TYP STDCELL_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST
export LIB_SLOW LIB_TYP LIB_FAST SDC_FUNC SDC_SHIFT THREADS
export SYNTH_ABC_DELAY_PS SYNTH_ABC_DRIVER SYNTH_ABC_LOAD_FF SYNTH_DONT_USE SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER
