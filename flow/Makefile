FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW)/..)
BUILD ?= $(PROJECT)/build/flow
KIT := $(BUILD)/kit/ihp-sg13g2
STAMPS := $(BUILD)/stamps

FRAMES ?= 16
NUM_CORES ?= 8
PLACE_REPAIR_TIMING ?= 1
RTL_DIR ?= $(PROJECT)/rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.v))
VARIANT := frames$(FRAMES)
RUN := $(FLOW)/run_stage.sh
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

ifeq ($(strip $(RTL_FILES)),)
  $(error no Verilog in $(RTL_DIR))
endif

PORT_WORK = $(BUILD)/sch_port
PORT_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/sch_port/$(VARIANT)
PORT_REPORTS = $(PORT_WORK)/reports/ihp-sg13g2/sch_port/$(VARIANT)
PORT_VIEWS = $(PORT_WORK)/views/$(VARIANT)
PORT_STAMPS = $(STAMPS)/sch_port-$(VARIANT)
TOP_WORK = $(BUILD)/mirabelle_sch
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mirabelle_sch/$(VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/mirabelle_sch/$(VARIANT)
TOP_STAMPS = $(STAMPS)/mirabelle_sch-$(VARIANT)

ORFS_COMMON = KIT_DIR=$(KIT) FRAMES=$(FRAMES) NUM_CORES=$(NUM_CORES) RTL_FILES='$(RTL_FILES)'
PORT_ARGS = DESIGN_CONFIG=$(FLOW)/sch_port/config.mk WORK_HOME=$(PORT_WORK) $(ORFS_COMMON) \
    SCH_SDC=$(PROJECT)/constraints/sch_port.sdc
TOP_ARGS = DESIGN_CONFIG=$(FLOW)/mirabelle_sch/config.mk WORK_HOME=$(TOP_WORK) $(ORFS_COMMON) PORT_VIEWS=$(PORT_VIEWS) \
    PORT_GDS=$(if $(filter place,$(VIEW_STAGE)),,$(PORT_TRIM_RESULTS)/6_final.gds) \
    SCH_SDC=$(PROJECT)/constraints/mirabelle_sch.sdc

hooks = $(foreach name,$(1),$(FLOW)/tcl/$(name).tcl)
FLOORPLAN_HOOKS = make_tracks fastroute scan_replace cut_rows check_pdn
PLACE_HOOKS = scan_stitch place_repair rebuffer_chains place_report level_area
CTS_HOOKS = cts_repair rebuffer_chains early_macro_clock
ROUTE_HOOKS = global_route_layers route_report global_route_post antenna_diodes

PORT_SLOW_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_SLOW_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(PORT_VIEWS)/sch_port_slow.lib

.PHONY: kit test-kit-check eco-sch_port eco-mirabelle_sch trim-sch_port trim-mirabelle_sch orfs-sch_port orfs-mirabelle_sch \
        synth-sch_port floorplan-sch_port place-sch_port cts-sch_port grt-sch_port route-sch_port final-sch_port \
        views-sch_port cts-mirabelle_sch grt-mirabelle_sch route-mirabelle_sch final-mirabelle_sch check-sch_port floorplan-check-sch_port \
        synth-mirabelle_sch floorplan-mirabelle_sch place-mirabelle_sch check-mirabelle_sch floorplan-check-mirabelle_sch \
        image-sch_port image-mirabelle_sch image-trunk-mirabelle_sch ci-sch_port test-floorplan-check test-check-level \
        ci-synth-mirabelle_sch print-ci-place-sch_port print-ci-synth-mirabelle_sch

# kit set-up
kit: $(KIT)/.ready

$(KIT)/.ready: $(FLOW)/kit/make_kit.sh $(FLOW)/kit/check_withdrawn.sh $(PROJECT)/scripts/correlation/fitted_rc.tcl
	$(FLOW)/kit/make_kit.sh $(KIT)
	find -L $(KIT) -maxdepth 2 -type f | sort | xargs sha256sum > $@

test-kit-check:
	@mkdir -p $(BUILD)/withdrawn_test/compressed
	@gzip -c $(PROJECT)/tests/cases/withdrawn_shape.lef > $(BUILD)/withdrawn_test/compressed/withdrawn_shape.lef.gz
	@for view in withdrawn_shape.v withdrawn_shape.lef withdrawn_shape.lib withdrawn_split.lib withdrawn_lower.cdl compressed; do \
	    case $$view in compressed) path=$(BUILD)/withdrawn_test/$$view ;; *) path=$(PROJECT)/tests/cases/$$view ;; esac; \
	    $(FLOW)/kit/check_withdrawn.sh $$path > $(BUILD)/withdrawn_test/$$view.log 2>&1; status=$$?; \
	    [ $$status -eq 1 ] || { cat $(BUILD)/withdrawn_test/$$view.log; \
	        echo "test-kit-check: FAIL, $$view ended in status $$status, not in a refusal"; exit 1; }; \
	done
	@$(FLOW)/kit/check_withdrawn.sh --need liberty $(BUILD)/withdrawn_test/compressed > $(BUILD)/withdrawn_test/need.log 2>&1; \
	status=$$?; [ $$status -eq 2 ] || { cat $(BUILD)/withdrawn_test/need.log; \
	    echo "test-kit-check: FAIL, a folder without Liberty ended in status $$status"; exit 1; }
	@echo "test-kit-check: PASS, the withdrawn shape was refused in a netlist, a LEF, a Liberty file, a name split"\
	    "across lines, a CDL in lower case and a compressed LEF, and a folder without Liberty could not be checked"

