# synthesis, with the partition as a black box from its placed views
# sch_port comes from its Liberty view alone: with its RTL read as well, the black box would
# carry the RTL's FRAMES parameter, which the view does not have
export VERILOG_FILES = $(filter-out %/sch_port.v,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export SDC_FILE = $(PROJECT_DIR)/constraints/mirabelle_sch.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8000

SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef) $(PORT_VIEWS)/sch_port.lef
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(PORT_VIEWS)/sch_port_slow.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT_DIR)/gds/$(m).gds) $(PORT_GDS)

# corners, with the slow one used for mapping
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(PORT_VIEWS)/sch_port_slow.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(PORT_VIEWS)/sch_port_fast.lib

# slang reads every module in the file list, the partition's SRAM wrappers too, so the
# partition's SRAM cells must be known here though only the partition places them
PORT_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export LIB_FILES = $(SLOW_LIB_FILES) $(foreach m,$(PORT_SRAMS),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib)
