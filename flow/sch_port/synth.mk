# synthesis
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = FRAMES $(FRAMES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export SDC_FILE = $(PROJECT_DIR)/constraints/sch_port.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT_DIR)/gds/$(m).gds)

# corners, with the slow one used for mapping
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