# partition
synth-sch_port: kit
	$(RUN) $(PORT_STAMPS)/synth "$(ORFS) $(PORT_ARGS) clean_synth synth" \
	    $(RTL_FILES) $(FLOW)/sch_port/synth.mk $(PROJECT)/constraints/sch_port.sdc $(KIT)/.ready
	$(FLOW)/kit/check_withdrawn.sh $(PORT_RESULTS)/1_2_yosys.v $(RTL_FILES)

floorplan-sch_port: synth-sch_port
	$(RUN) $(PORT_STAMPS)/floorplan "$(ORFS) $(PORT_ARGS) do-floorplan" \
	    $(PORT_STAMPS)/synth $(FLOW)/sch_port/config.mk \
	    $(call hooks,$(FLOORPLAN_HOOKS) sch_port_outline sch_port_macros sch_port_pdn)

place-sch_port: floorplan-sch_port
	$(RUN) $(PORT_STAMPS)/place "$(ORFS) $(PORT_ARGS) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) do-place" \
	    $(PORT_STAMPS)/floorplan $(FLOW)/sch_port/config.mk $(call hooks,$(PLACE_HOOKS) sch_port_pins)

cts-sch_port: place-sch_port
	$(RUN) $(PORT_STAMPS)/cts "$(ORFS) $(PORT_ARGS) do-cts" \
	    $(PORT_STAMPS)/place $(FLOW)/sch_port/config.mk $(call hooks,$(CTS_HOOKS)) $(PROJECT)/constraints/sch_port.sdc

grt-sch_port: cts-sch_port
	$(RUN) $(PORT_STAMPS)/grt "$(ORFS) $(PORT_ARGS) do-grt" \
	    $(PORT_STAMPS)/cts $(FLOW)/sch_port/config.mk $(call hooks,$(ROUTE_HOOKS) sch_port_global_route)

route-sch_port: grt-sch_port
	$(RUN) $(PORT_STAMPS)/route "$(ORFS) $(PORT_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	    $(PORT_STAMPS)/grt $(FLOW)/sch_port/config.mk

final-sch_port: route-sch_port
	$(RUN) $(PORT_STAMPS)/final "$(ORFS) $(PORT_ARGS) do-finish do-klayout_tech do-klayout do-gds-merged && cp $(PORT_RESULTS)/6_1_merged.gds $(PORT_RESULTS)/6_final.gds" \
	    $(PORT_STAMPS)/route $(FLOW)/sch_port/config.mk

