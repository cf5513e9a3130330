FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(KIT_DIR)
export LOAD_ADDITIONAL_FILES = 0
export DESIGN_NAME = sch_port
export DESIGN_NICKNAME = sch_port
export FLOW_VARIANT = frames$(FRAMES)

include $(FLOW_DIR)/sch_port/synth.mk

# floorplan
# the outline follows the synthesized area unless both sizes are given (the first outline was 1760 x 700)
export PARTITION_WIDTH ?=
export PARTITION_HEIGHT ?=
export PARTITION_UTILIZATION ?= 0.52
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/tcl/sch_port_outline.tcl
export DIE_AREA = 0 0 1760 700
export CORE_AREA = 2.4 3.78 1757.6 696.22
export MAKE_TRACKS = $(FLOW_DIR)/tcl/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/tcl/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/tcl/scan_replace.tcl

# macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tcl/sch_port_macros.tcl
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 40
export TAPCELL_TCL = $(FLOW_DIR)/tcl/cut_rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/tcl/sch_port_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/tcl/check_pdn.tcl

# placement
# timing-driven global placement: on run 18's netlist the placed slack went from -0.502 to
# +0.314 ns at the slow corner, and placement repair strung no rebuffer chains
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY ?= 0.65
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/tcl/sch_port_pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tcl/scan_stitch.tcl
export SCAN_CHAINS = clk_core:0 clk_core:1
export POST_RESIZE_TCL = $(FLOW_DIR)/tcl/place_repair.tcl
export PLACE_REPAIR_TIMING ?= 1
export PLACE_REPAIR_ITERATIONS ?= 300
# sign-off extracts the slow corner with 12% more capacitance than the flow estimates, and the
# partition's routed paths came out 0.6 ns below their global-route slack (run 7), so repair
# keeps margins on setup slack, slew and capacitance; a hold margin of 0.15 ns cost 4,273 hold
# buffers and 0.47 ns of setup after the tree (run 8), so hold keeps 0.05 ns and the routed
# stragglers go to the ECO
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/tcl/place_report.tcl
export SKIP_REPORT_METRICS ?= 1

# clock tree
# the kit's fanout limit of 8 binds the tree, so leaves are clustered by 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tcl/cts_repair.tcl
# the heap's level-6 and level-7 macros are clocked from the tree ahead of its delay buffers
# (tcl/early_macro_clock.tcl)
export EARLY_CLOCK_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tcl/sch_port_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tcl/global_route_post.tcl

# detailed route and finishing
# no decap among the fillers, since decap placed after detailed routing breaks the Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# targets held by the floorplan check
export MACRO_COUNT = 4
export PLACE_UTILIZATION_MAX = 0.70
export PIN_SIDES = *:bottom