# timing ECO on the routed partition, judged on sign-off's own extraction of each corner, written
# as a variant of its own so that the routed database stays as the flow left it
ECO_SETUP_MARGIN ?= 0.15
ECO_HOLD_MARGIN ?= 0.05
# the top's ECO left hold at -0.020 ns on 4 scan inputs of the dispatch entries at sign-off's fast
# corner (run 16), after its rerouted nets had moved, so the top keeps a wider hold margin
TOP_ECO_HOLD_MARGIN ?= 0.08
PORT_ECO_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/sch_port/$(VARIANT)_eco
PORT_FAST_LIBS = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $(KIT)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
TRIM_SETUP_MARGIN ?= 0.05
ECO_SCRIPTS = $(call hooks,eco_session eco_procs eco_commit rebuffer_chains fastroute global_route_layers scan_port_buffers antenna_diodes)
ECO = $(RUN) $(STAMPS)/$(1)-$(VARIANT)/$(8) \
    "env KIT_DIR=$(KIT) NUM_CORES=$(NUM_CORES) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(7) \
     TRIM_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) SLOW_LIB_FILES='$(2)' FAST_LIB_FILES='$(3)' \
     $(FLOW)/eco.sh $(1) $(4) $(5) $(BUILD)/$(8)/$(1) $(6) $(8)" \
    $(STAMPS)/$(1)-$(VARIANT)/$(9) $(FLOW)/eco.sh $(FLOW)/tcl/$(8).tcl $(ECO_SCRIPTS) $(PROJECT)/constraints/$(1).sdc

eco-sch_port: final-sch_port
	$(call ECO,sch_port,$(PORT_SLOW_LIBS),$(PORT_FAST_LIBS),$(PORT_RESULTS),$(PORT_ECO_RESULTS),Metal5,$(ECO_HOLD_MARGIN),eco,final)

PORT_TRIM_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/sch_port/$(VARIANT)_trim
trim-sch_port: eco-sch_port
	$(call ECO,sch_port,$(PORT_SLOW_LIBS),$(PORT_FAST_LIBS),$(PORT_ECO_RESULTS),$(PORT_TRIM_RESULTS),Metal5,$(ECO_HOLD_MARGIN),trim,eco)

# ORFS with a level's settings, for scripts of the flow
orfs-sch_port:
	$(ORFS) $(PORT_ARGS) $(ORFS_GOALS)

orfs-mirabelle_sch:
	$(ORFS) $(TOP_ARGS) $(ORFS_GOALS)

# timing views for the top, one corner per session, from the routed partition once it exists
# (VIEW_STAGE=place writes them from the placement, for a top that starts early)
VIEW_STAGE ?= final
VIEW_DEPENDS = $(if $(filter place,$(VIEW_STAGE)),place-sch_port,trim-sch_port)
VIEW_RESULTS = $(if $(filter place,$(VIEW_STAGE)),$(PORT_RESULTS),$(PORT_TRIM_RESULTS))
VIEW_SOURCE = $(if $(filter place,$(VIEW_STAGE)),$(PORT_STAMPS)/place,$(PORT_STAMPS)/trim)
views-sch_port: $(VIEW_DEPENDS)
	for corner in slow typ fast; do \
	    $(RUN) $(PORT_STAMPS)/views-$$corner \
	        "env KIT_DIR=$(KIT) RESULTS_DIR=$(VIEW_RESULTS) VIEWS_DIR=$(PORT_VIEWS) SCH_SDC=$(PROJECT)/constraints/sch_port.sdc \
	         VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) openroad -exit -no_init -threads $(NUM_CORES) $(FLOW)/tcl/write_views.tcl" \
	        $(VIEW_SOURCE) $(FLOW)/tcl/write_views.tcl $(PROJECT)/constraints/sch_port.sdc || exit 1; \
	done

# top level on the partition's placed views
synth-mirabelle_sch: kit views-sch_port
	$(RUN) $(TOP_STAMPS)/synth "$(ORFS) $(TOP_ARGS) clean_synth synth" \
	    $(RTL_FILES) $(FLOW)/mirabelle_sch/synth.mk $(PROJECT)/constraints/mirabelle_sch.sdc $(KIT)/.ready \
	    $(PORT_STAMPS)/views-slow $(PORT_STAMPS)/views-typ $(PORT_STAMPS)/views-fast
	$(FLOW)/kit/check_withdrawn.sh $(TOP_RESULTS)/1_2_yosys.v $(RTL_FILES) $(PORT_VIEWS)

floorplan-mirabelle_sch: synth-mirabelle_sch
	$(RUN) $(TOP_STAMPS)/floorplan "$(ORFS) $(TOP_ARGS) do-floorplan" \
	    $(TOP_STAMPS)/synth $(FLOW)/mirabelle_sch/config.mk \
	    $(call hooks,$(FLOORPLAN_HOOKS) mirabelle_sch_outline mirabelle_sch_macros mirabelle_sch_pdn)

place-mirabelle_sch: floorplan-mirabelle_sch
	$(RUN) $(TOP_STAMPS)/place "$(ORFS) $(TOP_ARGS) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) do-place" \
	    $(TOP_STAMPS)/floorplan $(FLOW)/mirabelle_sch/config.mk $(call hooks,$(PLACE_HOOKS) mirabelle_sch_pins mirabelle_sch_global_place \
	        mirabelle_sch_regions mirabelle_sch_unfence scan_hop_buffers mirabelle_sch_place_report spine_report)

cts-mirabelle_sch: place-mirabelle_sch
	$(RUN) $(TOP_STAMPS)/cts "$(ORFS) $(TOP_ARGS) do-cts" \
	    $(TOP_STAMPS)/place $(FLOW)/mirabelle_sch/config.mk \
	    $(call hooks,$(CTS_HOOKS) mirabelle_sch_trunk mirabelle_sch_trunk_taps mirabelle_sch_cts wide_legalisation partition_clock_pins clock_pin_procs) $(PROJECT)/constraints/mirabelle_sch.sdc

grt-mirabelle_sch: cts-mirabelle_sch
	$(RUN) $(TOP_STAMPS)/grt "$(ORFS) $(TOP_ARGS) do-grt" \
	    $(TOP_STAMPS)/cts $(FLOW)/mirabelle_sch/config.mk $(call hooks,$(ROUTE_HOOKS) mirabelle_sch_global_route wide_legalisation partition_clock_pins_routed clock_pin_procs)

route-mirabelle_sch: grt-mirabelle_sch
	$(RUN) $(TOP_STAMPS)/route "$(ORFS) $(TOP_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	    $(TOP_STAMPS)/grt $(FLOW)/mirabelle_sch/config.mk

final-mirabelle_sch: route-mirabelle_sch
	$(RUN) $(TOP_STAMPS)/final "$(ORFS) $(TOP_ARGS) do-finish do-klayout_tech do-klayout do-gds-merged && cp $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds" \
	    $(TOP_STAMPS)/route $(FLOW)/mirabelle_sch/config.mk

TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mirabelle_sch/$(VARIANT)_eco
TOP_FAST_LIBS = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $(PORT_VIEWS)/sch_port_fast.lib

eco-mirabelle_sch: final-mirabelle_sch
	$(call ECO,mirabelle_sch,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),$(TOP_RESULTS),$(TOP_ECO_RESULTS),TopMetal1,$(TOP_ECO_HOLD_MARGIN),eco,final)

# the top's trim repairs only real hold misses: with the ECO's 0.08 ns it put 1.4 ns of delay
# cells on the deq_ready inputs, whose hold sign-off had met at 0.026 ns, and they then missed
# setup by 0.194 ns at sign-off (run 18)
TOP_TRIM_HOLD_MARGIN ?= 0.0
TOP_TRIM_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mirabelle_sch/$(VARIANT)_trim
trim-mirabelle_sch: eco-mirabelle_sch
	$(call ECO,mirabelle_sch,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),$(TOP_ECO_RESULTS),$(TOP_TRIM_RESULTS),TopMetal1,$(TOP_TRIM_HOLD_MARGIN),trim_top,eco) \
	    $(FLOW)/tcl/trim.tcl

# constraints, legality and supplies in every mode
check-sch_port: place-sch_port
	KIT_DIR=$(KIT) $(FLOW)/check_level.sh sch_port $(PORT_RESULTS) $(PORT_REPORTS) $(FLOW)/sch_port/config.mk

check-mirabelle_sch: place-mirabelle_sch
	KIT_DIR=$(KIT) PORT_VIEWS=$(PORT_VIEWS) $(FLOW)/check_level.sh mirabelle_sch $(TOP_RESULTS) $(TOP_REPORTS) \
	    $(FLOW)/mirabelle_sch/config.mk

# floorplan and scan targets
FLOORPLAN_CHECK = env CHECK_LEVEL=$(1) CHECK_RESULTS=$(2) CHECK_REPORTS=$(3) CHECK_CONFIG=$(4) \
    CHECK_LIMITS=$(PROJECT)/signoff/$(1).limits.toml SCH_SDC=$(PROJECT)/constraints/$(1).sdc \
    SLOW_LIB_FILES="$(5)" openroad -exit -no_init $(PROJECT)/scripts/check_floorplan.tcl

floorplan-check-sch_port: place-sch_port
	$(call FLOORPLAN_CHECK,sch_port,$(PORT_RESULTS),$(PORT_REPORTS),$(FLOW)/sch_port/config.mk,$(PORT_SLOW_LIBS))

floorplan-check-mirabelle_sch: place-mirabelle_sch
	$(call FLOORPLAN_CHECK,mirabelle_sch,$(TOP_RESULTS),$(TOP_REPORTS),$(FLOW)/mirabelle_sch/config.mk,$(TOP_SLOW_LIBS))

# each check must refuse a bad input
test-floorplan-check: place-sch_port
	@if $(call FLOORPLAN_CHECK,sch_port,$(PORT_RESULTS),$(PORT_REPORTS),$(PROJECT)/tests/cases/sch_port_bad_settings.mk,$(PORT_SLOW_LIBS)); then \
	    echo "test-floorplan-check: FAIL, bad settings passed"; exit 1; fi
	@if $(call FLOORPLAN_CHECK,sch_port,$(PORT_RESULTS),$(BUILD)/no_reports,$(FLOW)/sch_port/config.mk,$(PORT_SLOW_LIBS)); then \
	    echo "test-floorplan-check: FAIL, missing reports passed"; exit 1; fi
	@echo "test-floorplan-check: PASS, bad settings and missing reports refused"

test-check-level: place-sch_port
	@if SCH_SDC=$(PROJECT)/tests/cases/sch_port_unmatched.sdc SCH_BASE_SDC=$(PROJECT)/constraints/sch_port.sdc KIT_DIR=$(KIT) \
	    $(FLOW)/check_level.sh sch_port $(PORT_RESULTS) $(BUILD)/check_level_test $(FLOW)/sch_port/config.mk; then \
	    echo "test-check-level: FAIL, an SDC naming a missing port passed"; exit 1; fi
	@if SCH_SDC=$(PROJECT)/tests/cases/sch_port_clock_only.sdc KIT_DIR=$(KIT) \
	    $(FLOW)/check_level.sh sch_port $(PORT_RESULTS) $(BUILD)/check_level_test $(FLOW)/sch_port/config.mk; then \
	    echo "test-check-level: FAIL, unconstrained ports passed"; exit 1; fi
	@for fault in macro_overlap open_supply; do \
	    env SOURCE_DB=$(PORT_RESULTS)/3_place.odb FAULTY_DB=$(BUILD)/check_level_test/$$fault/3_place.odb FAULT=$$fault \
	        openroad -exit -no_init $(PROJECT)/tests/cases/sch_port_faults.tcl > /dev/null || exit 1; \
	    if KIT_DIR=$(KIT) $(FLOW)/check_level.sh sch_port $(BUILD)/check_level_test/$$fault \
	        $(BUILD)/check_level_test/$$fault $(FLOW)/sch_port/config.mk; then \
	        echo "test-check-level: FAIL, a placement with $$fault passed"; exit 1; fi; \
	done
	@echo "test-check-level: PASS, an unmatched constraint, unconstrained ports, overlapping macros and an open supply pin were refused"

# placement pictures
IMAGE = env IMAGE_DB=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root \
    openroad -exit -no_init $(FLOW)/tcl/place_image.tcl

image-sch_port: place-sch_port
	$(call IMAGE,$(PORT_RESULTS)/3_place.odb,$(PORT_REPORTS)/sch_port_place.png)

image-mirabelle_sch: place-mirabelle_sch
	$(call IMAGE,$(TOP_RESULTS)/3_place.odb,$(TOP_REPORTS)/mirabelle_sch_place.png)

image-trunk-mirabelle_sch: cts-mirabelle_sch
	IMAGE_NETS='trunk_*' $(call IMAGE,$(TOP_RESULTS)/4_cts.odb,$(TOP_REPORTS)/mirabelle_sch_trunk.png)

# CI: the partition through placement in a folder of its own, without the timing repair that the
# checks do not need
ci-sch_port:
	$(MAKE) -f $(FLOW)/Makefile BUILD=$(BUILD)/ci PLACE_REPAIR_TIMING=0 VIEW_STAGE=place \
	    test-kit-check check-sch_port floorplan-check-sch_port test-floorplan-check test-check-level

# the top's synthesized netlist on the CI partition's views, for the early constraint check
ci-synth-mirabelle_sch:
	$(MAKE) -f $(FLOW)/Makefile BUILD=$(BUILD)/ci PLACE_REPAIR_TIMING=0 VIEW_STAGE=place synth-mirabelle_sch

print-ci-place-sch_port:
	@echo $(BUILD)/ci/sch_port/results/ihp-sg13g2/sch_port/$(VARIANT)/3_place.odb

print-ci-synth-mirabelle_sch:
	@echo $(BUILD)/ci/mirabelle_sch/results/ihp-sg13g2/mirabelle_sch/$(VARIANT)/1_2_yosys.v

# the withdrawn shape in every netlist, LEF and Liberty file that the build writes or hands off, and
# in what CI builds, where a file or folder that is missing fails the check
HANDOFF_DIR ?= $(PROJECT)/build/handoff
WITHDRAWN_BUILT = --need netlist,lef,liberty $(KIT) \
    $(PORT_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v --need netlist $(PORT_RESULTS) $(TOP_RESULTS) \
    $(PORT_VIEWS)/sch_port.lef $(foreach corner,slow typ fast,$(PORT_VIEWS)/sch_port_$(corner).lib) --need lef,liberty $(PORT_VIEWS)

.PHONY: withdrawn withdrawn-ci withdrawn-built

withdrawn:
	$(FLOW)/kit/check_withdrawn.sh $(WITHDRAWN_BUILT) $(PORT_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.v \
	    $(PORT_TRIM_RESULTS)/6_final.v $(TOP_TRIM_RESULTS)/6_final.v \
	    --need netlist $(PORT_ECO_RESULTS) $(TOP_ECO_RESULTS) $(PORT_TRIM_RESULTS) $(TOP_TRIM_RESULTS) \
	    --need netlist,lef,liberty $(HANDOFF_DIR)

withdrawn-ci:
	$(MAKE) --no-print-directory -f $(FLOW)/Makefile BUILD=$(BUILD)/ci withdrawn-built

withdrawn-built:
	$(FLOW)/kit/check_withdrawn.sh $(WITHDRAWN_BUILT)
